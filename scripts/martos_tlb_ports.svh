// the including bench sets RESET_AT_START (rst_n, presetn) and SCAN_AT_START (scan_en, test_mode)
  logic        clk = 1'b0;
  logic        rst_n = RESET_AT_START;
  logic        pclk = 1'b0;
  logic        presetn = RESET_AT_START;
  logic        scan_en = SCAN_AT_START;
  logic        test_mode = SCAN_AT_START;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        if_req_valid = 1'b0;
  wire         if_req_ready;
  logic [31:0] if_req_ea = '0;
  logic        if_req_as = 1'b0;
  wire         if_rsp_valid;
  wire         if_rsp_miss;
  wire  [23:0] if_rsp_rpn;
  wire  [14:0] if_rsp_attr;

  logic        ls0_req_valid = 1'b0;
  wire         ls0_req_ready;
  logic [31:0] ls0_req_ea = '0;
  logic        ls0_req_as = 1'b0;
  wire         ls0_rsp_valid;
  wire         ls0_rsp_miss;
  wire  [23:0] ls0_rsp_rpn;
  wire  [14:0] ls0_rsp_attr;

  logic        ls1_req_valid = 1'b0;
  wire         ls1_req_ready;
  logic [31:0] ls1_req_ea = '0;
  logic        ls1_req_as = 1'b0;
  wire         ls1_rsp_valid;
  wire         ls1_rsp_miss;
  wire  [23:0] ls1_rsp_rpn;
  wire  [14:0] ls1_rsp_attr;

  wire         exc_imiss;
  wire  [1:0]  exc_dmiss;
  wire         exc_parity;

  logic        cmd_valid = 1'b0;
  wire         cmd_ready;
  logic [2:0]  cmd_op = '0;
  logic [31:0] cmd_addr = '0;
  logic [31:0] cmd_data = '0;
  wire         cmd_rsp_valid;
  wire  [31:0] cmd_rsp_data;
  wire         cmd_rsp_hit;
  wire         cmd_rsp_error;

  logic        fab_valid = 1'b0;
  wire         fab_ready;
  logic [1:0]  fab_type = '0;
  logic [31:0] fab_addr = '0;
  logic        fab_as = 1'b0;
  logic [7:0]  fab_tid = '0;
  logic        fab_sync = 1'b0;
  wire         fab_sync_ack;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         sensor_alarm;

  martos_tlb dut (.*);
