module assist_registers (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            ready_enable,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  logic [2:0]      cmd_op,
  input  logic [31:0]     cmd_addr,
  input  logic [31:0]     cmd_data,
  output logic            cmd_rsp_valid,
  output logic [31:0]     cmd_rsp_data,
  output logic            cmd_rsp_hit,
  output logic            cmd_rsp_error,
  output logic            parity_exception,

  output logic            owner_hold,
  output logic            op_valid,
  output logic [3:0]      op_code,
  output logic [31:0]     op_ea,
  output logic            op_as,
  output logic [4:0]      op_index,
  output logic            op_purge,
  input  logic            op_ready,
  input  logic            ops_done,
  output logic            pid_purge,

  output logic [2:0][7:0] pids,
  output logic [7:0]      search_pid,
  output logic [63:0]     entry_word,

  input  logic            search_done,
  input  logic            search_hit,
  input  logic            search_variable,
  input  logic            search_bank,
  input  logic [2:0]      search_way,
  input  logic [4:0]      search_index,
  input  logic            search_parity_error,

  output logic            read_bank,
  output logic [2:0]      read_way,
  input  logic [21:0]     read_tag_fields,
  input  logic [38:0]     read_data_fields,
  output logic [4:0]      vsa_read_index,
  input  logic            vsa_read_valid,
  input  logic            vsa_read_iprot,
  input  logic            vsa_read_ts,
  input  logic [7:0]      vsa_read_tid,
  input  logic [19:0]     vsa_read_epn,
  input  logic [9:0]      vsa_read_mask,
  input  logic [38:0]     vsa_row_fields,

  output logic            vsa_write_valid,
  output logic            vsa_write_iprot,
  output logic            vsa_write_ts,
  output logic [7:0]      vsa_write_tid,
  output logic [19:0]     vsa_write_epn,
  output logic [9:0]      vsa_write_mask,
  output logic [45:0]     vsa_write_row,

  output logic            local_valid,
  output logic [1:0]      local_type,
  output logic [31:0]     local_ea,
  output logic            local_as,
  output logic [7:0]      local_tid,
  input  logic            local_done,
  output logic            sync_start,
  input  logic            sync_done,

  input  logic [1:0]      parity_inject,
  output logic            parity_inject_taken
);

  localparam logic [3:0] OP_SA_READ = 4'd1;
  localparam logic [3:0] OP_SA_WRITE = 4'd2;
  localparam logic [3:0] OP_VSA_READ = 4'd3;
  localparam logic [3:0] OP_VSA_WRITE = 4'd4;
  localparam logic [3:0] OP_SEARCH = 4'd5;

  localparam logic [2:0] CMD_WRITE_REGISTER = 3'd0;
  localparam logic [2:0] CMD_READ_REGISTER = 3'd1;
  localparam logic [2:0] CMD_READ_ENTRY = 3'd2;
  localparam logic [2:0] CMD_WRITE_ENTRY = 3'd3;
  localparam logic [2:0] CMD_SEARCH = 3'd4;
  localparam logic [2:0] CMD_INVALIDATE = 3'd5;
  localparam logic [2:0] CMD_SYNC = 3'd6;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT_OPS,
    WAIT_SEARCH,
    ISSUE_READBACK,
    WAIT_READBACK,
    WAIT_LOCAL,
    WAIT_SYNC,
    DONE
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        accept;
  logic        command_clk;
  logic [2:0]  command_op;
  logic [31:0] command_addr;
  logic [31:0] command_data;

  logic        mas0_tlbsel;
  logic [4:0]  mas0_esel;
  logic [2:0]  mas0_nv;
  logic        mas1_valid;
  logic        mas1_iprot;
  logic [7:0]  mas1_tid;
  logic        mas1_ts;
  logic [3:0]  mas1_tsize;
  logic [19:0] mas2_epn;
  logic [4:0]  mas2_wimge;
  logic [19:0] mas3_rpn;
  logic [3:0]  mas3_user;
  logic [5:0]  mas3_permissions;
  logic [7:0]  mas6_spid;
  logic        mas6_sas;
  logic [3:0]  mas7_rpn;

  logic [3:0]  register_number;
  logic        register_known;
  logic [31:0] register_value;
  logic        tsize_legal;
  logic        decode;
  logic        write_register;
  logic        command_error;
  logic        readback;
  logic        found_variable;
  logic        found_bank;
  logic [2:0]  found_way;
  logic [4:0]  found_index;
  logic        capture;
  logic        capture_variable;
  logic        entry_written;
  logic        advance;
  logic [8:0]  write_select;
  logic [8:0]  register_load;
  logic [8:0]  register_clk;

  logic        load_valid;
  logic        load_iprot;
  logic [7:0]  load_tid;
  logic        load_ts;
  logic [3:0]  load_tsize;
  logic [19:0] load_epn;
  logic [23:0] load_rpn;
  logic [14:0] load_attr;

  logic [22:0] tag_fields;
  logic [38:0] data_fields;
  logic [44:0] row_fields;
  logic [23:0] entry_rpn;
  logic        write_decode;
  logic        write_clk;
  logic [14:0] entry_attr;

  // instruction register
  assign cmd_ready = ready_q & ready_enable & reset_n;
  assign accept = cmd_valid & cmd_ready;

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= cmd_op;
    command_addr <= cmd_addr;
    command_data <= cmd_data;
  end

  // decode
  assign decode = (state == DECODE);
  assign register_number = command_addr[3:0];

  always_comb begin
    register_known = 1'b1;
    case (register_number)
      4'd0: register_value = {3'd0, mas0_tlbsel, 7'd0, mas0_esel, 13'd0, mas0_nv};
      4'd1: register_value = {mas1_valid, mas1_iprot, 6'd0, mas1_tid, 3'd0, mas1_ts, mas1_tsize, 8'd0};
      4'd2: register_value = {mas2_epn, 7'd0, mas2_wimge};
      4'd3: register_value = {mas3_rpn, 2'd0, mas3_user, mas3_permissions};
      4'd6: register_value = {8'd0, mas6_spid, 15'd0, mas6_sas};
      4'd7: register_value = {28'd0, mas7_rpn};
      4'd8: register_value = {24'd0, pids[0]};
      4'd9: register_value = {24'd0, pids[1]};
      4'd10: register_value = {24'd0, pids[2]};
      default: begin
        register_value = '0;
        register_known = 1'b0;
      end
    endcase
  end

  assign tsize_legal = (mas1_tsize != 4'd0) & (mas1_tsize <= 4'd11);

  always_comb begin
    case (command_op)
      CMD_WRITE_REGISTER: command_error = ~register_known;
      CMD_READ_REGISTER: command_error = ~register_known;
      CMD_READ_ENTRY: command_error = 1'b0;
      CMD_WRITE_ENTRY: command_error = mas0_tlbsel & ~tsize_legal;
      CMD_SEARCH: command_error = 1'b0;
      CMD_INVALIDATE: command_error = (command_data[1:0] == 2'd3);
      CMD_SYNC: command_error = 1'b0;
      default: command_error = 1'b1;
    endcase
  end

  assign write_register = decode & (command_op == CMD_WRITE_REGISTER) & register_known;
  assign pid_purge = write_register & (register_number >= 4'd8);

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ready_q <= 1'b1;
      cmd_rsp_valid <= 1'b0;
      cmd_rsp_data <= '0;
      cmd_rsp_hit <= 1'b0;
      cmd_rsp_error <= 1'b0;
      parity_exception <= 1'b0;
      readback <= 1'b0;
    end else begin
      cmd_rsp_valid <= 1'b0;
      cmd_rsp_data <= '0;
      cmd_rsp_hit <= 1'b0;
      cmd_rsp_error <= 1'b0;
      parity_exception <= 1'b0;
      case (state)
        IDLE: begin
          readback <= 1'b0;
          if (accept) begin
            ready_q <= 1'b0;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (command_error) begin
            cmd_rsp_valid <= 1'b1;
            cmd_rsp_error <= 1'b1;
            state <= DONE;
          end else begin
            case (command_op)
              CMD_READ_ENTRY, CMD_WRITE_ENTRY, CMD_SEARCH: state <= ISSUE;
              CMD_INVALIDATE: state <= WAIT_LOCAL;
              CMD_SYNC: state <= WAIT_SYNC;
              default: begin
                cmd_rsp_valid <= 1'b1;
                cmd_rsp_data <= (command_op == CMD_READ_REGISTER) ? register_value : 32'd0;
                state <= DONE;
              end
            endcase
          end
        end
        ISSUE: begin
          if (op_ready & (command_op == CMD_SEARCH)) begin
            state <= WAIT_SEARCH;
          end else if (op_ready) begin
            state <= WAIT_OPS;
          end
        end
        WAIT_OPS: begin
          if (ops_done) begin
            cmd_rsp_valid <= 1'b1;
            state <= DONE;
          end
        end
        WAIT_SEARCH: begin
          if (search_done) begin
            if (search_hit) begin
              readback <= 1'b1;
              state <= ISSUE_READBACK;
            end else begin
              cmd_rsp_valid <= 1'b1;
              parity_exception <= search_parity_error;
              state <= DONE;
            end
          end
        end
        ISSUE_READBACK: begin
          if (op_ready) begin
            state <= WAIT_READBACK;
          end
        end
        WAIT_READBACK: begin
          if (ops_done) begin
            cmd_rsp_valid <= 1'b1;
            cmd_rsp_hit <= 1'b1;
            state <= DONE;
          end
        end
        WAIT_LOCAL: begin
          if (local_done) begin
            cmd_rsp_valid <= 1'b1;
            state <= DONE;
          end
        end
        WAIT_SYNC: begin
          if (sync_done) begin
            cmd_rsp_valid <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          ready_q <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_SEARCH) begin
      found_variable <= search_variable;
      found_bank <= search_bank;
      found_way <= search_way;
      found_index <= search_index;
    end
  end

  // ops to the arbiter
  assign owner_hold = (state == ISSUE) | (state == WAIT_OPS) | (state == WAIT_SEARCH)
                    | (state == ISSUE_READBACK) | (state == WAIT_READBACK);
  assign op_valid = (state == ISSUE) | (state == ISSUE_READBACK);

  always_comb begin
    op_code = OP_SEARCH;
    op_ea = command_addr;
    op_index = mas0_esel;
    op_purge = 1'b0;
    if (state == ISSUE_READBACK) begin
      op_code = found_variable ? OP_VSA_READ : OP_SA_READ;
      op_index = found_index;
    end else if (command_op == CMD_READ_ENTRY) begin
      op_code = mas0_tlbsel ? OP_VSA_READ : OP_SA_READ;
      op_ea = {mas2_epn, 12'd0};
    end else if (command_op == CMD_WRITE_ENTRY) begin
      op_code = mas0_tlbsel ? OP_VSA_WRITE : OP_SA_WRITE;
      op_ea = {mas2_epn, 12'd0};
      op_purge = 1'b1;
    end
  end

  assign op_as = mas6_sas;
  assign search_pid = mas6_spid;

  // entry formats, registered as the write is decoded to keep the parity trees off the SRAM inputs
  assign entry_rpn = {mas7_rpn, mas3_rpn};
  assign entry_attr = {mas3_user, mas2_wimge, mas3_permissions};

  assign tag_fields = {mas1_valid, mas2_epn[19:8], mas1_ts, mas1_tid, 1'b0};
  assign data_fields = {entry_rpn, entry_attr};
  assign row_fields = {6'd0, entry_rpn, entry_attr};
  assign write_decode = decode & (command_op == CMD_WRITE_ENTRY);

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_decode),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    entry_word <= {tag_fields, (^tag_fields) ^ parity_inject[0], data_fields, (^data_fields) ^ parity_inject[1]};
    vsa_write_row <= {row_fields, (^row_fields) ^ (|parity_inject)};
  end

  // the inject is consumed at the edge that samples it, so that a CONFIG write while the entry write waits for the
  // banks stays pending for the next one. A write that ends in an error changes nothing and leaves the inject.
  assign parity_inject_taken = write_decode & ~command_error;

  assign vsa_write_valid = mas1_valid;
  assign vsa_write_iprot = mas1_iprot;
  assign vsa_write_ts = mas1_ts;
  assign vsa_write_tid = mas1_tid;
  assign vsa_write_epn = mas2_epn;

  always_comb begin
    for (int pair = 0; pair < 10; pair++) begin
      vsa_write_mask[pair] = (4'(pair) < mas1_tsize - 4'd1);
    end
  end

  assign entry_written = (state == WAIT_OPS) & ops_done & (command_op == CMD_WRITE_ENTRY);

  // entry read back, taken in the cycle after the array access
  assign read_bank = readback ? found_bank : mas2_epn[0];
  assign read_way = readback ? found_way : mas0_esel[2:0];
  assign vsa_read_index = readback ? found_index : mas0_esel;
  assign capture_variable = readback ? found_variable : mas0_tlbsel;
  assign capture = ops_done & (((state == WAIT_OPS) & (command_op == CMD_READ_ENTRY)) | (state == WAIT_READBACK));

  always_comb begin
    if (capture_variable) begin
      load_valid = vsa_read_valid;
      load_iprot = vsa_read_iprot;
      load_tid = vsa_read_tid;
      load_ts = vsa_read_ts;
      load_tsize = 4'd1;
      for (int pair = 0; pair < 10; pair++) begin
        load_tsize = load_tsize + {3'd0, vsa_read_mask[pair]};
      end
      load_epn = vsa_read_epn;
      load_rpn = vsa_row_fields[38:15];
      load_attr = vsa_row_fields[14:0];
    end else begin
      load_valid = read_tag_fields[21];
      load_iprot = 1'b0;
      load_tid = read_tag_fields[7:0];
      load_ts = read_tag_fields[8];
      load_tsize = 4'd1;
      load_epn = {read_tag_fields[20:9], readback ? command_addr[19:12] : mas2_epn[7:0]};
      load_rpn = read_data_fields[38:15];
      load_attr = read_data_fields[14:0];
    end
  end

  // assist registers
  // groups 0 to 3 are MAS0 to MAS3, then MAS6, MAS7 and PID0 to PID2
  assign write_select[0] = write_register & (register_number == 4'd0);
  assign write_select[1] = write_register & (register_number == 4'd1);
  assign write_select[2] = write_register & (register_number == 4'd2);
  assign write_select[3] = write_register & (register_number == 4'd3);
  assign write_select[4] = write_register & (register_number == 4'd6);
  assign write_select[5] = write_register & (register_number == 4'd7);
  assign write_select[6] = write_register & (register_number == 4'd8);
  assign write_select[7] = write_register & (register_number == 4'd9);
  assign write_select[8] = write_register & (register_number == 4'd10);

  assign advance = entry_written & ~mas0_tlbsel;
  assign register_load[0] = ~reset_n | write_select[0] | (capture & readback) | advance;
  assign register_load[1] = ~reset_n | write_select[1] | capture;
  assign register_load[2] = ~reset_n | write_select[2] | capture;
  assign register_load[3] = ~reset_n | write_select[3] | capture;
  assign register_load[4] = ~reset_n | write_select[4];
  assign register_load[5] = ~reset_n | write_select[5] | capture;
  assign register_load[6] = ~reset_n | write_select[6];
  assign register_load[7] = ~reset_n | write_select[7];
  assign register_load[8] = ~reset_n | write_select[8];

  for (genvar group = 0; group < 9; group++) begin : g_gate
    clock_gate u_register_gate (
      .clk       (clk),
      .enable    (register_load[group]),
      .scan_en   (scan_en),
      .gated_clk (register_clk[group])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    if (!reset_n) begin
      mas0_tlbsel <= 1'b0;
      mas0_esel <= '0;
      mas0_nv <= '0;
    end else if (write_select[0]) begin
      mas0_tlbsel <= command_data[28];
      mas0_esel <= command_data[20:16];
      mas0_nv <= command_data[2:0];
    end else if (advance) begin
      mas0_nv <= mas0_nv + 3'd1;
    end else begin
      mas0_tlbsel <= found_variable;
      mas0_esel <= found_variable ? found_index : {2'd0, found_way};
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (!reset_n) begin
      mas1_valid <= 1'b0;
      mas1_iprot <= 1'b0;
      mas1_tid <= '0;
      mas1_ts <= 1'b0;
      mas1_tsize <= '0;
    end else if (write_select[1]) begin
      mas1_valid <= command_data[31];
      mas1_iprot <= command_data[30];
      mas1_tid <= command_data[23:16];
      mas1_ts <= command_data[12];
      mas1_tsize <= command_data[11:8];
    end else begin
      mas1_valid <= load_valid;
      mas1_iprot <= load_iprot;
      mas1_tid <= load_tid;
      mas1_ts <= load_ts;
      mas1_tsize <= load_tsize;
    end
  end

  always_ff @(posedge register_clk[2]) begin
    if (!reset_n) begin
      mas2_epn <= '0;
      mas2_wimge <= '0;
    end else if (write_select[2]) begin
      mas2_epn <= command_data[31:12];
      mas2_wimge <= command_data[4:0];
    end else begin
      mas2_epn <= load_epn;
      mas2_wimge <= load_attr[10:6];
    end
  end

  always_ff @(posedge register_clk[3]) begin
    if (!reset_n) begin
      mas3_rpn <= '0;
      mas3_user <= '0;
      mas3_permissions <= '0;
    end else if (write_select[3]) begin
      mas3_rpn <= command_data[31:12];
      mas3_user <= command_data[9:6];
      mas3_permissions <= command_data[5:0];
    end else begin
      mas3_rpn <= load_rpn[19:0];
      mas3_user <= load_attr[14:11];
      mas3_permissions <= load_attr[5:0];
    end
  end

  always_ff @(posedge register_clk[4]) begin
    if (!reset_n) begin
      mas6_spid <= '0;
      mas6_sas <= 1'b0;
    end else begin
      mas6_spid <= command_data[23:16];
      mas6_sas <= command_data[0];
    end
  end

  always_ff @(posedge register_clk[5]) begin
    if (!reset_n) begin
      mas7_rpn <= '0;
    end else if (write_select[5]) begin
      mas7_rpn <= command_data[3:0];
    end else begin
      mas7_rpn <= load_rpn[23:20];
    end
  end

  for (genvar pid = 0; pid < 3; pid++) begin : g_pid
    logic [7:0] value;

    always_ff @(posedge register_clk[6+pid]) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= command_data[7:0];
      end
    end

    assign pids[pid] = value;
  end

  // instructions handed to the invalidate engine
  assign local_valid = (state == WAIT_LOCAL);
  assign local_type = command_data[1:0];
  assign local_ea = command_addr;
  assign local_as = command_data[4];
  assign local_tid = command_data[15:8];
  assign sync_start = decode & (command_op == CMD_SYNC);

endmodule
