`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.0718;
  localparam real PCLK_PERIOD = 10.0;
  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 400;
  localparam int OUTPUTS = 22;

  localparam logic RESET_AT_START = 1'b0;
  localparam logic SCAN_AT_START = 1'b0;

  `include "martos_tlb_ports.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  int  cycle = 0;
  int  unknown_samples = 0;
  int  errors = 0;
  bit  checking = 1'b0;

  task automatic error(input string message);
    errors++;
    $display("XCHECK FAIL %s", message);
  endtask

  string names [OUTPUTS];
  int    unknown_cycles [OUTPUTS];
  int    first_unknown [OUTPUTS];

  task automatic check(input int index, input string name, input logic [7:0] value);
    names[index] = name;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
        $display("XCHECK FAIL %s is %b in cycle %0d after reset", name, value, cycle);
      end
      unknown_cycles[index]++;
    end
  endtask

  // control outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check(0, "if_req_ready", if_req_ready);
      check(1, "ls0_req_ready", ls0_req_ready);
      check(2, "ls1_req_ready", ls1_req_ready);
      check(3, "if_rsp_valid", if_rsp_valid);
      check(4, "ls0_rsp_valid", ls0_rsp_valid);
      check(5, "ls1_rsp_valid", ls1_rsp_valid);
      check(6, "if_rsp_miss", if_rsp_miss);
      check(7, "ls0_rsp_miss", ls0_rsp_miss);
      check(8, "ls1_rsp_miss", ls1_rsp_miss);
      check(9, "exc_imiss", exc_imiss);
      check(10, "exc_dmiss", exc_dmiss);
      check(11, "exc_parity", exc_parity);
      check(12, "cmd_ready", cmd_ready);
      check(13, "cmd_rsp_valid", cmd_rsp_valid);
      check(14, "cmd_rsp_hit", cmd_rsp_hit);
      check(15, "cmd_rsp_error", cmd_rsp_error);
      check(16, "fab_ready", fab_ready);
      check(17, "fab_sync_ack", fab_sync_ack);
      check(18, "apb_pready", apb_pready);
      check(19, "apb_pslverr", apb_pslverr);
      check(20, "sensor_alarm", sensor_alarm);
      check(21, "scan_out", scan_out);
    end
  end

  // Ready is looked at on the falling edge, so the rising edge that follows takes the request.
  task automatic translate(input int port, input logic [31:0] ea);
    int waited;
    logic ready;
    logic response;
    @(negedge clk);
    case (port)
      0: begin if_req_valid = 1'b1; if_req_ea = ea; end
      1: begin ls0_req_valid = 1'b1; ls0_req_ea = ea; end
      default: begin ls1_req_valid = 1'b1; ls1_req_ea = ea; end
    endcase
    ready = (port == 0) ? if_req_ready : (port == 1) ? ls0_req_ready : ls1_req_ready;
    for (waited = 0; waited < WAIT_LIMIT && ready !== 1'b1; waited++) begin
      @(negedge clk);
      ready = (port == 0) ? if_req_ready : (port == 1) ? ls0_req_ready : ls1_req_ready;
    end
    if (ready !== 1'b1) begin
      error($sformatf("port %0d never became ready", port));
    end
    @(negedge clk);
    if_req_valid = 1'b0;
    ls0_req_valid = 1'b0;
    ls1_req_valid = 1'b0;
    response = (port == 0) ? if_rsp_valid : (port == 1) ? ls0_rsp_valid : ls1_rsp_valid;
    for (waited = 0; waited < 20 && response !== 1'b1; waited++) begin
      @(negedge clk);
      response = (port == 0) ? if_rsp_valid : (port == 1) ? ls0_rsp_valid : ls1_rsp_valid;
    end
    if (response !== 1'b1) begin
      error($sformatf("port %0d gave no response to %h", port, ea));
    end else begin
      case (port)
        0: $display("port 0 %h: miss %b rpn %h in cycle %0d", ea, if_rsp_miss, if_rsp_rpn, cycle);
        1: $display("port 1 %h: miss %b rpn %h in cycle %0d", ea, ls0_rsp_miss, ls0_rsp_rpn, cycle);
        default: $display("port 2 %h: miss %b rpn %h in cycle %0d", ea, ls1_rsp_miss, ls1_rsp_rpn, cycle);
      endcase
    end
  endtask

  task automatic instruction(input logic [2:0] op, input logic [31:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_addr = addr;
    cmd_data = data;
    for (waited = 0; waited < WAIT_LIMIT && cmd_ready !== 1'b1; waited++) begin
      @(negedge clk);
    end
    if (cmd_ready !== 1'b1) begin
      error("cmd_ready never rose");
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    for (waited = 0; waited < WAIT_LIMIT && cmd_rsp_valid !== 1'b1; waited++) begin
      @(negedge clk);
    end
    if (cmd_rsp_valid !== 1'b1) begin
      error($sformatf("instruction %0d never completed", op));
    end else begin
      $display("instruction %0d: hit %b error %b data %h in cycle %0d", op, cmd_rsp_hit, cmd_rsp_error, cmd_rsp_data, cycle);
    end
  endtask

  task automatic fabric_invalidate(input logic [1:0] kind, input logic [7:0] tid);
    int waited;
    @(negedge clk);
    fab_valid = 1'b1;
    fab_type = kind;
    fab_tid = tid;
    for (waited = 0; waited < WAIT_LIMIT && fab_ready !== 1'b1; waited++) begin
      @(negedge clk);
    end
    if (fab_ready !== 1'b1) begin
      error("fab_ready never rose");
    end
    @(negedge clk);
    fab_valid = 1'b0;
  endtask

  task automatic fabric_sync();
    int waited;
    @(negedge clk);
    fab_sync = 1'b1;
    for (waited = 0; waited < WAIT_LIMIT && fab_sync_ack !== 1'b1; waited++) begin
      @(negedge clk);
    end
    if (fab_sync_ack !== 1'b1) begin
      error("fab_sync_ack never rose");
    end
    fab_sync = 1'b0;
    for (waited = 0; waited < 10 && fab_sync_ack !== 1'b0; waited++) begin
      @(negedge clk);
    end
    if (fab_sync_ack !== 1'b0) begin
      error("fab_sync_ack stayed high");
    end
  endtask

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (waited = 0; waited < 50 && apb_pready !== 1'b1; waited++) begin
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      error($sformatf("APB access to %h never ended", addr));
    end else begin
      $display("APB %s %h: prdata %h pslverr %b in cycle %0d", write ? "write" : "read", addr, apb_prdata, apb_pslverr, cycle);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    #(50 * PCLK_PERIOD + 2000 * CLK_PERIOD);
    $display("XCHECK FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

  initial begin
    // both resets held for four APB cycles
    #(4 * PCLK_PERIOD + CLK_PERIOD / 4);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // idle through the walk that clears the arrays after reset
    repeat (IDLE_CYCLES) @(negedge clk);
    if (if_req_ready !== 1'b1 || ls0_req_ready !== 1'b1 || ls1_req_ready !== 1'b1 || cmd_ready !== 1'b1 || fab_ready !== 1'b1) begin
      error($sformatf("the ready outputs are not all high %0d cycles after reset", IDLE_CYCLES));
    end

    // boot entry, a second hit and a miss
    translate(0, 32'hFFFF_F000);
    translate(1, 32'hFFFF_F804);
    translate(2, 32'h0000_1000);

    instruction(3'd1, 32'd0, 32'd0);
    instruction(3'd4, 32'h0000_2000, 32'd0);
    instruction(3'd7, 32'd0, 32'd0);

    fabric_invalidate(2'd1, 8'd5);
    fabric_sync();

    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b1, 12'h020, 32'd1);
    repeat (4) @(negedge pclk);
    apb_access(1'b0, 12'h024, 32'd0);
    apb_access(1'b0, 12'hFF0, 32'd0);

    repeat (100) @(negedge clk);
    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("XCHECK FAIL %s unknown in %0d of %0d cycles, from cycle %0d", names[index], unknown_cycles[index], cycle, first_unknown[index]);
      end
    end
    if (unknown_samples == 0 && errors == 0) begin
      $display("XCHECK PASS %0d cycles of clk with no unknown control output", cycle);
    end
    $finish;
  end

endmodule
