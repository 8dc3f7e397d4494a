module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  // also the asynchronous clear of the core reset detector on pclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        sensor_alarm,

  output logic        sensor_start,
  output logic [5:0]  sensor_trim,
  input  logic [9:0]  sensor_temp_code,
  input  logic [9:0]  sensor_droop_code,

  output logic        parity_check_enable,
  output logic        parity_enable_purge,
  output logic [1:0]  parity_inject,
  input  logic        parity_inject_taken,
  input  logic        parity_event,
  input  logic        parity_array,
  input  logic        parity_bank,
  input  logic [6:0]  parity_row,
  input  logic [4:0]  parity_index,
  input  logic        dhit_event,
  input  logic [31:0] dhit_ea
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_0001;

  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG       = 10'h001;
  localparam logic [9:0] ADDRESS_PARITY_LOG   = 10'h004;
  localparam logic [9:0] ADDRESS_PARITY_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_DHIT_EA      = 10'h006;
  localparam logic [9:0] ADDRESS_DHIT_COUNT   = 10'h007;
  localparam logic [9:0] ADDRESS_SENSOR_CTRL  = 10'h008;
  localparam logic [9:0] ADDRESS_SENSOR_CODES = 10'h009;
  localparam logic [9:0] ADDRESS_ALARM_LIMITS = 10'h00A;
  localparam logic [9:0] ADDRESS_ALARM_STATUS = 10'h00B;

  // core-side registers by paddr[4:2]
  localparam logic [2:0] INDEX_CONFIG       = 3'd1;
  localparam logic [2:0] INDEX_PARITY_LOG   = 3'd4;
  localparam logic [2:0] INDEX_PARITY_COUNT = 3'd5;
  localparam logic [2:0] INDEX_DHIT_EA      = 3'd6;
  localparam logic [2:0] INDEX_DHIT_COUNT   = 3'd7;

  // apb side resets
  logic apb_reset_n;
  logic core_reset_seen_n;
  logic core_running;

  reset_synchronizer u_apb_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .test_mode     (test_mode),
    .reset_n       (apb_reset_n)
  );

  // A core reset can be shorter than one pclk cycle. Its assertion is caught
  // asynchronously here and stretched to two pclk edges, then synchronized,
  // so that a waiting transfer is always aborted and the request withdrawn.
  reset_synchronizer u_core_reset_seen (
    .clk           (pclk),
    .async_reset_n (core_reset_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_seen_n)
  );

  synchronizer u_core_running_sync (
    .clk      (pclk),
    .data_in  (core_reset_seen_n),
    .data_out (core_running)
  );

  // apb side registers
  logic        start_register;
  logic [5:0]  trim;
  logic        capture_pending;
  logic        codes_valid;
  logic [9:0]  temp_code;
  logic [9:0]  droop_code;
  logic [9:0]  temp_limit;
  logic [9:0]  droop_limit;
  logic        temp_alarm;
  logic        droop_alarm;
  logic        temp_alarm_enable;
  logic        droop_alarm_enable;
  logic        alarm_register;

  // address decode
  logic [9:0]  word_address;
  logic        apb_register_hit;
  logic        core_register_hit;
  logic        read_only;
  logic [31:0] apb_read_value;

  assign word_address = apb_paddr[11:2];

  always_comb begin
    apb_register_hit = 1'b0;
    core_register_hit = 1'b0;
    read_only = 1'b0;
    apb_read_value = '0;
    case (word_address)
      ADDRESS_ID: begin
        apb_register_hit = 1'b1;
        read_only = 1'b1;
        apb_read_value = ID_VALUE;
      end
      ADDRESS_CONFIG: begin
        core_register_hit = 1'b1;
      end
      ADDRESS_PARITY_LOG: begin
        core_register_hit = 1'b1;
        read_only = 1'b1;
      end
      ADDRESS_PARITY_COUNT: begin
        core_register_hit = 1'b1;
      end
      ADDRESS_DHIT_EA: begin
        core_register_hit = 1'b1;
        read_only = 1'b1;
      end
      ADDRESS_DHIT_COUNT: begin
        core_register_hit = 1'b1;
      end
      ADDRESS_SENSOR_CTRL: begin
        apb_register_hit = 1'b1;
        apb_read_value[13:8] = trim;
      end
      ADDRESS_SENSOR_CODES: begin
        apb_register_hit = 1'b1;
        read_only = 1'b1;
        apb_read_value[31] = codes_valid;
        apb_read_value[25:16] = droop_code;
        apb_read_value[9:0] = temp_code;
      end
      ADDRESS_ALARM_LIMITS: begin
        apb_register_hit = 1'b1;
        apb_read_value[25:16] = droop_limit;
        apb_read_value[9:0] = temp_limit;
      end
      ADDRESS_ALARM_STATUS: begin
        apb_register_hit = 1'b1;
        apb_read_value[9] = droop_alarm_enable;
        apb_read_value[8] = temp_alarm_enable;
        apb_read_value[1] = droop_alarm;
        apb_read_value[0] = temp_alarm;
      end
      default: begin
      end
    endcase
  end

  // transfer control
  logic        ready_register;
  logic        error_register;
  logic [31:0] read_data_register;
  logic        core_waiting;
  logic        core_request;
  logic        acknowledge_synced;
  logic [2:0]  hold_index;
  logic        hold_write;
  logic [2:0]  hold_data;
  logic [31:0] core_read_data;
  logic        core_acknowledge;

  logic transfer_start;
  logic access_error;
  logic core_start;
  logic immediate_answer;
  logic core_done;
  logic core_abort;
  logic apb_write;

  // A transfer starts in its setup phase, or in its access phase when presetn
  // released between the two.
  assign transfer_start = apb_psel & ~core_waiting & ~ready_register;
  assign access_error = ~(apb_register_hit | core_register_hit)
                      | (read_only & apb_pwrite)
                      | (core_register_hit & ~core_running);
  assign core_start = transfer_start & core_register_hit & ~access_error;
  assign immediate_answer = transfer_start & ~core_start;
  assign core_abort = core_waiting & ~core_running;
  assign core_done = core_waiting & core_request & acknowledge_synced & core_running;

  synchronizer u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_synced)
  );

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      ready_register <= 1'b0;
      error_register <= 1'b0;
      read_data_register <= '0;
      core_waiting <= 1'b0;
      core_request <= 1'b0;
    end else begin
      ready_register <= immediate_answer | core_done | core_abort;
      error_register <= (immediate_answer & access_error) | core_abort;

      if (immediate_answer && !access_error && !apb_pwrite) begin
        read_data_register <= apb_read_value;
      end else if (core_done && !hold_write) begin
        read_data_register <= core_read_data;
      end else begin
        read_data_register <= '0;
      end

      core_waiting <= core_start | (core_waiting & ~core_done & ~core_abort);

      // a new request waits for the previous acknowledge to fall
      if (core_done || core_abort) begin
        core_request <= 1'b0;
      end else if ((core_start || core_waiting) && !acknowledge_synced) begin
        core_request <= 1'b1;
      end
    end
  end

  // The hold registers stay unreset. The clk side reads them only under a
  // synchronized request, and a presetn in mid-handshake must not change them.
  always_ff @(posedge pclk) begin
    if (core_start) begin
      hold_index <= apb_paddr[4:2];
      hold_write <= apb_pwrite;
      hold_data <= apb_pwdata[2:0];
    end
  end

  assign apb_pready = ready_register & apb_reset_n;
  assign apb_pslverr = error_register;
  assign apb_prdata = read_data_register;

  // apb side register writes
  logic sensor_ctrl_write;
  logic alarm_limits_write;
  logic alarm_status_write;
  logic temp_alarm_next;
  logic droop_alarm_next;
  logic temp_alarm_enable_next;
  logic droop_alarm_enable_next;

  assign apb_write = apb_psel & apb_penable & apb_pwrite & ready_register & ~error_register;
  assign sensor_ctrl_write = apb_write & (word_address == ADDRESS_SENSOR_CTRL);
  assign alarm_limits_write = apb_write & (word_address == ADDRESS_ALARM_LIMITS);
  assign alarm_status_write = apb_write & (word_address == ADDRESS_ALARM_STATUS);

  // a capture that sets an alarm wins over a write that clears it
  assign temp_alarm_next = (capture_pending & (sensor_temp_code > temp_limit))
                         | (temp_alarm & ~(alarm_status_write & apb_pwdata[0]));
  assign droop_alarm_next = (capture_pending & (sensor_droop_code < droop_limit))
                          | (droop_alarm & ~(alarm_status_write & apb_pwdata[1]));
  assign temp_alarm_enable_next = alarm_status_write ? apb_pwdata[8] : temp_alarm_enable;
  assign droop_alarm_enable_next = alarm_status_write ? apb_pwdata[9] : droop_alarm_enable;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      start_register <= 1'b0;
      trim <= 6'h20;
      capture_pending <= 1'b0;
      codes_valid <= 1'b0;
      temp_code <= '0;
      droop_code <= '0;
      temp_limit <= 10'h3FF;
      droop_limit <= '0;
      temp_alarm <= 1'b0;
      droop_alarm <= 1'b0;
      temp_alarm_enable <= 1'b1;
      droop_alarm_enable <= 1'b1;
      alarm_register <= 1'b0;
    end else begin
      start_register <= sensor_ctrl_write & apb_pwdata[0];
      if (sensor_ctrl_write) begin
        trim <= apb_pwdata[13:8];
      end

      // codes are valid 400 ps after the start edge and are taken at the next one
      capture_pending <= start_register;
      if (capture_pending) begin
        codes_valid <= 1'b1;
        temp_code <= sensor_temp_code;
        droop_code <= sensor_droop_code;
      end

      if (alarm_limits_write) begin
        droop_limit <= apb_pwdata[25:16];
        temp_limit <= apb_pwdata[9:0];
      end

      temp_alarm <= temp_alarm_next;
      droop_alarm <= droop_alarm_next;
      temp_alarm_enable <= temp_alarm_enable_next;
      droop_alarm_enable <= droop_alarm_enable_next;
      alarm_register <= (temp_alarm_next & temp_alarm_enable_next)
                      | (droop_alarm_next & droop_alarm_enable_next);
    end
  end

  assign sensor_start = start_register;
  assign sensor_trim = trim;
  assign sensor_alarm = alarm_register & apb_reset_n;

  // core side handshake
  logic request_synced;
  logic running_echo;
  logic reset_observed;
  logic core_access;

  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (core_request),
    .data_out (request_synced)
  );

  synchronizer u_running_echo_sync (
    .clk      (clk),
    .data_in  (core_running),
    .data_out (running_echo)
  );

  // After a core reset, requests are served only once the pclk side has seen
  // the reset and withdrawn its request. A request still in the synchronizer
  // when a short reset ends must not take effect after it.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reset_observed <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      reset_observed <= reset_observed | ~running_echo;
      core_acknowledge <= request_synced & reset_observed & running_echo;
    end
  end

  assign core_access = request_synced & reset_observed & running_echo & ~core_acknowledge;

  // core side registers
  logic        config_write;
  logic        parity_clear;
  logic        dhit_clear;
  logic        read_access;
  logic        check_enable;
  logic [1:0]  inject;
  logic        parity_valid;
  logic        parity_log_array;
  logic        parity_log_bank;
  logic [6:0]  parity_log_row;
  logic [4:0]  parity_log_index;
  logic [15:0] parity_count;
  logic [31:0] dhit_address;
  logic [15:0] dhit_count;
  logic [31:0] core_read_value;

  assign config_write = core_access & hold_write & (hold_index == INDEX_CONFIG);
  assign parity_clear = core_access & hold_write & (hold_index == INDEX_PARITY_COUNT);
  assign dhit_clear = core_access & hold_write & (hold_index == INDEX_DHIT_COUNT);
  assign read_access = core_access & ~hold_write;

  // an apb write of CONFIG wins over a consumed inject in the same cycle
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      check_enable <= 1'b1;
      inject <= 2'd0;
    end else if (config_write) begin
      check_enable <= hold_data[0];
      inject <= hold_data[2:1];
    end else if (parity_inject_taken) begin
      inject <= 2'd0;
    end
  end

  assign parity_check_enable = check_enable;

  // a CONFIG write that turns parity checking on purges the micro-TLBs at the edge that writes it
  assign parity_enable_purge = config_write & hold_data[0] & ~check_enable;
  assign parity_inject = inject;

  // An event in the cycle of a clear is counted after the clear. The clear
  // is applied last to keep the handshake decode off the carry chain.
  logic [15:0] parity_count_incremented;
  logic [15:0] dhit_count_incremented;

  assign parity_count_incremented = parity_count + {15'd0, parity_event & ~&parity_count};
  assign dhit_count_incremented = dhit_count + {15'd0, dhit_event & ~&dhit_count};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      parity_count <= '0;
      dhit_count <= '0;
    end else begin
      parity_count <= (parity_count_incremented & {16{~parity_clear}}) | {15'd0, parity_event & parity_clear};
      dhit_count <= (dhit_count_incremented & {16{~dhit_clear}}) | {15'd0, dhit_event & dhit_clear};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      parity_valid <= 1'b0;
      parity_log_array <= 1'b0;
      parity_log_bank <= 1'b0;
      parity_log_row <= '0;
      parity_log_index <= '0;
    end else if (parity_event) begin
      parity_valid <= 1'b1;
      parity_log_array <= parity_array;
      parity_log_bank <= parity_bank;
      parity_log_row <= parity_row;
      parity_log_index <= parity_index;
    end else if (parity_clear) begin
      parity_valid <= 1'b0;
      parity_log_array <= 1'b0;
      parity_log_bank <= 1'b0;
      parity_log_row <= '0;
      parity_log_index <= '0;
    end
  end

  // gated wide registers
  logic dhit_clock;
  logic read_clock;

  clock_gate u_dhit_clock_gate (
    .clk       (clk),
    .enable    (dhit_event | dhit_clear | ~core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (dhit_clock)
  );

  // the gate opens only for a reset, an event or a clear
  always_ff @(posedge dhit_clock) begin
    if (!core_reset_n) begin
      dhit_address <= '0;
    end else if (dhit_event) begin
      dhit_address <= dhit_ea;
    end else begin
      dhit_address <= '0;
    end
  end

  always_comb begin
    case (hold_index)
      INDEX_CONFIG: core_read_value = {29'd0, inject, check_enable};
      INDEX_PARITY_LOG: core_read_value = {parity_valid, 6'd0, parity_log_array, 3'd0, parity_log_bank,
                                           5'd0, parity_log_row, 3'd0, parity_log_index};
      INDEX_PARITY_COUNT: core_read_value = {16'd0, parity_count};
      INDEX_DHIT_EA: core_read_value = dhit_address;
      INDEX_DHIT_COUNT: core_read_value = {16'd0, dhit_count};
      default: core_read_value = '0;
    endcase
  end

  clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_access),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  // held from the access until the next one, while the apb side takes it
  always_ff @(posedge read_clock) begin
    core_read_data <= core_read_value;
  end

endmodule
