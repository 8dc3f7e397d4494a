`define WAIT_FOR(condition, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition)) begin \
      @(posedge clk); \
      waited++; \
      if (waited > (limit)) begin \
        fail($sformatf("timed out after %0d cycles waiting for %s", waited, what)); \
        break; \
      end \
    end \
  end

module martos_tlb_tb;

  import tlb_reference_model::*;

  localparam int FETCH = 0;
  localparam int LOAD_STORE_0 = 1;
  localparam int LOAD_STORE_1 = 2;
  localparam int QUEUE_DEPTH = 8;
  localparam int WALK_CYCLES = 128;
  localparam int FETCH_UTLB_ENTRIES = 8;
  localparam int DATA_UTLB_ENTRIES = martos_tlb_config::DATA_UTLB_ENTRIES;
  localparam int DATA_UTLB_FEWEST = 12;
  localparam int DATA_UTLB_MOST = 24;
  localparam int REFILL_BOUND = 7;
  localparam int INVALIDATE_ALL_BOUND = 132;
  localparam int RESET_SYNC_EDGES = 2;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int REQUEST_TIMEOUT = 2000;
  localparam int COMMAND_TIMEOUT = 5000;
  localparam int SYNC_TIMEOUT = 5000;
  localparam int APB_TIMEOUT = 200;
  localparam int ERROR_LIMIT = 20;

  localparam int SYNC_IDLE = 0;
  localparam int SYNC_WAITING = 1;
  localparam int SYNC_ACKED = 2;
  localparam int SYNC_FALLING = 3;

  localparam logic [11:0] APB_ID = 12'h000;
  localparam logic [11:0] APB_CONFIG = 12'h004;
  localparam logic [11:0] APB_PARITY_LOG = 12'h010;
  localparam logic [11:0] APB_PARITY_COUNT = 12'h014;
  localparam logic [11:0] APB_DHIT_EA = 12'h018;
  localparam logic [11:0] APB_DHIT_COUNT = 12'h01C;
  localparam logic [11:0] APB_SENSOR_CTRL = 12'h020;
  localparam logic [11:0] APB_SENSOR_CODES = 12'h024;
  localparam logic [11:0] APB_ALARM_LIMITS = 12'h028;
  localparam logic [11:0] APB_ALARM_STATUS = 12'h02C;

  localparam logic [23:0] BOOT_RPN = 24'h0FFFFF;
  localparam logic [14:0] BOOT_ATTR = {4'b0000, 5'b01010, 6'b010101};

  // ports of the block

  logic        clk;
  logic        rst_n = 1'b0;
  logic        pclk;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic [2:0]  req_valid;
  logic [2:0]  req_ready;
  logic [31:0] req_ea [3];
  logic [2:0]  req_as;
  logic [2:0]  rsp_valid;
  logic [2:0]  rsp_miss;
  logic [23:0] rsp_rpn [3];
  logic [14:0] rsp_attr [3];

  logic        exc_imiss;
  logic [1:0]  exc_dmiss;
  logic        exc_parity;

  logic        cmd_valid;
  logic        cmd_ready;
  logic [2:0]  cmd_op;
  logic [31:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_rsp_valid;
  logic [31:0] cmd_rsp_data;
  logic        cmd_rsp_hit;
  logic        cmd_rsp_error;

  logic        fab_valid;
  logic        fab_ready;
  logic [1:0]  fab_type;
  logic [31:0] fab_addr;
  logic        fab_as;
  logic [7:0]  fab_tid;
  logic        fab_sync;
  logic        fab_sync_ack;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        sensor_alarm;

  // resets and test_mode reach the block through a module-level process. verilator 5.046 does not
  // re-evaluate the reset bypass when the class tasks write these signals directly
  logic        dut_rst_n = 1'b0;
  logic        dut_presetn = 1'b0;
  logic        dut_test_mode = 1'b0;

  initial forever begin
    @(rst_n or test_mode or presetn);
    #0;
    dut_rst_n = rst_n;
    dut_presetn = presetn;
    dut_test_mode = test_mode;
  end

  martos_tlb dut (
    .clk            (clk),
    .rst_n          (dut_rst_n),
    .pclk           (pclk),
    .presetn        (dut_presetn),
    .scan_en        (scan_en),
    .test_mode      (dut_test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .if_req_valid   (req_valid[FETCH]),
    .if_req_ready   (req_ready[FETCH]),
    .if_req_ea      (req_ea[FETCH]),
    .if_req_as      (req_as[FETCH]),
    .if_rsp_valid   (rsp_valid[FETCH]),
    .if_rsp_miss    (rsp_miss[FETCH]),
    .if_rsp_rpn     (rsp_rpn[FETCH]),
    .if_rsp_attr    (rsp_attr[FETCH]),
    .ls0_req_valid  (req_valid[LOAD_STORE_0]),
    .ls0_req_ready  (req_ready[LOAD_STORE_0]),
    .ls0_req_ea     (req_ea[LOAD_STORE_0]),
    .ls0_req_as     (req_as[LOAD_STORE_0]),
    .ls0_rsp_valid  (rsp_valid[LOAD_STORE_0]),
    .ls0_rsp_miss   (rsp_miss[LOAD_STORE_0]),
    .ls0_rsp_rpn    (rsp_rpn[LOAD_STORE_0]),
    .ls0_rsp_attr   (rsp_attr[LOAD_STORE_0]),
    .ls1_req_valid  (req_valid[LOAD_STORE_1]),
    .ls1_req_ready  (req_ready[LOAD_STORE_1]),
    .ls1_req_ea     (req_ea[LOAD_STORE_1]),
    .ls1_req_as     (req_as[LOAD_STORE_1]),
    .ls1_rsp_valid  (rsp_valid[LOAD_STORE_1]),
    .ls1_rsp_miss   (rsp_miss[LOAD_STORE_1]),
    .ls1_rsp_rpn    (rsp_rpn[LOAD_STORE_1]),
    .ls1_rsp_attr   (rsp_attr[LOAD_STORE_1]),
    .exc_imiss      (exc_imiss),
    .exc_dmiss      (exc_dmiss),
    .exc_parity     (exc_parity),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_data   (cmd_rsp_data),
    .cmd_rsp_hit    (cmd_rsp_hit),
    .cmd_rsp_error  (cmd_rsp_error),
    .fab_valid      (fab_valid),
    .fab_ready      (fab_ready),
    .fab_type       (fab_type),
    .fab_addr       (fab_addr),
    .fab_as         (fab_as),
    .fab_tid        (fab_tid),
    .fab_sync       (fab_sync),
    .fab_sync_ack   (fab_sync_ack),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .sensor_alarm   (sensor_alarm)
  );

  // one state of the arrays and registers, from the change that made it

  class version_record;
    tlb_model model;
    bit invalidation;
    int accept_cycle;
    int done_cycle;
    bit accept_committed;
    bit response_committed;

    function new(tlb_model state, bit is_invalidation, int cycle_number);
      model = state;
      invalidation = is_invalidation;
      accept_cycle = cycle_number;
      done_cycle = -1;
      accept_committed = 1'b0;
      response_committed = 1'b0;
    endfunction
  endclass

  typedef struct packed {
    logic [31:0] ea;
    logic        as;
    int          accept_cycle;
    int          accept_floor;
    bit          reported;
  } request_t;

  typedef struct packed {
    logic [31:0] ea;
    logic        as;
  } stimulus_t;

  typedef struct packed {
    logic        miss;
    logic [23:0] rpn;
    logic [14:0] attr;
    int          latency;
    int          load_edge;
  } response_t;

  typedef struct packed {
    logic [2:0]  op;
    logic [31:0] address;
    logic [31:0] data;
    int          serial;
  } command_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] address;
    logic        as;
    logic [7:0]  tid;
    bit          sync_with;
    bit          sync_after;
  } fabric_t;

  // queues sit in a class and are reached through a local handle, because Verilator 5.046 corrupts
  // push_back and pop_front on a queue indexed by a loop variable
  class port_state;
    stimulus_t stimulus[$];
    request_t outstanding[$];
    bit presenting;
    int gap_percent;
    response_t last_response;
    response_t history[$];
    bit keep_history;
    int last_accept_cycle;
    int response_count;
    int hit_count;

    function new();
      presenting = 1'b0;
      gap_percent = 0;
      last_response = '0;
      keep_history = 1'b0;
      last_accept_cycle = -1;
      response_count = 0;
      hit_count = 0;
    endfunction
  endclass

  string test_name;
  int seed;
  bit trace;
  real clk_period_ns;

  int cycle;
  int errors;
  bit monitor_enable;
  bit apb_monitor_enable;
  bit overlap_mode;

  version_record versions[$];
  int version_base;
  int accept_floor;
  int response_floor;

  port_state ports[3];

  int window_start;
  int window_end;
  int window_hits;
  int window_responses;

  command_t command_stimulus[$];
  bit command_presenting;
  int commands_issued;
  int commands_completed;
  bit command_pending;
  command_t command_active;
  command_result_t command_expected;
  int command_version;
  int command_accept_cycle;
  int command_response_cycle;
  int command_stall_cycles;
  command_result_t command_results[int];

  fabric_t fabric_stimulus[$];
  bit fabric_presenting;
  int fabric_accepted;
  int last_fabric_accept_cycle;

  bit sync_request;
  int sync_state;
  int sync_edge;
  int sync_ack_cycle;
  int syncs_acknowledged;
  bit sync_across_reset;

  int parity_exceptions;

  int reset_edges;
  int release_edge;
  bit waiting_ready[5];
  int ready_rise[5];
  int startup_ready_rise;

  // uncontended micro-TLB miss to response, measured once at start-up
  int second_level_latency;

  logic [31:0] sensor_trim;
  logic [31:0] alarm_limits;
  logic [31:0] alarm_status;
  logic [31:0] sensor_codes;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns, cycle %0d: ERROR %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // versions of the architectural state

  function automatic int latest_version();
    return version_base + versions.size() - 1;
  endfunction

  function automatic tlb_model current();
    return versions[versions.size() - 1].model;
  endfunction

  function automatic int add_version(tlb_model state, bit invalidation);
    version_record record;
    record = new(state, invalidation, cycle);
    versions.push_back(record);
    return latest_version();
  endfunction

  function automatic void update_floors();
    while (accept_floor < latest_version() && versions[accept_floor + 1 - version_base].accept_committed) begin
      accept_floor++;
    end
    while (response_floor < latest_version() && versions[response_floor + 1 - version_base].response_committed) begin
      response_floor++;
    end
  endfunction

  function automatic void reset_versions();
    tlb_model fresh;
    fresh = new();
    version_base = latest_version() + 1;
    versions.delete();
    void'(add_version(fresh, 1'b0));
    versions[0].accept_committed = 1'b1;
    versions[0].response_committed = 1'b1;
    accept_floor = version_base;
    response_floor = version_base;
  endfunction

  // a change made outside the translation path, with nothing in flight
  function automatic void commit_now(tlb_model state);
    void'(add_version(state, 1'b0));
    versions[versions.size() - 1].accept_committed = 1'b1;
    versions[versions.size() - 1].response_committed = 1'b1;
    update_floors();
  endfunction

  function automatic void prune_versions();
    int keep;
    keep = response_floor;
    for (int port = 0; port < 3; port++) begin
      port_state state;
      state = ports[port];
      foreach (state.outstanding[index]) begin
        if (state.outstanding[index].accept_floor < keep) keep = state.outstanding[index].accept_floor;
      end
    end
    while (version_base < keep && versions.size() > 1) begin
      void'(versions.pop_front());
      version_base++;
    end
  endfunction

  // a sync (fabric or instruction 6) first seen at sync_at
  function automatic void commit_sync(int sync_at, string source);
    int newest;
    newest = -1;
    for (int index = 1; index < versions.size(); index++) begin
      if (versions[index].invalidation && versions[index].accept_cycle < sync_at && !versions[index].response_committed) begin
        versions[index].accept_committed = 1'b1;
        versions[index].response_committed = 1'b1;
        if (versions[index].accept_cycle > newest) newest = versions[index].accept_cycle;
      end
    end
    if (newest >= 0) begin
      for (int index = 1; index < versions.size(); index++) begin
        if (!versions[index].invalidation && versions[index].done_cycle >= 0 && versions[index].done_cycle < newest) begin
          versions[index].response_committed = 1'b1;
        end
      end
      for (int port = 0; port < 3; port++) begin
        port_state state;
        state = ports[port];
        foreach (state.outstanding[index]) begin
          if (state.outstanding[index].accept_cycle <= newest) begin
            fail($sformatf("%s completed while %s still holds EA %08h accepted at cycle %0d, before the invalidation at cycle %0d",
                           source, port_name(port), state.outstanding[index].ea, state.outstanding[index].accept_cycle, newest));
          end
        end
      end
    end
    update_floors();
  endfunction

  // response checks

  function automatic string port_name(int port);
    case (port)
      FETCH: return "if";
      LOAD_STORE_0: return "ls0";
      default: return "ls1";
    endcase
  endfunction

  function automatic void check_translation(int port, request_t request, output bit parity_may, output bit parity_must);
    int low;
    bit matched;
    bit miss_without_parity;
    translation_t expected;
    translation_t found[$];
    logic miss;
    logic [23:0] rpn;
    logic [14:0] attr;

    miss = rsp_miss[port];
    rpn = rsp_rpn[port];
    attr = rsp_attr[port];
    low = request.accept_floor > response_floor ? request.accept_floor : response_floor;
    matched = 1'b0;
    parity_may = 1'b0;
    miss_without_parity = 1'b0;

    for (int version = low; version <= latest_version(); version++) begin
      expected = versions[version - version_base].model.translate(request.ea, request.as);
      if (miss && !expected.hit) begin
        matched = 1'b1;
        if (expected.parity_error) parity_may = 1'b1;
        else miss_without_parity = 1'b1;
      end
      if (!miss && expected.hit && expected.rpn == rpn && expected.attr == attr) matched = 1'b1;
      if (!miss && overlap_mode) begin
        versions[version - version_base].model.candidates(request.ea, request.as, found);
        foreach (found[index]) begin
          if (found[index].rpn == rpn && found[index].attr == attr) matched = 1'b1;
        end
      end
    end
    parity_must = miss && matched && !miss_without_parity;

    if (miss && (rpn != 24'h0 || attr != 15'h0)) begin
      fail($sformatf("%s miss for EA %08h carries RPN %06h attributes %04h, not zero", port_name(port), request.ea, rpn, attr));
    end
    if (!matched) begin
      expected = current().translate(request.ea, request.as);
      fail($sformatf("%s EA %08h AS %0d accepted at cycle %0d: got %s RPN %06h attr %04h, expected %s RPN %06h attr %04h (versions %0d to %0d)",
                     port_name(port), request.ea, request.as, request.accept_cycle,
                     miss ? "miss" : "hit", rpn, attr, expected.hit ? "hit" : "miss", expected.rpn, expected.attr,
                     low, latest_version()));
    end
  endfunction

  function automatic void monitor_responses(output bit parity_may, output bit parity_must);
    request_t request;
    bit may;
    bit must;
    int latency;
    parity_may = 1'b0;
    parity_must = 1'b0;
    for (int port = 0; port < 3; port++) begin
      port_state state;
      state = ports[port];
      if (rsp_valid[port]) begin
        if (state.outstanding.size() == 0) begin
          fail($sformatf("%s response with no request outstanding", port_name(port)));
        end else begin
          request = state.outstanding.pop_front();
          check_translation(port, request, may, must);
          parity_may |= may;
          parity_must |= must;
          latency = cycle - 1 - request.accept_cycle;
          if (trace) $display("cycle %0d: %s EA %08h accepted at %0d answered %s RPN %06h", cycle, port_name(port), request.ea,
                              request.accept_cycle, rsp_miss[port] ? "miss" : "hit", rsp_rpn[port]);
          state.last_response = '{miss: rsp_miss[port], rpn: rsp_rpn[port], attr: rsp_attr[port], latency: latency,
                                  load_edge: cycle - 1};
          if (state.keep_history) state.history.push_back(state.last_response);
          state.response_count++;
          if (!rsp_miss[port]) state.hit_count++;
          if (cycle >= window_start && cycle < window_end) begin
            window_responses++;
            if (!rsp_miss[port]) window_hits++;
          end
        end
      end
    end
    check(exc_imiss == (rsp_valid[FETCH] && rsp_miss[FETCH]), "exc_imiss does not follow the fetch miss responses");
    check(exc_dmiss[0] == (rsp_valid[LOAD_STORE_0] && rsp_miss[LOAD_STORE_0]), "exc_dmiss[0] does not follow the ls0 miss responses");
    check(exc_dmiss[1] == (rsp_valid[LOAD_STORE_1] && rsp_miss[LOAD_STORE_1]), "exc_dmiss[1] does not follow the ls1 miss responses");
  endfunction

  function automatic void monitor_command_response(inout bit parity_may, inout bit parity_must);
    command_result_t observed;
    int number;
    logic [31:0] known;
    if (!cmd_rsp_valid) return;
    if (!command_pending) begin
      fail("instruction response with no instruction outstanding");
      return;
    end
    observed = '0;
    observed.error = cmd_rsp_error;
    observed.hit = cmd_rsp_hit;
    observed.data = cmd_rsp_data;
    number = int'(command_active.address[3:0]);

    check(cmd_rsp_error == command_expected.error,
          $sformatf("instruction %0d (address %08h data %08h): error %0d, expected %0d",
                    command_active.op, command_active.address, command_active.data, cmd_rsp_error, command_expected.error));
    check(cmd_rsp_hit == command_expected.hit,
          $sformatf("instruction %0d (address %08h): hit %0d, expected %0d", command_active.op, command_active.address,
                    cmd_rsp_hit, command_expected.hit));
    if (command_active.op == OP_READ_REGISTER && !command_expected.error) begin
      known = current().mas_known[number];
      check((cmd_rsp_data & known) == (command_expected.data & known),
            $sformatf("read of assist register %0d gave %08h, expected %08h", number, cmd_rsp_data, command_expected.data));
      if (known != 32'hFFFF_FFFF) current().adopt_register(number, cmd_rsp_data);
    end else if (command_active.op != OP_READ_REGISTER) begin
      check(cmd_rsp_data == 32'h0, $sformatf("instruction %0d returned data %08h, expected zero", command_active.op, cmd_rsp_data));
    end
    if (command_active.op == OP_SEARCH && !command_expected.hit) begin
      parity_may |= command_expected.parity_error;
      parity_must |= command_expected.parity_error;
    end

    if (command_version >= 0 && command_version >= version_base) begin
      versions[command_version - version_base].done_cycle = cycle;
      versions[command_version - version_base].accept_committed = 1'b1;
      update_floors();
    end
    if (trace) $display("cycle %0d: instruction %0d done, error %0d hit %0d data %08h", cycle, command_active.op,
                        cmd_rsp_error, cmd_rsp_hit, cmd_rsp_data);
    command_results[command_active.serial] = observed;
    commands_completed++;
    command_pending = 1'b0;
    command_response_cycle = cycle;
  endfunction

  function automatic void monitor_command_accept();
    tlb_model trial;
    command_result_t result;
    if (!(cmd_valid && cmd_ready)) return;
    if (!rst_n) begin
      fail("instruction accepted while rst_n is low");
      return;
    end
    if (command_pending) begin
      fail("instruction accepted while another is outstanding");
      return;
    end
    command_active = command_stimulus[0];
    check(command_active.op == cmd_op && command_active.address == cmd_addr && command_active.data == cmd_data,
          "instruction port does not carry the instruction presented");
    trial = current().copy();
    result = trial.execute(cmd_op, cmd_addr, cmd_data);
    if (cmd_op == OP_WRITE_ENTRY && !result.error && !current().mas_known_for_write()) begin
      fail("testbench wrote an entry from assist registers it has not read back");
    end
    if (result.changes_translation) begin
      command_version = add_version(trial, result.invalidation);
    end else begin
      versions[versions.size() - 1].model = trial;
      command_version = -1;
    end
    command_expected = result;
    command_pending = 1'b1;
    command_accept_cycle = cycle;
    if (trace) $display("cycle %0d: instruction %0d address %08h data %08h accepted", cycle, cmd_op, cmd_addr, cmd_data);
  endfunction

  function automatic void monitor_fabric_accept();
    tlb_model trial;
    if (!(fab_valid && fab_ready)) return;
    if (!rst_n) begin
      fail("fabric invalidation accepted while rst_n is low");
      return;
    end
    fabric_accepted++;
    last_fabric_accept_cycle = cycle;
    if (trace) $display("cycle %0d: fabric invalidation type %0d address %08h space %0d ID %02h accepted", cycle, fab_type,
                        fab_addr, fab_as, fab_tid);
    if (fab_type == 2'd3) return;
    trial = current().copy();
    trial.invalidate(fab_type, fab_addr, fab_as, fab_tid);
    void'(add_version(trial, 1'b1));
  endfunction

  function automatic void monitor_port_accepts();
    request_t request;
    int held;
    for (int port = 0; port < 3; port++) begin
      port_state state;
      state = ports[port];
      if (req_valid[port] && req_ready[port]) begin
        if (!rst_n) begin
          fail($sformatf("%s request accepted while rst_n is low", port_name(port)));
          continue;
        end
        held = state.outstanding.size();
        if (held >= QUEUE_DEPTH) begin
          fail($sformatf("%s accepted a request with %0d already held", port_name(port), held));
        end
        request = '0;
        request.ea = req_ea[port];
        request.as = req_as[port];
        request.accept_cycle = cycle;
        request.accept_floor = accept_floor;
        state.outstanding.push_back(request);
        state.last_accept_cycle = cycle;
      end
    end
  endfunction

  // held counts are taken before this edge's responses are removed
  function automatic void monitor_readies(int held_before[3]);
    logic [4:0] ready;
    ready = {fab_ready, cmd_ready, req_ready};
    if (!rst_n) begin
      check(ready == 5'b0, $sformatf("ready outputs %05b while rst_n is low", ready));
      return;
    end
    for (int index = 0; index < 5; index++) begin
      if (waiting_ready[index] && ready[index]) begin
        check(cycle - release_edge >= WALK_CYCLES,
              $sformatf("ready %0d rose %0d cycles after rst_n was released, before the reset walk could end", index, cycle - release_edge));
        waiting_ready[index] = 1'b0;
        ready_rise[index] = cycle - release_edge;
      end
    end
    for (int port = 0; port < 3; port++) begin
      if (!waiting_ready[port] && held_before[port] < QUEUE_DEPTH && !req_ready[port]) begin
        fail($sformatf("%s_req_ready low with %0d requests held", port_name(port), held_before[port]));
      end
    end
    if (!waiting_ready[3]) begin
      if (command_pending || command_response_cycle == cycle) begin
        check(!cmd_ready, "cmd_ready high while an instruction is outstanding");
      end else if (command_response_cycle == cycle - 1) begin
        check(cmd_ready, "cmd_ready did not rise in the cycle after cmd_rsp_valid");
      end
    end
    if (cmd_valid && !cmd_ready) command_stall_cycles++;
  endfunction

  function automatic void monitor_sync();
    case (sync_state)
      SYNC_IDLE: begin
        check(!fab_sync_ack, "fab_sync_ack high with no sync requested");
        if (fab_sync) begin
          sync_state = SYNC_WAITING;
          sync_edge = cycle;
          if (!rst_n || waiting_ready[4]) sync_across_reset = 1'b1;
        end
      end
      SYNC_WAITING: begin
        check(fab_sync, "testbench dropped fab_sync before its acknowledge");
        if (fab_sync_ack) begin
          if (!rst_n) begin
            fail("fab_sync_ack high while rst_n is low");
          end else if (reset_edges == 0 && sync_across_reset && cycle - release_edge < WALK_CYCLES) begin
            fail($sformatf("fab_sync_ack %0d cycles after rst_n was released, before the reset walk could end", cycle - release_edge));
          end
          sync_ack_cycle = cycle - 1;
          if (trace) $display("cycle %0d: fab_sync_ack, fab_sync first seen at %0d", cycle, sync_edge);
          syncs_acknowledged++;
          sync_across_reset = 1'b0;
          commit_sync(sync_edge, "fabric sync");
          sync_state = SYNC_ACKED;
        end else if (cycle - sync_edge > SYNC_TIMEOUT) begin
          fail("fab_sync was never acknowledged");
          sync_state = SYNC_ACKED;
        end
      end
      SYNC_ACKED: begin
        if (fab_sync) begin
          check(fab_sync_ack, "fab_sync_ack fell while fab_sync was still high");
        end else begin
          sync_state = SYNC_FALLING;
        end
      end
      default: begin
        check(!fab_sync, "testbench raised fab_sync again before the acknowledge fell");
        sync_state = SYNC_IDLE;
      end
    endcase
  endfunction

  function automatic void flush_core();
    for (int port = 0; port < 3; port++) begin
      port_state state;
      state = ports[port];
      state.outstanding.delete();
    end
    if (command_pending) begin
      command_results[command_active.serial] = '0;
      commands_completed++;
      command_pending = 1'b0;
    end
    reset_versions();
    for (int index = 0; index < 5; index++) begin
      waiting_ready[index] = 1'b1;
    end
    if (sync_state == SYNC_WAITING) sync_across_reset = 1'b1;
  endfunction

  function automatic void monitor_watchdogs();
    for (int port = 0; port < 3; port++) begin
      port_state state;
      state = ports[port];
      foreach (state.outstanding[index]) begin
        if (!state.outstanding[index].reported && cycle - state.outstanding[index].accept_cycle > REQUEST_TIMEOUT) begin
          fail($sformatf("%s request for EA %08h accepted at cycle %0d was never answered",
                         port_name(port), state.outstanding[index].ea, state.outstanding[index].accept_cycle));
          state.outstanding[index].reported = 1'b1;
        end
      end
    end
    if (command_pending && cycle - command_accept_cycle == COMMAND_TIMEOUT) begin
      fail($sformatf("instruction %0d accepted at cycle %0d was never completed", command_active.op, command_accept_cycle));
    end
  endfunction

  // monitor and drivers, both at the clock edge

  bit scan_en_sampled;

  always @(posedge clk) begin
    bit parity_may;
    bit parity_must;
    bit port_accepted[3];
    bit command_accepted;
    bit fabric_accepted_now;
    int held_before[3];
    bit outputs_shifted;

    cycle++;
    outputs_shifted = scan_en || scan_en_sampled;
    scan_en_sampled = scan_en;
    for (int port = 0; port < 3; port++) begin
      port_accepted[port] = req_valid[port] && req_ready[port];
      held_before[port] = ports[port].outstanding.size();
    end
    command_accepted = cmd_valid && cmd_ready;
    fabric_accepted_now = fab_valid && fab_ready;

    if (monitor_enable) begin
      if (!rst_n) begin
        reset_edges++;
      end else if (reset_edges > 0) begin
        reset_edges = 0;
        release_edge = cycle;
      end

      if (!dut_test_mode) check(scan_out == 8'h00, $sformatf("scan_out %02h while test_mode is low", scan_out));

      // outputs carry shifted data while scan_en is high, and the synchronous reset reloads the flops
      // only at the first edge after it falls, so sync, responses and exceptions are not judged until then
      if (!outputs_shifted) begin
        // a response presented in the first cycle of fab_sync_ack, or beside the response of instruction 6,
        // counts as after the sync, so the sync is committed before the responses are checked
        monitor_sync();
        if (cmd_rsp_valid && command_pending && command_active.op == OP_SYNC) commit_sync(command_accept_cycle, "instruction sync");

        monitor_responses(parity_may, parity_must);
        monitor_command_response(parity_may, parity_must);
        if (exc_parity) parity_exceptions++;
        if (exc_parity && !parity_may) fail("exc_parity with no miss response that found a parity error");
        if (!exc_parity && parity_must) fail("a miss response that found a parity error came without exc_parity");
      end
      if (reset_edges == 1) flush_core();

      monitor_readies(held_before);
      monitor_fabric_accept();
      monitor_command_accept();
      monitor_port_accepts();
      monitor_watchdogs();
      prune_versions();
    end

    // translation ports
    for (int port = 0; port < 3; port++) begin
      port_state state;
      state = ports[port];
      if (port_accepted[port] && state.presenting) begin
        void'(state.stimulus.pop_front());
        state.presenting = 1'b0;
      end
      if (!state.presenting && state.stimulus.size() > 0 && $urandom_range(99) >= state.gap_percent) begin
        state.presenting = 1'b1;
      end
      req_valid[port] <= state.presenting;
      if (state.presenting) begin
        req_ea[port] <= state.stimulus[0].ea;
        req_as[port] <= state.stimulus[0].as;
      end
    end

    // instruction port
    if (command_accepted && command_presenting) begin
      void'(command_stimulus.pop_front());
      command_presenting = 1'b0;
    end
    if (!command_presenting && command_stimulus.size() > 0) command_presenting = 1'b1;
    cmd_valid <= command_presenting;
    if (command_presenting) begin
      cmd_op <= command_stimulus[0].op;
      cmd_addr <= command_stimulus[0].address;
      cmd_data <= command_stimulus[0].data;
    end

    // fabric port
    if (fabric_accepted_now && fabric_presenting) begin
      if (fabric_stimulus[0].sync_after) sync_request = 1'b1;
      void'(fabric_stimulus.pop_front());
      fabric_presenting = 1'b0;
    end
    if (!fabric_presenting && fabric_stimulus.size() > 0) begin
      fabric_presenting = 1'b1;
      if (fabric_stimulus[0].sync_with) sync_request = 1'b1;
    end
    fab_valid <= fabric_presenting;
    if (fabric_presenting) begin
      fab_type <= fabric_stimulus[0].kind;
      fab_addr <= fabric_stimulus[0].address;
      fab_as <= fabric_stimulus[0].as;
      fab_tid <= fabric_stimulus[0].tid;
    end
    fab_sync <= sync_request;
  end

  // inputs before the first clock edge
  initial begin
    req_valid = '0;
    req_as = '0;
    for (int port = 0; port < 3; port++) begin
      req_ea[port] = '0;
    end
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_addr = '0;
    cmd_data = '0;
    fab_valid = 1'b0;
    fab_type = '0;
    fab_addr = '0;
    fab_as = 1'b0;
    fab_tid = '0;
    fab_sync = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // apb side checks

  int presetn_edges;

  always @(posedge pclk) begin
    if (presetn) begin
      presetn_edges = 0;
    end else begin
      presetn_edges++;
    end
    if (apb_monitor_enable && !presetn) begin
      check(!apb_pready, "apb_pready high while presetn is low");
      if (presetn_edges > 1) check(!sensor_alarm, "sensor_alarm high while presetn is low");
    end
  end

  // clocks

  initial begin
    clk_period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // last clk edge, to place an APB access against clk
  realtime clk_rise_time;
  realtime clk_rise_period;

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // apb master, driven at the pclk edge like the other ports

  int pclk_edges;
  int presetn_high_edge;
  bit presetn_sampled;
  int apb_setup_edge;
  bit apb_start;
  bit apb_write_request;
  logic [11:0] apb_address_request;
  logic [31:0] apb_data_request;
  int apb_phase;
  int apb_completed;
  int apb_wait_states;
  logic [31:0] apb_read_data;
  logic apb_error;
  bit apb_follow;
  bit apb_follow_write;
  logic [11:0] apb_follow_address;
  logic [31:0] apb_follow_data;
  int apb_follow_edge;

  always @(posedge pclk) begin
    pclk_edges++;
    if (presetn && !presetn_sampled) presetn_high_edge = pclk_edges;
    presetn_sampled = presetn;
    case (apb_phase)
      0: begin
        if (apb_start) begin
          apb_setup_edge = pclk_edges + 1;
          apb_start = 1'b0;
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_write_request;
          apb_paddr <= apb_address_request;
          apb_pwdata <= apb_data_request;
          apb_phase = 1;
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_wait_states = 0;
        apb_phase = 2;
      end
      default: begin
        if (!presetn) begin
          apb_wait_states = -1;
        end else if (apb_pready) begin
          apb_read_data = apb_prdata;
          apb_error = apb_pslverr;
        end else if (apb_wait_states >= APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h never completed", apb_address_request));
          apb_wait_states = -2;
        end else begin
          apb_wait_states++;
        end
        if (presetn && apb_pready && apb_follow) begin
          // back to back: the next setup phase starts in the cycle after this access phase
          apb_follow = 1'b0;
          apb_follow_edge = pclk_edges;
          apb_setup_edge = pclk_edges + 1;
          apb_address_request = apb_follow_address;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_follow_write;
          apb_paddr <= apb_follow_address;
          apb_pwdata <= apb_follow_data;
          apb_phase = 1;
          apb_completed++;
        end else if (!presetn || apb_pready || apb_wait_states == -2) begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_phase = 0;
          apb_completed++;
        end
      end
    endcase
  end

  // test sequences sit in a class so that Verilator compiles each task once instead of inlining it
  // at every call
  class test_sequences;

    function new();
      random_running = 1'b0;
    endfunction


    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // return just after the monitor has counted the given edge, so that stimulus queued now is
    // presented after the next edge and accepted at the edge after that
    task automatic wait_edge(int target);
      #(clk_period_ns * 0.1);
      check(cycle <= target, $sformatf("testbench reached edge %0d after it was due at %0d", cycle, target));
      while (cycle < target) begin
        @(posedge clk);
        #(clk_period_ns * 0.1);
      end
    endtask

    function automatic void expect_edge(int actual, int wanted, string what);
      check(actual == wanted, $sformatf("testbench placed %s at edge %0d, not %0d", what, actual, wanted));
    endfunction

    function automatic bit port_idle(int port);
      port_state state;
      state = ports[port];
      return state.stimulus.size() == 0 && !state.presenting && state.outstanding.size() == 0;
    endfunction

    function automatic bit ports_idle();
      return port_idle(FETCH) && port_idle(LOAD_STORE_0) && port_idle(LOAD_STORE_1);
    endfunction

    task automatic send(int port, logic [31:0] ea, logic as);
      port_state state;
      state = ports[port];
      state.stimulus.push_back('{ea: ea, as: as});
    endtask

    task automatic probe(int port, logic [31:0] ea, logic as);
      send(port, ea, as);
      `WAIT_FOR(port_idle(port), REQUEST_TIMEOUT, $sformatf("the %s answer for %08h", port_name(port), ea))
    endtask

    task automatic wait_ports();
      `WAIT_FOR(ports_idle(), 20000, "the translation ports to drain")
    endtask

    task automatic expect_hit(int port, logic [31:0] ea, logic as, logic [23:0] rpn, logic [14:0] attr);
      probe(port, ea, as);
      check(!ports[port].last_response.miss && ports[port].last_response.rpn == rpn && ports[port].last_response.attr == attr,
            $sformatf("%s EA %08h: expected RPN %06h attr %04h, got %s RPN %06h attr %04h", port_name(port), ea, rpn, attr,
                      ports[port].last_response.miss ? "miss" : "hit", ports[port].last_response.rpn, ports[port].last_response.attr));
    endtask

    // a miss answered from the second level, not from a stale micro-TLB entry
    task automatic expect_array_miss(int port, logic [31:0] ea, logic as);
      probe(port, ea, as);
      check(ports[port].last_response.miss && ports[port].last_response.latency == second_level_latency,
            $sformatf("%s EA %08h: expected a second-level miss at latency %0d, got %s RPN %06h at latency %0d", port_name(port),
                      ea, second_level_latency, ports[port].last_response.miss ? "miss" : "hit", ports[port].last_response.rpn,
                      ports[port].last_response.latency));
    endtask

    task automatic expect_miss(int port, logic [31:0] ea, logic as);
      probe(port, ea, as);
      check(ports[port].last_response.miss, $sformatf("%s EA %08h AS %0d: expected a miss, got RPN %06h",
                                                port_name(port), ea, as, ports[port].last_response.rpn));
    endtask

    function automatic int push_command(logic [2:0] op, logic [31:0] address, logic [31:0] data);
      command_t command;
      command.op = op;
      command.address = address;
      command.data = data;
      command.serial = commands_issued;
      commands_issued++;
      command_stimulus.push_back(command);
      return command.serial;
    endfunction

    task automatic wait_commands();
      `WAIT_FOR(commands_completed == commands_issued, COMMAND_TIMEOUT, "the instructions to complete")
    endtask

    task automatic command(logic [2:0] op, logic [31:0] address, logic [31:0] data, output command_result_t observed);
      int serial;
      serial = push_command(op, address, data);
      `WAIT_FOR(commands_completed > serial, COMMAND_TIMEOUT, $sformatf("instruction %0d to complete", op))
      observed = command_results.exists(serial) ? command_results[serial] : '0;
    endtask

    task automatic run(logic [2:0] op, logic [31:0] address, logic [31:0] data);
      command_result_t observed;
      command(op, address, data, observed);
    endtask

    task automatic write_register(int number, logic [31:0] value);
      run(OP_WRITE_REGISTER, 32'(number), value);
    endtask

    task automatic read_register(int number, output logic [31:0] value);
      command_result_t observed;
      command(OP_READ_REGISTER, 32'(number), 32'h0, observed);
      value = observed.data;
    endtask

    function automatic logic [31:0] mas0_value(logic tlbsel, int select);
      logic [31:0] value;
      value = '0;
      value[28] = tlbsel;
      value[20:16] = 5'(select);
      value[2:0] = current().mas[MAS0][2:0];
      return value;
    endfunction

    task automatic push_entry_registers(logic tlbsel, int select, logic [31:0] ea, logic [3:0] tsize, logic as,
                                        logic [7:0] tid, logic [23:0] rpn, logic [14:0] attr, logic iprot, logic valid);
      logic [31:0] value;
      void'(push_command(OP_WRITE_REGISTER, MAS0, mas0_value(tlbsel, select)));
      value = '0;
      value[31] = valid;
      value[30] = iprot;
      value[23:16] = tid;
      value[12] = as;
      value[11:8] = tsize;
      void'(push_command(OP_WRITE_REGISTER, MAS1, value));
      void'(push_command(OP_WRITE_REGISTER, MAS2, {ea[31:12], 7'b0, attr[10:6]}));
      void'(push_command(OP_WRITE_REGISTER, MAS3, {rpn[19:0], 2'b0, attr[14:11], attr[5:0]}));
      void'(push_command(OP_WRITE_REGISTER, MAS7, {28'b0, rpn[23:20]}));
    endtask

    task automatic write_set_assoc(logic [31:0] ea, int way, logic as, logic [7:0] tid, logic [23:0] rpn, logic [14:0] attr,
                                   logic valid = 1'b1);
      push_entry_registers(1'b0, way, ea, 4'd1, as, tid, rpn, attr, 1'b0, valid);
      void'(push_command(OP_WRITE_ENTRY, 32'h0, 32'h0));
      wait_commands();
    endtask

    task automatic write_variable(int index, logic [31:0] ea, logic [3:0] tsize, logic as, logic [7:0] tid, logic [23:0] rpn,
                                  logic [14:0] attr, logic iprot = 1'b0, logic valid = 1'b1);
      push_entry_registers(1'b1, index, ea, tsize, as, tid, rpn, attr, iprot, valid);
      void'(push_command(OP_WRITE_ENTRY, 32'h0, 32'h0));
      wait_commands();
    endtask

    // the monitor compares each register read with the model
    task automatic read_entry(logic tlbsel, int select, logic [31:0] ea);
      void'(push_command(OP_WRITE_REGISTER, MAS0, mas0_value(tlbsel, select)));
      void'(push_command(OP_WRITE_REGISTER, MAS2, {ea[31:12], 12'b0}));
      void'(push_command(OP_READ_ENTRY, 32'h0, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS1, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS2, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS3, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS7, 32'h0));
      wait_commands();
    endtask

    task automatic read_mas();
      void'(push_command(OP_READ_REGISTER, MAS0, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS1, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS2, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS3, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS6, 32'h0));
      void'(push_command(OP_READ_REGISTER, MAS7, 32'h0));
      wait_commands();
    endtask

    task automatic search(logic [31:0] ea, logic as, logic [7:0] spid);
      void'(push_command(OP_WRITE_REGISTER, MAS6, {8'h0, spid, 15'h0, as}));
      void'(push_command(OP_SEARCH, ea, 32'h0));
      wait_commands();
    endtask

    // a PID write purges both micro-TLBs and leaves the translation unchanged
    task automatic purge_micro();
      write_register(PID0, {24'h0, current().pid[0]});
    endtask

    task automatic local_invalidate(logic [1:0] kind, logic [31:0] ea, logic as, logic [7:0] tid);
      run(OP_INVALIDATE, ea, {16'h0, tid, 3'b0, as, 2'b0, kind});
    endtask

    task automatic push_fabric(logic [1:0] kind, logic [31:0] ea, logic as, logic [7:0] tid, bit sync_with = 1'b0,
                               bit sync_after = 1'b0);
      fabric_stimulus.push_back('{kind: kind, address: ea, as: as, tid: tid, sync_with: sync_with, sync_after: sync_after});
    endtask

    task automatic wait_fabric();
      `WAIT_FOR(fabric_stimulus.size() == 0 && !fabric_presenting, 5000, "the fabric port to accept")
    endtask

    // four-phase handshake, with fab_sync held hold_cycles past the acknowledge
    task automatic fabric_sync(int hold_cycles = 0);
      sync_request = 1'b1;
      `WAIT_FOR(sync_state == SYNC_ACKED, SYNC_TIMEOUT + 10, "fab_sync_ack")
      wait_cycles(hold_cycles);
      sync_request = 1'b0;
      `WAIT_FOR(sync_state == SYNC_IDLE, 100, "fab_sync_ack to fall")
    endtask

    task automatic finish_sync();
      `WAIT_FOR(sync_state == SYNC_ACKED, SYNC_TIMEOUT + 10, "fab_sync_ack")
      sync_request = 1'b0;
      `WAIT_FOR(sync_state == SYNC_IDLE, 100, "fab_sync_ack to fall")
    endtask

    // invalidate-all with fab_sync first sampled at the accepting edge, from acceptance to the edge that loads the acknowledge
    task automatic measure_invalidate_all(output int cycles);
      push_fabric(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00, 1'b1, 1'b0);
      wait_fabric();
      `WAIT_FOR(sync_state == SYNC_ACKED, SYNC_TIMEOUT + 10, "fab_sync_ack")
      cycles = sync_ack_cycle - last_fabric_accept_cycle;
      check(sync_edge == last_fabric_accept_cycle, "fab_sync was not first sampled at the edge that accepted the invalidation");
      sync_request = 1'b0;
      `WAIT_FOR(sync_state == SYNC_IDLE, 100, "fab_sync_ack to fall")
      check(cycles >= WALK_CYCLES && cycles <= INVALIDATE_ALL_BOUND,
            $sformatf("invalidate-all acknowledged %0d cycles after acceptance, not %0d to %0d", cycles, WALK_CYCLES,
                      INVALIDATE_ALL_BOUND));
    endtask

    task automatic fabric_invalidate(logic [1:0] kind, logic [31:0] ea, logic as, logic [7:0] tid);
      push_fabric(kind, ea, as, tid);
      wait_fabric();
      fabric_sync();
    endtask

    task automatic apb_access(logic write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error, output int wait_states);
      int serial;
      serial = apb_completed;
      apb_write_request = write;
      apb_address_request = address;
      apb_data_request = wdata;
      apb_read_data = '0;
      apb_error = 1'b0;
      apb_start = 1'b1;
      while (apb_completed == serial) @(posedge pclk);
      rdata = apb_read_data;
      error = apb_error;
      wait_states = apb_wait_states;
      if (trace) $display("pclk edge %0d: APB %s %03h data %08h error %0d after %0d wait states, set up at edge %0d, presetn high at %0d",
                          pclk_edges, write ? "write" : "read", address, write ? wdata : rdata, error, wait_states, apb_setup_edge,
                          presetn_high_edge);
    endtask

    function automatic bit apb_side(logic [11:0] address);
      return address == APB_ID || (address >= APB_SENSOR_CTRL && address <= APB_ALARM_STATUS);
    endfunction

    // the apb side leaves reset at the second pclk edge after presetn is sampled high, and a transfer
    // set up before then takes one or two wait states. test_mode passes presetn straight through
    function automatic bit apb_wait_ok(int wait_states);
      if (test_mode) return wait_states == 0;
      if (apb_setup_edge < presetn_high_edge + 2) return wait_states == 1 || wait_states == 2;
      if (apb_setup_edge == presetn_high_edge + 2) return wait_states >= 0 && wait_states <= 2;
      return wait_states == 0;
    endfunction

    task automatic apb_read(logic [11:0] address, output logic [31:0] value, input logic expect_error = 1'b0);
      logic error;
      int wait_states;
      apb_access(1'b0, address, 32'h0, value, error, wait_states);
      check(error == expect_error, $sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
      if (apb_side(address)) check(apb_wait_ok(wait_states), $sformatf("APB read of %03h took %0d wait states", address, wait_states));
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] value, input logic expect_error = 1'b0);
      logic [31:0] unused;
      logic error;
      int wait_states;
      apb_access(1'b1, address, value, unused, error, wait_states);
      check(error == expect_error, $sformatf("APB write of %03h: pslverr %0d, expected %0d", address, error, expect_error));
      if (apb_side(address)) check(apb_wait_ok(wait_states), $sformatf("APB write of %03h took %0d wait states", address, wait_states));
    endtask

    task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      apb_read(address, value);
      check((value & mask) == (expected & mask), $sformatf("APB %03h reads %08h, expected %08h", address, value, expected));
    endtask

    bit config_purged;

    // config_purged records whether the write emptied both micro-TLBs
    task automatic write_config(logic [31:0] value);
      config_purged = current().config_write_purges(value);
      apb_write(APB_CONFIG, value);
      config_written(value);
    endtask

    // the model takes a CONFIG value once the write is done
    task automatic config_written(logic [31:0] value);
      tlb_model state;
      if (current().parity_check != value[0]) begin
        check(ports_idle(), "testbench changed the parity check with translations in flight");
        state = current().copy();
        state.parity_check = value[0];
        commit_now(state);
      end
      current().parity_inject = value[2:1];
    endtask

    task automatic expect_config();
      apb_expect(APB_CONFIG, current().config_value(), 32'h7);
    endtask

    task automatic expect_logs();
      apb_expect(APB_PARITY_LOG, current().parity_log, current().parity_log_mask());
      apb_expect(APB_PARITY_COUNT, {16'h0, current().parity_count}, 32'h0000_FFFF);
      apb_expect(APB_DHIT_EA, current().dhit_ea);
      apb_expect(APB_DHIT_COUNT, {16'h0, current().dhit_count}, 32'h0000_FFFF);
    endtask

    // record a lookup that the test knows reached the second level
    task automatic note_lookup(logic [31:0] ea, logic as);
      current().note_lookup(ea, current().translate(ea, as));
    endtask

    // resets

    task automatic assert_core_reset();
      @(posedge clk);
      #(clk_period_ns * 0.3);
      rst_n = 1'b0;
    endtask

    task automatic release_core_reset();
      @(posedge clk);
      #(clk_period_ns * 0.3);
      rst_n = 1'b1;
    endtask

    task automatic wait_core_ready();
      `WAIT_FOR(waiting_ready[0] == 1'b0 && waiting_ready[1] == 1'b0 && waiting_ready[2] == 1'b0
                && waiting_ready[3] == 1'b0 && waiting_ready[4] == 1'b0, 2000, "the ready outputs after reset")
    endtask

    task automatic start_up();
      rst_n = 1'b0;
      presetn = 1'b0;
      thermal_droop_sensor_stimulus::temp_code_next = 10'd300;
      thermal_droop_sensor_stimulus::droop_code_next = 10'd500;

      wait_cycles(10);
      monitor_enable = 1'b1;
      apb_monitor_enable = 1'b1;
      wait_cycles(20);
      #(clk_period_ns * 0.3);
      presetn = 1'b1;
      release_core_reset();
      wait_core_ready();

      check(DATA_UTLB_ENTRIES >= DATA_UTLB_FEWEST && DATA_UTLB_ENTRIES <= DATA_UTLB_MOST,
            $sformatf("the design states %0d data micro-TLB entries, outside %0d to %0d", DATA_UTLB_ENTRIES, DATA_UTLB_FEWEST,
                      DATA_UTLB_MOST));

      // the walk ends within the invalidate-all bound, and the release first passes the reset synchronizer
      startup_ready_rise = ready_rise[0];
      for (int index = 1; index < 5; index++) begin
        check(ready_rise[index] == startup_ready_rise, $sformatf("ready %0d rose at edge %0d after rst_n was released, ready 0 at %0d",
                                                                 index, ready_rise[index], startup_ready_rise));
      end
      check(startup_ready_rise >= WALK_CYCLES + RESET_SYNC_EDGES && startup_ready_rise <= INVALIDATE_ALL_BOUND + RESET_SYNC_EDGES,
            $sformatf("the ready outputs rose at edge %0d after rst_n was released, outside %0d to %0d", startup_ready_rise,
                      WALK_CYCLES + RESET_SYNC_EDGES, INVALIDATE_ALL_BOUND + RESET_SYNC_EDGES));

      measure_second_level();
    endtask

    // one miss of an empty page on each port at one edge. ls0 and ls1 take one bank each, and the fetch
    // miss waits one cycle behind the ls0 miss in bank 0, because data misses go first
    task automatic measure_second_level();
      response_t answer[3];
      send(FETCH, 32'h0000_4000, 1'b0);
      send(LOAD_STORE_0, 32'h0000_2000, 1'b0);
      send(LOAD_STORE_1, 32'h0000_3000, 1'b0);
      wait_ports();
      for (int port = 0; port < 3; port++) begin
        answer[port] = ports[port].last_response;
        check(answer[port].miss, $sformatf("%s start-up probe of an empty page did not miss", port_name(port)));
      end
      check(ports[FETCH].last_accept_cycle == ports[LOAD_STORE_0].last_accept_cycle
            && ports[LOAD_STORE_1].last_accept_cycle == ports[LOAD_STORE_0].last_accept_cycle,
            "the start-up probes were not accepted at one edge");

      second_level_latency = answer[LOAD_STORE_0].latency;
      check(second_level_latency > 1 && second_level_latency <= REFILL_BOUND,
            $sformatf("uncontended second-level answer after %0d cycles, not 2 to %0d", second_level_latency, REFILL_BOUND));
      check_shared_cycle(answer[LOAD_STORE_0], answer[LOAD_STORE_1], second_level_latency, "start-up misses of both banks");
      check(answer[FETCH].latency == second_level_latency + 1,
            $sformatf("the fetch miss behind the ls0 miss in bank 0 was answered at latency %0d, not %0d", answer[FETCH].latency,
                      second_level_latency + 1));
      if (trace) $display("second-level latency %0d, ready rise %0d", second_level_latency, startup_ready_rise);
    endtask

    task automatic finish_run();
      `WAIT_FOR(ports_idle() && commands_completed == commands_issued && fabric_stimulus.size() == 0
                && !fabric_presenting && sync_state == SYNC_IDLE, 20000, "the block to drain")
      wait_cycles(20);
      for (int port = 0; port < 3; port++) begin
        port_state state;
        state = ports[port];
        foreach (state.outstanding[index]) begin
          fail($sformatf("%s request for EA %08h accepted at cycle %0d is still unanswered at the end",
                         port_name(port), state.outstanding[index].ea, state.outstanding[index].accept_cycle));
        end
      end
      $display("%0d cycles, %0d responses (if %0d, ls0 %0d, ls1 %0d), %0d instructions, %0d fabric invalidations, %0d syncs",
               cycle, ports[0].response_count + ports[1].response_count + ports[2].response_count, ports[0].response_count, ports[1].response_count,
               ports[2].response_count, commands_completed, fabric_accepted, syncs_acknowledged);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // stream of requests walking through pages with a 64-byte stride
    task automatic push_stream(int port, logic [31:0] bases[$], logic as, int count, int stride = 64);
      int per_page;
      logic [31:0] base;
      per_page = 4096 / stride;
      for (int index = 0; index < count; index++) begin
        base = bases[(index / per_page) % bases.size()];
        send(port, base + 32'((index % per_page) * stride), as);
      end
    endtask

    function automatic logic [14:0] attributes(logic [3:0] user, logic [4:0] wimge, logic [5:0] perms);
      return make_attr(user, wimge, perms);
    endfunction

    // sustained hits on all three ports

    task automatic test_workload();
      logic [31:0] fetch_pages[$];
      logic [31:0] load_pages[$];
      logic [31:0] store_pages[$];
      int start;
      int hits_per_kcycle;

      write_register(PID0, 32'h11);
      write_register(PID0 + 1, 32'h22);
      for (int page = 0; page < 4; page++) begin
        write_set_assoc(32'h0001_0000 + 32'(page) * 32'h1000, page, 1'b0, 8'h00, 24'h00A000 + 24'(page),
                        attributes(4'b0000, 5'b00100, 6'b110011));
        fetch_pages.push_back(32'h0001_0000 + 32'(page) * 32'h1000);
      end
      for (int page = 0; page < 4; page++) begin
        write_set_assoc(32'h1000_0000 + 32'(2 * page) * 32'h1000, page, 1'b0, 8'h11, 24'h010000 + 24'(page),
                        attributes(4'b1000, 5'b00000, 6'b001111));
        load_pages.push_back(32'h1000_0000 + 32'(2 * page) * 32'h1000);
      end
      write_variable(2, 32'h2000_0000, 4'd3, 1'b0, 8'h00, 24'h020000, attributes(4'b0100, 5'b00010, 6'b000011));
      load_pages.push_back(32'h2000_0000);
      load_pages.push_back(32'h2000_5000);
      for (int page = 0; page < 5; page++) begin
        write_set_assoc(32'h3000_0000 + 32'(2 * page + 1) * 32'h1000, page, 1'b1, 8'h22, 24'h030000 + 24'(page),
                        attributes(4'b0010, 5'b00001, 6'b000101));
        store_pages.push_back(32'h3000_0000 + 32'(2 * page + 1) * 32'h1000);
      end

      start = cycle;
      window_start = start + 800;
      window_end = window_start + 3000;
      push_stream(FETCH, fetch_pages, 1'b0, 4000);
      push_stream(LOAD_STORE_0, load_pages, 1'b0, 4000);
      push_stream(LOAD_STORE_1, store_pages, 1'b1, 4000);
      wait_ports();

      hits_per_kcycle = window_hits * 1000 / (window_end - window_start);
      $display("FIGURE hit_translations_per_kcycle %0d", hits_per_kcycle);
      $display("FIGURE workload_start_ns %0d", int'(real'(window_start) * clk_period_ns));
      $display("FIGURE workload_end_ns %0d", int'(real'(window_end) * clk_period_ns));
      check(window_responses == window_hits, $sformatf("%0d misses inside the workload window", window_responses - window_hits));
    endtask

    // two ports missing into opposite banks on every request

    task automatic test_bank_lookups();
      int lookups_per_kcycle;
      int start;
      write_register(PID0, 32'h33);
      for (int page = 0; page < 64; page += 2) begin
        write_set_assoc(32'h4000_0000 + 32'(2 * page) * 32'h1000, page % 8, 1'b0, 8'h33, 24'h040000 + 24'(page),
                        attributes(4'b0000, 5'b00000, 6'b000011));
        write_set_assoc(32'h5000_0000 + 32'(2 * page + 1) * 32'h1000, page % 8, 1'b0, 8'h33, 24'h050000 + 24'(page),
                        attributes(4'b0000, 5'b00000, 6'b001100));
      end

      start = cycle;
      window_start = start + 300;
      window_end = window_start + 2000;
      for (int index = 0; index < 2500; index++) begin
        send(LOAD_STORE_0, 32'h4000_0000 + 32'(2 * (index % 64)) * 32'h1000 + 32'((index * 68) % 4096), 1'b0);
        send(LOAD_STORE_1, 32'h5000_0000 + 32'(2 * (index % 64) + 1) * 32'h1000 + 32'((index * 132) % 4096), 1'b0);
      end
      wait_ports();

      lookups_per_kcycle = window_responses * 1000 / (window_end - window_start);
      $display("FIGURE bank_lookups_per_kcycle %0d", lookups_per_kcycle);
    endtask

    // latencies without contention

    task automatic test_latency();
      logic [31:0] pages[3];
      int hit_latency;
      int refill_latency;
      int sync_cycles;

      pages[FETCH] = 32'h0002_0000;
      pages[LOAD_STORE_0] = 32'h0002_1000;
      pages[LOAD_STORE_1] = 32'h0002_2000;
      for (int port = 0; port < 3; port++) begin
        write_set_assoc(pages[port], port, 1'b0, 8'h00, 24'h000200 + 24'(port), attributes(4'b0000, 5'b00000, 6'b010101));
      end
      write_variable(3, 32'h0003_0000, 4'd2, 1'b0, 8'h00, 24'h000300, attributes(4'b0000, 5'b01000, 6'b101010));

      // set-associative hit, variable-size hit and miss, each answered at the latency measured at start-up
      hit_latency = 0;
      refill_latency = 0;
      for (int port = 0; port < 3; port++) begin
        purge_micro();
        for (int step = 0; step < 5; step++) begin
          case (step)
            0: probe(port, pages[port] + 32'h10, 1'b0);
            1: probe(port, pages[port] + 32'h20, 1'b0);
            2: probe(port, 32'h0003_2000 + 32'(port) * 32'h40, 1'b0);
            3: probe(port, 32'h0003_3000 + 32'(port) * 32'h40, 1'b0);
            default: probe(port, 32'h0004_0000, 1'b0);
          endcase
          if (step % 2 == 1) begin
            if (ports[port].last_response.latency > hit_latency) hit_latency = ports[port].last_response.latency;
            check(ports[port].last_response.latency == 1,
                  $sformatf("%s micro-TLB hit answered after %0d cycles", port_name(port), ports[port].last_response.latency));
          end else begin
            if (ports[port].last_response.latency > refill_latency) refill_latency = ports[port].last_response.latency;
            check(ports[port].last_response.latency == second_level_latency,
                  $sformatf("%s second-level answer after %0d cycles, not %0d", port_name(port), ports[port].last_response.latency,
                            second_level_latency));
          end
        end
        check(ports[port].last_response.miss, "latency probe of an empty page did not miss");
      end
      $display("FIGURE hit_latency_cycles %0d", hit_latency);
      $display("FIGURE refill_latency_cycles %0d", refill_latency);

      wait_cycles(5);
      measure_invalidate_all(sync_cycles);
      $display("FIGURE invalidate_all_sync_cycles %0d", sync_cycles);

      fabric_sync();
      for (int port = 0; port < 3; port++) begin
        expect_miss(port, pages[port] + 32'h30, 1'b0);
      end
    endtask

    // instruction port, assist registers and entries of both arrays

    task automatic test_instructions();
      logic [31:0] patterns[3];
      logic [31:0] value;
      logic [31:0] written[8];
      logic [14:0] handler_attr;

      // every register number, mapped or not
      patterns[0] = 32'hFFFF_FFFF;
      patterns[1] = 32'hA5A5_5A5A;
      patterns[2] = 32'h0000_0000;
      command_stall_cycles = 0;
      for (int pattern = 0; pattern < 3; pattern++) begin
        for (int number = 0; number < 16; number++) begin
          void'(push_command(OP_WRITE_REGISTER, 32'(number), patterns[pattern]));
          void'(push_command(OP_READ_REGISTER, 32'(number), 32'h0));
        end
      end
      void'(push_command(OP_READ_REGISTER, 32'hFFFF_FFF0, 32'h0));
      wait_commands();
      check(command_stall_cycles > 0, "the instruction port never held back an offered instruction");

      // set-associative entry write, read back and victim hint
      write_register(MAS0, 32'h0000_0006);
      write_register(PID0 + 2, 32'h5A);
      write_set_assoc(32'h1234_5000, 3, 1'b1, 8'h5A, 24'hABCDE5, attributes(4'b1010, 5'b10101, 6'b111111));
      write_set_assoc(32'h1234_5000 + 32'h0010_0000, 7, 1'b0, 8'h00, 24'h000123, attributes(4'b0101, 5'b01010, 6'b000001));
      read_mas();
      read_entry(1'b0, 3, 32'h1234_5000);
      read_entry(1'b0, 7, 32'h1234_5000);
      read_entry(1'b0, 7, 32'h1244_5000);
      expect_hit(LOAD_STORE_0, 32'h1234_5678, 1'b1, 24'hABCDE5, attributes(4'b1010, 5'b10101, 6'b111111));
      expect_hit(FETCH, 32'h1244_5FFC, 1'b0, 24'h000123, attributes(4'b0101, 5'b01010, 6'b000001));
      expect_miss(LOAD_STORE_1, 32'h1234_5678, 1'b0);
      write_set_assoc(32'h1234_6000, 2, 1'b0, 8'h00, 24'h000777, attributes(4'b0000, 5'b00000, 6'b000011), 1'b0);
      read_entry(1'b0, 2, 32'h1234_6000);
      expect_miss(LOAD_STORE_1, 32'h1234_6000, 1'b0);

      // variable-size entry write and read back, then each bad size
      write_variable(5, 32'h8000_0000, 4'd6, 1'b0, 8'h5A, 24'hF12345, attributes(4'b0011, 5'b00110, 6'b011011), 1'b1);
      read_entry(1'b1, 5, 32'h0);
      expect_hit(LOAD_STORE_1, 32'h803F_F004, 1'b0, 24'hF123FF, attributes(4'b0011, 5'b00110, 6'b011011));
      write_variable(5, 32'h9000_0000, 4'd0, 1'b0, 8'h00, 24'h000001, attributes(4'b0, 5'b0, 6'b0));
      write_variable(5, 32'h9000_0000, 4'd12, 1'b0, 8'h00, 24'h000001, attributes(4'b0, 5'b0, 6'b0));
      write_variable(5, 32'h9000_0000, 4'd15, 1'b0, 8'h00, 24'h000001, attributes(4'b0, 5'b0, 6'b0));
      read_entry(1'b1, 5, 32'h0);
      read_entry(1'b1, 0, 32'h0);
      read_entry(1'b1, 31, 32'h0);
      expect_hit(LOAD_STORE_0, 32'h8000_0000, 1'b0, 24'hF12000, attributes(4'b0011, 5'b00110, 6'b011011));

      // search: set-associative, variable-size, global, wrong ID, wrong space
      search(32'h1234_5FFF, 1'b1, 8'h5A);
      read_mas();
      search(32'h8012_3456, 1'b0, 8'h5A);
      read_mas();
      search(32'h1244_5000, 1'b0, 8'h77);
      read_mas();
      search(32'h1234_5000, 1'b1, 8'h5B);
      read_mas();
      search(32'h1234_5000, 1'b0, 8'h5A);
      search(32'h7777_7000, 1'b0, 8'h00);
      read_mas();

      // illegal opcode and invalidate type 3 change nothing
      run(OP_ILLEGAL, 32'h1234_5000, 32'hFFFF_FFFF);
      run(OP_INVALIDATE, 32'h1234_5000, 32'h0000_0003);
      run(OP_INVALIDATE, 32'h1234_5000, 32'h0000_5A13);
      read_mas();
      expect_hit(LOAD_STORE_0, 32'h1234_5678, 1'b1, 24'hABCDE5, attributes(4'b1010, 5'b10101, 6'b111111));
      expect_hit(LOAD_STORE_1, 32'h8000_1000, 1'b0, 24'hF12001, attributes(4'b0011, 5'b00110, 6'b011011));

      // local invalidations and sync from the instruction port
      local_invalidate(INVALIDATE_ADDRESS, 32'h1244_5000, 1'b0, 8'h00);
      run(OP_SYNC, 32'h0, 32'h0);
      expect_miss(FETCH, 32'h1244_5000, 1'b0);
      local_invalidate(INVALIDATE_ID, 32'h0, 1'b0, 8'h5A);
      run(OP_SYNC, 32'h0, 32'h0);
      expect_miss(LOAD_STORE_0, 32'h1234_5678, 1'b1);
      expect_hit(LOAD_STORE_0, 32'h8000_1000, 1'b0, 24'hF12001, attributes(4'b0011, 5'b00110, 6'b011011));
      local_invalidate(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00);
      run(OP_SYNC, 32'h0, 32'h0);
      expect_hit(LOAD_STORE_0, 32'h8000_1000, 1'b0, 24'hF12001, attributes(4'b0011, 5'b00110, 6'b011011));
      expect_hit(FETCH, 32'hFFFF_FFFC, 1'b0, BOOT_RPN, BOOT_ATTR);

      // three ports miss in the same cycles, then the handler installs the ls0 page
      purge_micro();
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        send(LOAD_STORE_0, 32'h6000_1000 + 32'(repeat_index * 8), 1'b0);
        send(LOAD_STORE_1, 32'h6000_2000 + 32'(repeat_index * 8), 1'b0);
        send(FETCH, 32'h6000_3000 + 32'(repeat_index * 8), 1'b0);
      end
      wait_ports();
      handler_attr = attributes(4'b0001, 5'b00100, 6'b001111);
      written[MAS0] = {3'b0, 1'b0, 7'b0, 5'd5, 13'b0, current().mas[MAS0][2:0]};
      written[MAS1] = {1'b1, 1'b0, 6'b0, 8'h00, 3'b0, 1'b0, 4'd1, 8'b0};
      written[MAS2] = {20'h60001, 7'b0, handler_attr[10:6]};
      written[MAS3] = {20'h4321F, 2'b0, handler_attr[14:11], handler_attr[5:0]};
      written[MAS7] = 32'h0000_0009;
      foreach (written[number]) begin
        if (number == MAS0 || number == MAS1 || number == MAS2 || number == MAS3 || number == MAS7) begin
          write_register(number, written[number]);
        end
      end
      foreach (written[number]) begin
        if (number == MAS0 || number == MAS1 || number == MAS2 || number == MAS3 || number == MAS7) begin
          read_register(number, value);
          check(value == written[number], $sformatf("MAS%0d reads %08h after the handler wrote %08h", number, value, written[number]));
        end
      end
      run(OP_WRITE_ENTRY, 32'h0, 32'h0);
      expect_hit(LOAD_STORE_0, 32'h6000_1234, 1'b0, 24'h94321F, handler_attr);
      expect_miss(LOAD_STORE_1, 32'h6000_2000, 1'b0);
      expect_miss(FETCH, 32'h6000_3000, 1'b0);
      read_entry(1'b0, 5, 32'h6000_1000);
      read_register(MAS2, value);
      check(value == written[MAS2], "the handler's entry does not read back as written");
    endtask

    // invalidations from both sides, syncs and the acknowledge handshake

    task automatic install_invalidate_set();
      write_register(PID0, 32'h41);
      write_register(PID0 + 1, 32'h42);
      write_set_assoc(32'h7000_0000, 0, 1'b0, 8'h41, 24'h070000, attributes(4'b0000, 5'b00000, 6'b000011));
      write_set_assoc(32'h7000_0000, 1, 1'b1, 8'h41, 24'h070001, attributes(4'b0000, 5'b00000, 6'b000011));
      write_set_assoc(32'h7000_1000, 0, 1'b0, 8'h42, 24'h070010, attributes(4'b0000, 5'b00000, 6'b001111));
      write_set_assoc(32'h7000_2000, 0, 1'b0, 8'h00, 24'h070020, attributes(4'b0000, 5'b00000, 6'b110000));
      write_set_assoc(32'h7000_3000, 0, 1'b0, 8'h41, 24'h070030, attributes(4'b0000, 5'b00000, 6'b000011));
      write_variable(4, 32'h7100_0000, 4'd3, 1'b0, 8'h41, 24'h071000, attributes(4'b0000, 5'b01010, 6'b010101), 1'b1);
      write_variable(6, 32'h7200_0000, 4'd5, 1'b0, 8'h41, 24'h072000, attributes(4'b0000, 5'b00000, 6'b000011));
      write_variable(7, 32'h7300_0000, 4'd2, 1'b0, 8'h42, 24'h073000, attributes(4'b0000, 5'b00000, 6'b000011));
    endtask

    task automatic probe_invalidate_set();
      probe(LOAD_STORE_0, 32'h7000_0010, 1'b0);
      probe(LOAD_STORE_1, 32'h7000_0020, 1'b1);
      probe(FETCH, 32'h7000_1030, 1'b0);
      probe(LOAD_STORE_0, 32'h7000_2040, 1'b0);
      probe(LOAD_STORE_1, 32'h7000_3050, 1'b0);
      probe(FETCH, 32'h7100_8000, 1'b0);
      probe(LOAD_STORE_0, 32'h720F_F000, 1'b0);
      probe(LOAD_STORE_1, 32'h7300_3000, 1'b0);
      probe(FETCH, 32'hFFFF_F000, 1'b0);
    endtask

    task automatic test_invalidate();
      int stale_before;

      // fabric by address, by ID and all, each with a fabric sync
      install_invalidate_set();
      probe_invalidate_set();
      fabric_invalidate(INVALIDATE_ADDRESS, 32'h7000_0123, 1'b0, 8'h00);
      check(!current().translate(32'h7000_0000, 1'b0).hit && current().translate(32'h7000_0000, 1'b1).hit,
            "invalidate by address did not act on the space given");
      expect_miss(LOAD_STORE_0, 32'h7000_0010, 1'b0);
      probe_invalidate_set();
      fabric_invalidate(INVALIDATE_ID, 32'h0, 1'b0, 8'h42);
      expect_miss(FETCH, 32'h7000_1030, 1'b0);
      expect_miss(LOAD_STORE_1, 32'h7300_3000, 1'b0);
      probe_invalidate_set();
      push_fabric(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00, 1'b0, 1'b1);
      wait_fabric();
      finish_sync();
      expect_miss(LOAD_STORE_0, 32'h7000_2040, 1'b0);
      expect_hit(FETCH, 32'h7100_8000, 1'b0, 24'h071008, attributes(4'b0000, 5'b01010, 6'b010101));
      probe_invalidate_set();

      // local invalidations, each with an instruction sync
      install_invalidate_set();
      local_invalidate(INVALIDATE_ADDRESS, 32'h7000_3FFF, 1'b0, 8'h00);
      run(OP_SYNC, 32'h0, 32'h0);
      expect_miss(LOAD_STORE_1, 32'h7000_3050, 1'b0);
      probe_invalidate_set();
      local_invalidate(INVALIDATE_ID, 32'h0, 1'b0, 8'h41);
      run(OP_SYNC, 32'h0, 32'h0);
      expect_miss(LOAD_STORE_0, 32'h720F_F000, 1'b0);
      probe_invalidate_set();
      local_invalidate(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00);
      run(OP_SYNC, 32'h0, 32'h0);
      probe_invalidate_set();

      // by ID, carrying the page and space of an entry with another ID
      for (int source = 0; source < 2; source++) begin
        write_variable(17, 32'h7400_1000, 4'd1, 1'b0, 8'h42, 24'h074001, attributes(4'b0000, 5'b00000, 6'b000011));
        write_variable(18, 32'h7500_0000, 4'd1, 1'b1, 8'h41, 24'h075000, attributes(4'b0000, 5'b00000, 6'b000011));
        expect_hit(LOAD_STORE_0, 32'h7400_1040, 1'b0, 24'h074001, attributes(4'b0000, 5'b00000, 6'b000011));
        expect_hit(LOAD_STORE_1, 32'h7500_0080, 1'b1, 24'h075000, attributes(4'b0000, 5'b00000, 6'b000011));
        if (source == 0) begin
          fabric_invalidate(INVALIDATE_ID, 32'h7500_0000, 1'b1, 8'h42);
        end else begin
          local_invalidate(INVALIDATE_ID, 32'h7500_0000, 1'b1, 8'h42);
          run(OP_SYNC, 32'h0, 32'h0);
        end
        expect_miss(LOAD_STORE_0, 32'h7400_1040, 1'b0);
        expect_miss(FETCH, 32'h7400_1080, 1'b0);
        expect_hit(LOAD_STORE_1, 32'h7500_0080, 1'b1, 24'h075000, attributes(4'b0000, 5'b00000, 6'b000011));
      end

      // by ID with global and other-ID entries in every way of both banks
      id_invalidation_in_every_way();

      // a fabric invalidation ordered by the instruction sync, and the reserved type
      install_invalidate_set();
      push_fabric(INVALIDATE_ADDRESS, 32'h7000_2000, 1'b0, 8'h00);
      wait_fabric();
      run(OP_SYNC, 32'h0, 32'h0);
      expect_miss(LOAD_STORE_0, 32'h7000_2040, 1'b0);
      push_fabric(2'd3, 32'h7000_1000, 1'b0, 8'h42);
      wait_fabric();
      fabric_sync();
      expect_hit(FETCH, 32'h7000_1030, 1'b0, 24'h070010, attributes(4'b0000, 5'b00000, 6'b001111));

      // fabric invalidation and sync while ls1 streams lookups of the page
      install_invalidate_set();
      for (int index = 0; index < 400; index++) begin
        send(LOAD_STORE_1, 32'h7000_1000 + 32'((index * 16) % 4096), 1'b0);
      end
      wait_cycles(100);
      push_fabric(INVALIDATE_ADDRESS, 32'h7000_1000, 1'b0, 8'h00, 1'b0, 1'b1);
      `WAIT_FOR(sync_state == SYNC_ACKED, SYNC_TIMEOUT + 10, "fab_sync_ack")
      stale_before = ports[LOAD_STORE_1].hit_count;
      finish_sync();
      wait_ports();
      check(ports[LOAD_STORE_1].hit_count == stale_before, "ls1 returned the invalidated page after the sync acknowledge");
      expect_miss(LOAD_STORE_1, 32'h7000_1000, 1'b0);

      // local invalidation by address, then by ID, while a port misses to the page
      install_invalidate_set();
      purge_micro();
      for (int index = 0; index < 60; index++) begin
        send(LOAD_STORE_0, 32'h7000_3000 + 32'(index * 64), 1'b0);
      end
      wait_cycles(3);
      local_invalidate(INVALIDATE_ADDRESS, 32'h7000_3000, 1'b0, 8'h00);
      wait_ports();
      expect_miss(LOAD_STORE_0, 32'h7000_3000, 1'b0);
      expect_miss(FETCH, 32'h7000_3040, 1'b0);
      purge_micro();
      for (int index = 0; index < 60; index++) begin
        send(LOAD_STORE_1, 32'h7300_0000 + 32'(index * 256), 1'b0);
      end
      wait_cycles(3);
      local_invalidate(INVALIDATE_ID, 32'h0, 1'b0, 8'h42);
      wait_ports();
      expect_miss(LOAD_STORE_1, 32'h7300_0000, 1'b0);
      expect_miss(LOAD_STORE_0, 32'h7000_1000, 1'b0);

      // a miss of X in flight across the purge of a change to X, at every offset around the change
      install_invalidate_set();
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = -4; offset <= 10; offset++) begin
          write_register(PID0, 32'h41);
          write_set_assoc(32'h7000_0000, 0, 1'b0, 8'h41, 24'h070000, attributes(4'b0000, 5'b00000, 6'b000011));
          if (offset < 0) begin
            send(LOAD_STORE_0, 32'h7000_0040, 1'b0);
            wait_cycles(-offset);
          end
          case (kind)
            0: void'(push_command(OP_INVALIDATE, 32'h7000_0000, 32'h0));
            1: push_fabric(INVALIDATE_ADDRESS, 32'h7000_0000, 1'b0, 8'h00, 1'b0, 1'b1);
            2: void'(push_command(OP_WRITE_REGISTER, PID0, 32'h43));
            default: begin
              push_entry_registers(1'b0, 0, 32'h7000_0000, 4'd1, 1'b0, 8'h41, 24'h07AAAA,
                                   attributes(4'b0000, 5'b00000, 6'b000011), 1'b0, 1'b1);
              wait_commands();
              void'(push_command(OP_WRITE_ENTRY, 32'h0, 32'h0));
            end
          endcase
          if (offset >= 0) begin
            wait_cycles(offset);
            send(LOAD_STORE_0, 32'h7000_0040, 1'b0);
          end
          wait_commands();
          if (kind == 1) finish_sync();
          wait_ports();
          probe(LOAD_STORE_0, 32'h7000_0080, 1'b0);
          probe(LOAD_STORE_1, 32'h7000_00C0, 1'b0);
          check(kind == 3 ? ports[LOAD_STORE_0].last_response.rpn == 24'h07AAAA : ports[LOAD_STORE_0].last_response.miss,
                $sformatf("change %0d to 70000000 with a miss %0d cycles from it left the old translation", kind, offset));
        end
      end

      // every variable-size index, protected and not, under each kind of invalidation
      write_register(PID0 + 2, 32'h51);
      for (int round = 0; round < 6; round++) begin
        int kind;
        kind = round % 3;
        for (int index = 0; index < 32; index++) begin
          write_variable(index, 32'h5000_0000 + 32'(index) * 32'h1000, 4'd1, index % 2, index % 3 == 0 ? 8'h51 : 8'h00,
                         24'h050000 + 24'(index), attributes(4'b0000, 5'b00000, 6'b000011), (index / 2 + round / 3) % 2 == 1);
        end
        case (kind)
          0: begin
            push_fabric(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00, 1'b0, 1'b1);
            finish_sync();
          end
          1: local_invalidate(INVALIDATE_ID, 32'h0, 1'b0, 8'h51);
          default: begin
            for (int index = 0; index < 32; index++) begin
              if (index % 2 == 0) local_invalidate(INVALIDATE_ADDRESS, 32'h5000_0000 + 32'(index) * 32'h1000, 1'b0, 8'h00);
              else push_fabric(INVALIDATE_ADDRESS, 32'h5000_0000 + 32'(index) * 32'h1000 + 32'h800, 1'b1, 8'h00);
            end
            wait_fabric();
            fabric_sync();
          end
        endcase
        for (int index = 0; index < 32; index++) begin
          probe(index % 3, 32'h5000_0000 + 32'(index) * 32'h1000 + 32'h10, index % 2);
        end
      end

      // two misses and two to six hits held in one port across an invalidation of the hit page and its sync,
      // with the other ports idle so that their fences do not hide this one
      for (int port = 0; port < 3; port++) begin
        for (int hits = 2; hits <= 6; hits++) begin
          for (int early = 0; early < 2; early++) begin
            write_set_assoc(32'h7000_2000, 0, 1'b0, 8'h00, 24'h070020, attributes(4'b0000, 5'b00000, 6'b110000));
            probe(port, 32'h7000_2000, 1'b0);
            if (early) push_fabric(INVALIDATE_ADDRESS, 32'h7000_2000, 1'b0, 8'h00, 1'b0, 1'b1);
            send(port, 32'h7700_0000, 1'b0);
            send(port, 32'h7701_0000, 1'b0);
            for (int index = 0; index < hits; index++) begin
              send(port, 32'h7000_2000 + 32'(index * 4), 1'b0);
            end
            if (!early) begin
              `WAIT_FOR(ports[port].outstanding.size() >= hits, 50, "the port to hold the misses and hits")
              push_fabric(INVALIDATE_ADDRESS, 32'h7000_2000, 1'b0, 8'h00, 1'b0, 1'b1);
            end
            finish_sync();
            wait_ports();
          end
        end
      end

      // X hits the micro-TLB behind an older miss while X is invalidated and synced, from the fabric
      install_invalidate_set();
      probe(LOAD_STORE_0, 32'h7000_2000, 1'b0);
      send(LOAD_STORE_0, 32'h7700_0000, 1'b0);
      for (int index = 0; index < 6; index++) begin
        send(LOAD_STORE_0, 32'h7000_2000 + 32'(index * 4), 1'b0);
      end
      `WAIT_FOR(ports[LOAD_STORE_0].outstanding.size() >= 3, 50, "ls0 to accept the miss and the hits behind it")
      push_fabric(INVALIDATE_ADDRESS, 32'h7000_2000, 1'b0, 8'h00, 1'b0, 1'b1);
      finish_sync();
      wait_ports();
      expect_miss(LOAD_STORE_0, 32'h7000_2000, 1'b0);

      // the same from the instruction port
      install_invalidate_set();
      probe(LOAD_STORE_0, 32'h7000_2000, 1'b0);
      send(LOAD_STORE_0, 32'h7700_1000, 1'b0);
      for (int index = 0; index < 6; index++) begin
        send(LOAD_STORE_0, 32'h7000_2000 + 32'(index * 4), 1'b0);
      end
      `WAIT_FOR(ports[LOAD_STORE_0].outstanding.size() >= 3, 50, "ls0 to accept the miss and the hits behind it")
      void'(push_command(OP_INVALIDATE, 32'h7000_2000, 32'h0));
      void'(push_command(OP_SYNC, 32'h0, 32'h0));
      wait_commands();
      wait_ports();
      expect_miss(LOAD_STORE_0, 32'h7000_2000, 1'b0);

      // invalidate-all with fab_sync raised one edge after acceptance
      install_invalidate_set();
      probe_invalidate_set();
      push_fabric(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00, 1'b0, 1'b1);
      wait_fabric();
      finish_sync();
      check(sync_ack_cycle - last_fabric_accept_cycle >= WALK_CYCLES,
            $sformatf("invalidate-all acknowledged %0d cycles after acceptance, shorter than its walk", sync_ack_cycle - last_fabric_accept_cycle));
      probe_invalidate_set();

      // acknowledge held while fab_sync stays high, none after it falls, and a sync with nothing pending
      fabric_sync(20);
      wait_cycles(40);
      fabric_sync(0);
      wait_cycles(10);

      // protocol cases at fixed edges
      hit_behind_miss_at_sync();
      entry_write_in_clear_window();
      refill_before_last_write();
      two_purges_in_flight();
      install_refill_entries();
      refill_across_entry_rewrite();
      refill_across_pid_change();
      refill_across_purge();

      // micro-TLB refill drop, kept out of the latency run so that a miss here leaves its figures measured
      install_refill_entries();
      refill_one_page_one_port();
      refill_one_page_two_ports();
      refill_duplicate_beside_new_page();
      refill_other_space();
    endtask

    // sets 0x40 to 0x45, three rows of each bank. way w of row r holds kind (w + r) % 3: global, the
    // invalidated ID or another ID, so every way of both banks holds each kind once
    function automatic logic [31:0] every_way_page(int row, int bank, int way);
      return 32'h3A04_0000 + 32'(way) * 32'h0010_0000 + 32'(2 * row + bank) * 32'h1000;
    endfunction

    function automatic logic [23:0] every_way_rpn(int row, int bank, int way);
      return 24'h3A0000 + 24'((2 * row + bank) * 16 + way);
    endfunction

    task automatic id_invalidation_in_every_way();
      logic [7:0] kind_tid[3];
      logic [14:0] attr;
      logic [31:0] ea;
      string source_name;
      int kind;

      attr = attributes(4'b0000, 5'b00000, 6'b000011);
      for (int source = 0; source < 2; source++) begin
        kind_tid[0] = 8'h00;
        kind_tid[1] = source == 0 ? 8'h61 : 8'h60;
        kind_tid[2] = source == 0 ? 8'h60 : 8'h61;
        write_register(PID0, {24'h0, kind_tid[1]});
        write_register(PID0 + 1, {24'h0, kind_tid[2]});
        for (int row = 0; row < 3; row++) begin
          for (int bank = 0; bank < 2; bank++) begin
            for (int way = 0; way < 8; way++) begin
              write_set_assoc(every_way_page(row, bank, way), way, way % 2, kind_tid[(way + row) % 3],
                              every_way_rpn(row, bank, way), attr);
            end
          end
        end
        for (int row = 0; row < 3; row++) begin
          for (int bank = 0; bank < 2; bank++) begin
            for (int way = 0; way < 8; way++) begin
              expect_hit((way + bank) % 3, every_way_page(row, bank, way) + 32'h10, way % 2, every_way_rpn(row, bank, way), attr);
            end
          end
        end

        // the address and space given are those of a global entry, which must not count
        if (source == 0) begin
          source_name = "fabric";
          fabric_invalidate(INVALIDATE_ID, every_way_page(0, 1, 6), 1'b0, kind_tid[1]);
        end else begin
          source_name = "instruction port";
          local_invalidate(INVALIDATE_ID, every_way_page(0, 1, 6), 1'b0, kind_tid[1]);
          run(OP_SYNC, 32'h0, 32'h0);
        end

        for (int row = 0; row < 3; row++) begin
          for (int bank = 0; bank < 2; bank++) begin
            for (int way = 0; way < 8; way++) begin
              kind = (way + row) % 3;
              ea = every_way_page(row, bank, way) + 32'h20;
              if (kind == 1) begin
                expect_array_miss((way + bank) % 3, ea, way % 2);
              end else begin
                expect_hit((way + bank) % 3, ea, way % 2, every_way_rpn(row, bank, way), attr);
              end
              check(ports[(way + bank) % 3].last_response.miss == (kind == 1),
                    $sformatf("invalidate by ID %02h from the %s: bank %0d way %0d row %0d with TID %02h %s", kind_tid[1],
                              source_name, bank, way, row, kind_tid[kind], kind == 1 ? "was kept" : "was removed"));
            end
          end
        end
      end
    endtask

    // two misses of one bank accepted at one edge. the bank takes one lookup per cycle, so one port is
    // answered at the uncontended latency and the other, held behind it, at the next edge
    function automatic void check_bank_turns(response_t ls0_answer, response_t ls1_answer, string what);
      response_t first;
      response_t second;
      first = ls0_answer.load_edge <= ls1_answer.load_edge ? ls0_answer : ls1_answer;
      second = ls0_answer.load_edge <= ls1_answer.load_edge ? ls1_answer : ls0_answer;
      check(first.latency == second_level_latency && second.load_edge == first.load_edge + 1
            && second.latency == second_level_latency + 1,
            $sformatf("%s: ls0 answered at latency %0d and ls1 at %0d, not one at %0d and the other one edge later", what,
                      ls0_answer.latency, ls1_answer.latency, second_level_latency));
    endfunction

    // misses of opposite banks accepted at one edge share their array cycle and are answered together
    function automatic void check_shared_cycle(response_t ls0_answer, response_t ls1_answer, int latency, string what);
      check(ls0_answer.load_edge == ls1_answer.load_edge && ls0_answer.latency == latency && ls1_answer.latency == latency,
            $sformatf("%s: ls0 answered at latency %0d and ls1 at %0d, not both at %0d", what, ls0_answer.latency,
                      ls1_answer.latency, latency));
    endfunction

    task automatic settle();
      wait_ports();
      wait_commands();
      wait_fabric();
      `WAIT_FOR(fab_ready && sync_state == SYNC_IDLE, 1000, "the invalidate engine to go idle")
    endtask

    // in the cases below, start is the edge that accepts the invalidation, and each stimulus is
    // queued two edges before the edge that accepts it

    // X hits the micro-TLB behind a miss for Y in the cycle before the purge of X, with fab_sync
    // first sampled at the purge edge
    task automatic hit_behind_miss_at_sync();
      logic [31:0] page_x;
      logic [31:0] page_y;
      logic [14:0] attr;
      int start;
      int y_accept;
      int x_accept;
      response_t answer_y;
      response_t answer_x;

      page_x = 32'h7800_0000;
      page_y = 32'h7800_3000;
      attr = attributes(4'b0000, 5'b00100, 6'b000011);
      write_set_assoc(page_x, 2, 1'b0, 8'h00, 24'h078000, attr);
      write_set_assoc(page_y, 2, 1'b0, 8'h00, 24'h078003, attr);
      probe(LOAD_STORE_0, page_x, 1'b0);
      expect_hit(LOAD_STORE_0, page_x + 32'h40, 1'b0, 24'h078000, attr);
      check(ports[LOAD_STORE_0].last_response.latency == 1, "X is not in the data micro-TLB before the sync case");
      settle();

      ports[LOAD_STORE_0].history.delete();
      ports[LOAD_STORE_0].keep_history = 1'b1;
      start = cycle + 3;
      wait_edge(start - 2);
      push_fabric(INVALIDATE_ADDRESS, page_x, 1'b0, 8'h00);
      wait_edge(start);
      send(LOAD_STORE_0, page_y + 32'h80, 1'b0);
      wait_edge(start + 2);
      y_accept = ports[LOAD_STORE_0].last_accept_cycle;
      wait_edge(start + 3);
      send(LOAD_STORE_0, page_x + 32'h80, 1'b0);
      wait_edge(start + 4);
      sync_request = 1'b1;
      wait_edge(start + 5);
      x_accept = ports[LOAD_STORE_0].last_accept_cycle;
      finish_sync();
      wait_ports();
      ports[LOAD_STORE_0].keep_history = 1'b0;

      expect_edge(last_fabric_accept_cycle, start, "the invalidation of X");
      expect_edge(y_accept, start + 2, "the request for Y");
      expect_edge(x_accept, start + 5, "the request for X");
      expect_edge(sync_edge, start + 6, "the first sample of fab_sync");
      check(ports[LOAD_STORE_0].history.size() == 2, $sformatf("ls0 gave %0d answers in the sync case, not 2",
                                                               ports[LOAD_STORE_0].history.size()));
      if (ports[LOAD_STORE_0].history.size() == 2) begin
        answer_y = ports[LOAD_STORE_0].history[0];
        answer_x = ports[LOAD_STORE_0].history[1];
        check(!answer_y.miss && answer_y.rpn == 24'h078003, $sformatf("ls0 answered Y with %s RPN %06h", answer_y.miss ? "miss" : "hit",
                                                                      answer_y.rpn));
        check(!answer_x.miss && answer_x.rpn == 24'h078000,
              $sformatf("ls0 answered X, which hit the micro-TLB before the purge, with %s RPN %06h", answer_x.miss ? "miss" : "hit",
                        answer_x.rpn));
        check(sync_ack_cycle > answer_x.load_edge,
              $sformatf("fab_sync_ack registered at edge %0d, not after edge %0d that loaded the old answer for X",
                        sync_ack_cycle - start, answer_x.load_edge - start));
      end
      expect_array_miss(LOAD_STORE_0, page_x + 32'hC0, 1'b0);
    endtask

    // cmd_op 3 to the entry that a by-address invalidation has read and not yet cleared. an instruction
    // asks for the banks two edges after its acceptance, so a write accepted at edges 0 to 2 asks inside
    // the window, and only the hold keeps it from landing before the clear. at edge 3 it meets the
    // clear's own request, which goes first
    task automatic entry_write_in_clear_window();
      logic [31:0] page;
      logic [31:0] written;
      logic [23:0] rpn;
      logic [14:0] attr;
      int start;
      command_result_t observed;

      page = 32'h7801_4000;
      attr = attributes(4'b0001, 5'b00000, 6'b001111);
      for (int offset = 0; offset <= 3; offset++) begin
        for (int other_page = 0; other_page < 2; other_page++) begin
          written = other_page ? 32'h7811_4000 : page;
          rpn = 24'h078141 + 24'(2 * offset + other_page);
          write_set_assoc(page, 3, 1'b0, 8'h00, 24'h078140, attr);
          push_entry_registers(1'b0, 3, written, 4'd1, 1'b0, 8'h00, rpn, attr, 1'b0, 1'b1);
          wait_commands();
          settle();

          start = cycle + 3;
          wait_edge(start - 2);
          push_fabric(INVALIDATE_ADDRESS, page + 32'h10, 1'b0, 8'h00);
          wait_edge(start - 2 + offset);
          void'(push_command(OP_WRITE_ENTRY, 32'h0, 32'h0));
          wait_commands();
          expect_edge(last_fabric_accept_cycle, start, "the invalidation of the entry");
          expect_edge(command_accept_cycle, start + offset, "the entry write");

          write_register(MAS6, 32'h0);
          command(OP_SEARCH, written + 32'h20, 32'h0, observed);
          check(observed.hit, $sformatf("the entry for %08h written %0d edges after the invalidation was accepted was erased",
                                        written, offset));
          read_entry(1'b0, 3, written);
          expect_hit(LOAD_STORE_1, written + 32'h30, 1'b0, rpn, attr);
          fabric_sync();
          if (other_page) expect_array_miss(LOAD_STORE_0, page + 32'h40, 1'b0);
        end
      end
    endtask

    // X is refilled from a lookup that read the array before an invalidation's first write, so only
    // the purge at the last write can remove it
    task automatic refill_before_last_write();
      logic [31:0] page;
      logic [14:0] attr;
      int start;
      int accepts[3];
      int refills;
      int walk_ack;

      // fabric invalidate-all, X in row 0 of bank 0. the late requests are accepted at the edge that
      // loads the acknowledge of an invalidate-all, which comes after its last write
      measure_invalidate_all(walk_ack);
      page = 32'h7900_0000;
      attr = attributes(4'b0000, 5'b00000, 6'b110011);
      write_set_assoc(page, 5, 1'b0, 8'h00, 24'h079000, attr);
      settle();
      start = cycle + 4;
      wait_edge(start - 3);
      send(LOAD_STORE_1, page + 32'h10, 1'b0);
      wait_edge(start - 2);
      push_fabric(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00);
      wait_edge(start - 1);
      accepts[0] = ports[LOAD_STORE_1].last_accept_cycle;
      `WAIT_FOR(port_idle(LOAD_STORE_1), 20, "the ls1 answer for X")
      check(!ports[LOAD_STORE_1].last_response.miss && ports[LOAD_STORE_1].last_response.rpn == 24'h079000,
            "ls1 did not answer X from the array before the invalidate-all wrote its row");
      ports[LOAD_STORE_0].history.delete();
      ports[LOAD_STORE_0].keep_history = 1'b1;
      wait_edge(start + 8);
      send(LOAD_STORE_0, page + 32'h20, 1'b0);
      wait_edge(start + walk_ack - 2);
      send(LOAD_STORE_0, page + 32'h30, 1'b0);
      send(LOAD_STORE_1, page + 32'h40, 1'b0);
      wait_edge(start + walk_ack);
      accepts[1] = ports[LOAD_STORE_0].last_accept_cycle;
      accepts[2] = ports[LOAD_STORE_1].last_accept_cycle;
      wait_ports();
      ports[LOAD_STORE_0].keep_history = 1'b0;
      check(ports[LOAD_STORE_0].history.size() > 0 && !ports[LOAD_STORE_0].history[0].miss
            && ports[LOAD_STORE_0].history[0].latency == 1,
            "X was not refilled into the data micro-TLB before the last write of the invalidate-all");
      expect_edge(last_fabric_accept_cycle, start, "the invalidate-all");
      expect_edge(accepts[0], start - 1, "the ls1 request for X");
      expect_edge(accepts[1], start + walk_ack, "the late ls0 request for X");
      expect_edge(accepts[2], start + walk_ack, "the late ls1 request for X");
      for (int port = LOAD_STORE_0; port <= LOAD_STORE_1; port++) begin
        check(ports[port].last_response.miss, $sformatf("%s answered X after the invalidate-all with RPN %06h at latency %0d",
                                                        port_name(port), ports[port].last_response.rpn, ports[port].last_response.latency));
      end
      check_bank_turns(ports[LOAD_STORE_0].last_response, ports[LOAD_STORE_1].last_response, "X after the invalidate-all");
      fabric_sync();

      // local invalidation by address, with the request for X accepted with it and one edge later.
      // the arbiter may hold either lookup until the clear, but at least one must refill X ahead of
      // the purge, or the case tests nothing
      refills = 0;
      for (int offset = 0; offset < 2; offset++) begin
        write_set_assoc(page, 5, 1'b0, 8'h00, 24'h079001, attr);
        settle();
        start = cycle + 3;
        wait_edge(start - 2);
        void'(push_command(OP_INVALIDATE, page, 32'h0));
        wait_edge(start - 2 + offset);
        send(LOAD_STORE_1, page + 32'h50, 1'b0);
        wait_edge(start + offset);
        accepts[0] = ports[LOAD_STORE_1].last_accept_cycle;
        wait_commands();
        wait_ports();
        expect_edge(command_accept_cycle, start, "the local invalidation");
        expect_edge(accepts[0], start + offset, "the ls1 request for X");
        if (!ports[LOAD_STORE_1].last_response.miss && ports[LOAD_STORE_1].last_response.load_edge < start + 2 + second_level_latency) begin
          refills++;
        end
        expect_array_miss(LOAD_STORE_0, page + 32'h60, 1'b0);
        expect_array_miss(LOAD_STORE_1, page + 32'h70, 1'b0);
      end
      check(refills > 0, "no request for X was answered from the array ahead of the local invalidation");
    endtask

    // a miss for X in flight across a purge and then a PID write that stops X matching
    task automatic two_purges_in_flight();
      logic [31:0] page_x;
      logic [31:0] page_y;
      logic [14:0] attr;
      int start;
      int x_accept;
      int pid_accept;

      page_x = 32'h7A00_0000;
      page_y = 32'h7A01_0000;
      attr = attributes(4'b0000, 5'b00000, 6'b000011);
      write_register(PID0, 32'h61);
      write_register(PID0 + 1, 32'h62);
      write_register(PID0 + 2, 32'h63);
      write_set_assoc(page_x, 4, 1'b0, 8'h61, 24'h07A000, attr);
      write_set_assoc(page_y, 4, 1'b0, 8'h61, 24'h07A010, attr);
      settle();

      start = cycle + 3;
      wait_edge(start - 2);
      push_fabric(INVALIDATE_ADDRESS, page_y, 1'b0, 8'h00);
      wait_edge(start + 2);
      send(LOAD_STORE_0, page_x + 32'h10, 1'b0);
      wait_edge(start + 4);
      x_accept = ports[LOAD_STORE_0].last_accept_cycle;
      wait_edge(start + 5);
      void'(push_command(OP_WRITE_REGISTER, PID0, 32'h64));
      wait_commands();
      wait_ports();
      expect_edge(last_fabric_accept_cycle, start, "the invalidation of Y");
      expect_edge(x_accept, start + 4, "the request for X");
      expect_edge(command_accept_cycle, start + 7, "the PID write");
      expect_array_miss(LOAD_STORE_0, page_x + 32'h20, 1'b0);
      expect_array_miss(LOAD_STORE_1, page_x + 32'h30, 1'b0);
      fabric_sync();

      // the banks stay held until the invalidation's ops_done, so the miss above is loaded after the
      // first purge. PID writes purge without holding the banks, so here a rewrite of PID1 purges at
      // the edge that loads the miss and the PID0 write purges three edges later, before its answer
      write_register(PID0, 32'h61);
      write_set_assoc(page_x, 4, 1'b0, 8'h61, 24'h07A001, attr);
      settle();
      start = cycle + 4;
      wait_edge(start - 3);
      send(LOAD_STORE_0, page_x + 32'h40, 1'b0);
      wait_edge(start - 2);
      void'(push_command(OP_WRITE_REGISTER, PID0 + 1, 32'h62));
      wait_edge(start);
      pid_accept = command_accept_cycle;
      x_accept = ports[LOAD_STORE_0].last_accept_cycle;
      wait_edge(start + 1);
      void'(push_command(OP_WRITE_REGISTER, PID0, 32'h64));
      wait_commands();
      wait_ports();
      expect_edge(x_accept, start - 1, "the request for X");
      expect_edge(pid_accept, start, "the PID1 write");
      expect_edge(command_accept_cycle, start + 3, "the PID0 write");
      check(ports[LOAD_STORE_0].last_response.load_edge > start + 4, "the lookup for X was answered before the second purge");
      expect_array_miss(LOAD_STORE_0, page_x + 32'h50, 1'b0);
      expect_array_miss(LOAD_STORE_1, page_x + 32'h60, 1'b0);
    endtask

    // variable-size pages

    task automatic test_variable_size();
      logic [31:0] bases[12];
      logic [23:0] rpns[12];
      logic [19:0] mask;
      logic [31:0] address;
      logic [31:0] noise;
      int port;

      write_register(PID0 + 2, 32'h66);
      bases[1] = 32'hA155_4000;
      bases[2] = 32'hA155_0000;
      bases[3] = 32'hA154_0000;
      bases[4] = 32'hA150_0000;
      bases[5] = 32'hA140_0000;
      bases[6] = 32'hA100_0000;
      bases[7] = 32'hA000_0000;
      bases[8] = 32'h9000_0000;
      bases[9] = 32'h8000_0000;
      bases[10] = 32'h4000_0000;
      bases[11] = 32'h0000_0000;

      // stored EPN and RPN carry junk under the size mask, which lookups must ignore
      for (int size = 1; size <= 11; size++) begin
        mask = size_mask(4'(size));
        noise = $urandom();
        rpns[size] = {4'(size), 20'h00000} | (24'h0A5A5A & ~{4'h0, mask}) | (24'(noise) & {4'h0, mask});
        write_variable(size, bases[size] | ({noise[19:0], 12'h0} & {mask, 12'h0}), 4'(size), size == 11, size == 11 ? 8'h66 : 8'h00,
                       rpns[size], attributes(4'(size), 5'(size), 6'(size * 3)));
      end
      for (int size = 1; size <= 11; size++) begin
        read_entry(1'b1, size, 32'h0);
      end

      for (int size = 1; size <= 11; size++) begin
        mask = size_mask(4'(size));
        for (int sample = 0; sample < 4; sample++) begin
          case (sample)
            0: address = bases[size];
            1: address = bases[size] | {mask, 12'hFFF};
            default: address = bases[size] | ($urandom() & {mask, 12'hFFF});
          endcase
          port = (size + sample) % 3;
          expect_hit(port, address, size == 11, (rpns[size] & ~{4'h0, mask}) | ({4'h0, address[31:12]} & {4'h0, mask}),
                     attributes(4'(size), 5'(size), 6'(size * 3)));
        end
        if (size < 11) begin
          probe(LOAD_STORE_0, bases[size] + {mask, 12'hFFF} + 32'h1, 1'b0);
          probe(LOAD_STORE_1, bases[size] - 32'h1, 1'b0);
          probe(FETCH, bases[size], 1'b1);
        end
      end

      // ls0 and ls1 hit different variable-size entries in the same cycles
      for (int round = 0; round < 3; round++) begin
        purge_micro();
        for (int index = 0; index < 5; index++) begin
          send(LOAD_STORE_0, bases[index + 2] | 32'(round * 64), 1'b0);
          send(LOAD_STORE_1, (bases[index + 7] | 32'h1000) + 32'(round * 64), index == 4);
        end
        wait_ports();
      end
      purge_micro();
      for (int index = 0; index < 40; index++) begin
        send(LOAD_STORE_0, bases[(index % 5) + 2] | 32'(index * 64 % 4096), 1'b0);
        send(LOAD_STORE_1, bases[(index % 4) + 7] | 32'h1000, 1'b0);
      end
      wait_ports();

      // entry reads, writes and searches while both data ports miss into the array
      ports[LOAD_STORE_0].gap_percent = 10;
      ports[LOAD_STORE_1].gap_percent = 10;
      for (int index = 0; index < 600; index++) begin
        send(LOAD_STORE_0, (index % 3 == 0) ? 32'hB000_0000 + 32'(index % 4) * 32'h0010_0000 : bases[(index % 6) + 1] | 32'(index * 4),
             1'b0);
        send(LOAD_STORE_1, (index % 4 == 0) ? 32'hB000_0000 + 32'(index % 4) * 32'h0010_0000 + 32'h1000
                                            : bases[(index % 4) + 7] | 32'(index * 4), 1'b0);
      end
      for (int step = 0; step < 12; step++) begin
        write_variable(12 + (step % 4), 32'hB000_0000 + 32'(step % 4) * 32'h0010_0000, 4'd3, 1'b0, 8'h00,
                       24'h0B0000 + 24'(step * 16), attributes(4'b0000, 5'(step), 6'b000011), 1'b0, step % 5 != 4);
        read_entry(1'b1, (step * 7) % 16, 32'h0);
        search(bases[(step % 10) + 1] + 32'h123, 1'b0, 8'h00);
        read_mas();
        write_variable(3, bases[3] | 32'h0000_0000, 4'd3, 1'b0, 8'h00, rpns[3] + 24'(step << 4), attributes(4'd3, 5'd3, 6'd9));
      end
      wait_ports();
      ports[LOAD_STORE_0].gap_percent = 0;
      ports[LOAD_STORE_1].gap_percent = 0;

      // overlapping 4 KB and 64 KB entries reach the micro-TLB in both orders
      write_variable(20, 32'hC000_3000, 4'd1, 1'b0, 8'h00, 24'h055555, attributes(4'b0000, 5'b00000, 6'b000011));
      write_variable(21, 32'hC000_0000, 4'd3, 1'b0, 8'h00, 24'h0C0000, attributes(4'b1111, 5'b11111, 6'b111100));
      write_variable(22, 32'hC010_0000, 4'd3, 1'b0, 8'h00, 24'h0D0000, attributes(4'b1111, 5'b11111, 6'b111100));
      write_variable(23, 32'hC010_3000, 4'd1, 1'b0, 8'h00, 24'h066666, attributes(4'b0000, 5'b00000, 6'b000011));
      for (int order = 0; order < 2; order++) begin
        for (int pair = 0; pair < 2; pair++) begin
          purge_micro();
          overlap_mode = 1'b1;
          if (order == 0) begin
            send(LOAD_STORE_0, 32'hC000_3ABC + 32'(pair) * 32'h0010_0000, 1'b0);
            send(LOAD_STORE_0, 32'hC000_1000 + 32'(pair) * 32'h0010_0000, 1'b0);
          end else begin
            send(LOAD_STORE_0, 32'hC000_1000 + 32'(pair) * 32'h0010_0000, 1'b0);
            send(LOAD_STORE_0, 32'hC000_3ABC + 32'(pair) * 32'h0010_0000, 1'b0);
          end
          wait_ports();
          for (int index = 0; index < 8; index++) begin
            send(LOAD_STORE_0, 32'hC000_3000 + 32'(pair) * 32'h0010_0000 + 32'(index * 8), 1'b0);
            send(LOAD_STORE_1, 32'hC000_3000 + 32'(pair) * 32'h0010_0000 + 32'(index * 8), 1'b0);
            send(LOAD_STORE_0, 32'hC000_E000 + 32'(pair) * 32'h0010_0000 + 32'(index * 8), 1'b0);
          end
          wait_ports();
          overlap_mode = 1'b0;
        end
      end
      for (int index = 20; index < 24; index++) begin
        write_variable(index, 32'hC000_0000, 4'd1, 1'b0, 8'h00, 24'h0, attributes(4'b0, 5'b0, 6'b0), 1'b0, 1'b0);
      end

      install_refill_entries();
      refill_overlapping_sizes();

      // double hit in both arrays, logged over APB
      write_set_assoc(32'hD000_5000, 2, 1'b0, 8'h00, 24'h0D0005, attributes(4'b0000, 5'b00000, 6'b000011));
      write_variable(24, 32'hD000_4000, 4'd2, 1'b0, 8'h00, 24'h0E0004, attributes(4'b0000, 5'b00100, 6'b001111));
      expect_logs();
      purge_micro();
      expect_hit(LOAD_STORE_0, 32'hD000_5123, 1'b0, 24'h0E0005, attributes(4'b0000, 5'b00100, 6'b001111));
      note_lookup(32'hD000_5123, 1'b0);
      expect_logs();
      expect_hit(LOAD_STORE_0, 32'hD000_5456, 1'b0, 24'h0E0005, attributes(4'b0000, 5'b00100, 6'b001111));
      expect_logs();
      apb_write(APB_PARITY_COUNT, 32'h0);
      write_config(32'h1);
      expect_logs();
      for (int sample = 0; sample < 6; sample++) begin
        purge_micro();
        address = 32'hD000_5000 | (sample < 3 ? 32'hFFF : 32'h000);
        expect_hit(sample % 3, address, 1'b0, 24'h0E0005, attributes(4'b0000, 5'b00100, 6'b001111));
        note_lookup(address, 1'b0);
        expect_logs();
      end
      apb_write(APB_DHIT_COUNT, 32'h0);
      current().dhit_count = '0;
      current().dhit_ea = '0;
      expect_logs();
    endtask

    // parity errors injected through CONFIG

    task automatic test_parity();
      int exceptions;

      apb_expect(APB_CONFIG, 32'h1, 32'h7);
      expect_logs();

      // tag half, data half and both
      write_config(32'h3);
      apb_expect(APB_CONFIG, 32'h3, 32'h7);
      write_set_assoc(32'h8800_3000, 4, 1'b0, 8'h00, 24'h088003, attributes(4'b0000, 5'b00000, 6'b000011));
      apb_expect(APB_CONFIG, 32'h1, 32'h7);
      expect_miss(LOAD_STORE_0, 32'h8800_3010, 1'b0);
      note_lookup(32'h8800_3010, 1'b0);
      expect_logs();

      write_config(32'h5);
      write_set_assoc(32'h8800_8000, 6, 1'b0, 8'h00, 24'h088008, attributes(4'b0000, 5'b00000, 6'b110000));
      expect_miss(FETCH, 32'h8800_8FFC, 1'b0);
      note_lookup(32'h8800_8FFC, 1'b0);
      expect_logs();

      write_config(32'h7);
      write_set_assoc(32'h8801_0000, 0, 1'b0, 8'h00, 24'h088010, attributes(4'b0000, 5'b00000, 6'b000011));
      expect_miss(LOAD_STORE_1, 32'h8801_0800, 1'b0);
      note_lookup(32'h8801_0800, 1'b0);
      expect_logs();

      // a 32x46 row
      write_config(32'h3);
      write_variable(9, 32'h8900_0000, 4'd2, 1'b0, 8'h00, 24'h089000, attributes(4'b0000, 5'b00000, 6'b000011));
      expect_miss(LOAD_STORE_0, 32'h8900_2000, 1'b0);
      note_lookup(32'h8900_2000, 1'b0);
      expect_logs();
      expect_miss(FETCH, 32'h8900_3000, 1'b0);
      note_lookup(32'h8900_3000, 1'b0);
      expect_logs();

      // parity misses queued behind older misses and hits on every port
      write_set_assoc(32'h8802_0000, 0, 1'b0, 8'h00, 24'h088020, attributes(4'b0000, 5'b00000, 6'b000011));
      for (int port = 0; port < 3; port++) begin
        probe(port, 32'h8802_0000, 1'b0);
      end
      for (int port = 0; port < 3; port++) begin
        send(port, 32'h8803_0000, 1'b0);
        send(port, 32'h8803_2000, 1'b0);
        send(port, 32'h8803_4000, 1'b0);
        send(port, 32'h8802_0100, 1'b0);
        send(port, 32'h8800_3100, 1'b0);
        send(port, 32'h8802_0200, 1'b0);
        send(port, 32'h8800_3200, 1'b0);
        send(port, 32'h8802_0300, 1'b0);
        send(port, 32'h8800_3300, 1'b0);
      end
      wait_ports();
      for (int lookup = 0; lookup < 9; lookup++) begin
        note_lookup(32'h8800_3100, 1'b0);
      end
      expect_logs();
      apb_write(APB_DHIT_COUNT, 32'h0);
      expect_logs();

      // a search meets the bad way
      search(32'h8800_3000, 1'b0, 8'h00);
      current().note_lookup(32'h8800_3000, current().lookup(32'h8800_3000, 1'b0, 1'b1));
      expect_logs();

      // a bad tag half in a way that is read but does not match, with another way answering and with none
      write_set_assoc(32'h8C05_B000, 6, 1'b0, 8'h00, 24'h08C05B, attributes(4'b0000, 5'b00000, 6'b001100));
      write_config(32'h3);
      write_set_assoc(32'h8B05_B000, 1, 1'b0, 8'h00, 24'h08B05B, attributes(4'b0000, 5'b00000, 6'b000011));
      exceptions = parity_exceptions;
      expect_hit(LOAD_STORE_0, 32'h8C05_B010, 1'b0, 24'h08C05B, attributes(4'b0000, 5'b00000, 6'b001100));
      note_lookup(32'h8C05_B010, 1'b0);
      expect_logs();
      expect_hit(LOAD_STORE_0, 32'h8C05_B020, 1'b0, 24'h08C05B, attributes(4'b0000, 5'b00000, 6'b001100));
      check(ports[LOAD_STORE_0].last_response.latency == 1, "a hit beside a way with a bad tag half was not refilled");
      check(parity_exceptions == exceptions, "exc_parity rose for a hit beside a way with a bad tag half");
      expect_miss(LOAD_STORE_1, 32'h8D05_B030, 1'b0);
      note_lookup(32'h8D05_B030, 1'b0);
      check(current().parity_log == 32'h8010_2D01, "the model did not log the bad tag half of set 5B way 1");
      expect_logs();
      check(parity_exceptions == exceptions + 1, "a miss that read a bad tag half did not raise exc_parity once");
      search(32'h8D05_B000, 1'b0, 8'h00);
      current().note_lookup(32'h8D05_B000, current().lookup(32'h8D05_B000, 1'b0, 1'b1));
      expect_logs();
      check(parity_exceptions == exceptions + 2, "a search miss that read a bad tag half did not raise exc_parity");
      search(32'h8C05_B000, 1'b0, 8'h00);
      current().note_lookup(32'h8C05_B000, current().lookup(32'h8C05_B000, 1'b0, 1'b1));
      expect_logs();
      check(parity_exceptions == exceptions + 2, "exc_parity rose for a search hit beside a way with a bad tag half");
      read_mas();

      // the same for a word written with V clear, in bank 0
      write_config(32'h3);
      write_set_assoc(32'h8E0A_4000, 7, 1'b0, 8'h00, 24'h08E0A4, attributes(4'b0000, 5'b00000, 6'b000011), 1'b0);
      expect_miss(FETCH, 32'h8F0A_4000, 1'b0);
      note_lookup(32'h8F0A_4000, 1'b0);
      check(current().parity_log == 32'h8000_5207, "the model did not log the bad tag half of set A4 way 7");
      expect_logs();
      check(parity_exceptions == exceptions + 3, "a miss that read an invalid word with a bad tag half did not raise exc_parity");

      // a bad data half is reported only by a way that matches
      expect_miss(LOAD_STORE_0, 32'h8F00_8000, 1'b0);
      note_lookup(32'h8F00_8000, 1'b0);
      expect_logs();
      check(parity_exceptions == exceptions + 3, "exc_parity rose for a bad data half in a way that does not match");

      // an invalidated word is all zeros, so the bad tag half goes with it
      local_invalidate(INVALIDATE_ADDRESS, 32'h8B05_B000, 1'b0, 8'h00);
      run(OP_SYNC, 32'h0, 32'h0);
      expect_miss(LOAD_STORE_1, 32'h8D05_B040, 1'b0);
      note_lookup(32'h8D05_B040, 1'b0);
      expect_logs();
      check(parity_exceptions == exceptions + 3, "exc_parity rose after the word with the bad tag half was invalidated");

      // a good protected variable-size entry over a bad way answers and refills
      write_variable(10, 32'h8A00_0000, 4'd2, 1'b0, 8'h00, 24'h08A000, attributes(4'b0000, 5'b01010, 6'b010101), 1'b1);
      write_config(32'h3);
      write_set_assoc(32'h8A00_2000, 1, 1'b0, 8'h00, 24'h0AAAAA, attributes(4'b0000, 5'b00000, 6'b000011));
      purge_micro();
      expect_hit(LOAD_STORE_0, 32'h8A00_2345, 1'b0, 24'h08A002, attributes(4'b0000, 5'b01010, 6'b010101));
      note_lookup(32'h8A00_2345, 1'b0);
      expect_hit(LOAD_STORE_0, 32'h8A00_2346, 1'b0, 24'h08A002, attributes(4'b0000, 5'b01010, 6'b010101));
      check(ports[LOAD_STORE_0].last_response.latency == 1, "the protected entry was not refilled into the micro-TLB");
      expect_logs();

      // with checking off the bad way answers, and a purge follows so no such refill stays
      write_config(32'h0);
      expect_hit(LOAD_STORE_1, 32'h8800_3000, 1'b0, 24'h088003, attributes(4'b0000, 5'b00000, 6'b000011));
      write_config(32'h1);
      purge_micro();
      expect_miss(LOAD_STORE_1, 32'h8800_3000, 1'b0);
      note_lookup(32'h8800_3000, 1'b0);
      expect_logs();

      // clearing the log, then a rewrite repairs the entry
      apb_write(APB_PARITY_COUNT, 32'h1234);
      current().parity_count = '0;
      current().parity_log = '0;
      expect_logs();
      write_set_assoc(32'h8800_3000, 4, 1'b0, 8'h00, 24'h088003, attributes(4'b0000, 5'b00000, 6'b000011));
      expect_hit(LOAD_STORE_0, 32'h8800_3000, 1'b0, 24'h088003, attributes(4'b0000, 5'b00000, 6'b000011));
      expect_logs();

      data_half_with_v_clear();
      two_errors_in_one_cycle();
      log_saturation();
      config_enable_purge();
      config_enable_in_flight();
      config_enable_sync_restart();
      inject_behind_invalidation();
    endtask

    // an entry write held behind a fabric invalidation by ID takes the inject at its decode, so inject 3
    // written while it waits is left for the next entry write. start is the edge that accepts the
    // invalidation, and the model takes each inject at the acceptance of the write, one edge before its decode
    task automatic inject_behind_invalidation();
      logic [31:0] held_page;
      logic [31:0] next_page;
      logic [31:0] empty_page;
      logic [14:0] attr;
      int start;
      int config_edge;
      int exceptions;

      held_page = 32'h9C04_E000;
      next_page = 32'h9C04_F000;
      empty_page = 32'h9D04_F010;
      attr = attributes(4'b0000, 5'b00000, 6'b000011);
      apb_write(APB_PARITY_COUNT, 32'h0);
      current().parity_count = '0;
      current().parity_log = '0;
      expect_logs();

      write_config(32'h5);
      expect_config();
      push_entry_registers(1'b0, 7, held_page, 4'd1, 1'b0, 8'h00, 24'h09C04E, attr, 1'b0, 1'b1);
      wait_commands();
      settle();

      start = cycle + 3;
      wait_edge(start - 2);
      push_fabric(INVALIDATE_ID, 32'h0, 1'b0, 8'h5A);
      wait_edge(start + 1);
      void'(push_command(OP_WRITE_ENTRY, 32'h0, 32'h0));
      wait_edge(start + 3);
      expect_edge(last_fabric_accept_cycle, start, "the invalidation by ID");
      expect_edge(command_accept_cycle, start + 3, "the entry write of set 4E way 7");

      // inject 2 taken while the write waits, then inject 3 written
      expect_config();
      write_config(32'h7);
      config_edge = cycle - start;
      expect_config();
      check(command_pending, $sformatf("the entry write of set 4E way 7 was answered before the CONFIG write ended at edge %0d",
                                       config_edge));
      wait_commands();
      $display("parity inject behind an invalidation by ID: entry write accepted at edge 3, CONFIG 7 written by edge %0d, answered at edge %0d",
               config_edge, command_response_cycle - start);
      expect_config();
      fabric_sync();

      // a variable-size write with an illegal size ends in an error and leaves inject 3
      write_variable(31, 32'h9C00_0000, 4'd12, 1'b0, 8'h00, 24'h09C000, attr);
      check(command_results[commands_issued - 1].error, "the variable-size write of size 12 did not end in an error");
      expect_config();

      write_set_assoc(next_page, 0, 1'b0, 8'h00, 24'h09C04F, attr, 1'b0);
      expect_config();
      check(current().config_value() == 32'h1, "the model left an inject pending after the write of set 4F way 0");

      // bad data half of the held write, then the bad tag half of the next one read beside an empty page
      exceptions = parity_exceptions;
      expect_array_miss(LOAD_STORE_0, held_page + 32'h10, 1'b0);
      note_lookup(held_page + 32'h10, 1'b0);
      check(current().parity_log == 32'h8000_2707, "the model did not log the bad data half of set 4E way 7");
      expect_logs();
      check(parity_exceptions == exceptions + 1, "the miss that read the bad data half of set 4E way 7 did not raise exc_parity once");
      expect_array_miss(LOAD_STORE_1, empty_page, 1'b0);
      note_lookup(empty_page, 1'b0);
      check(current().parity_log == 32'h8010_2700, "the model did not log the bad tag half of set 4F way 0");
      expect_logs();
      check(parity_exceptions == exceptions + 2, "the miss that read the bad tag half of set 4F way 0 did not raise exc_parity once");

      write_set_assoc(held_page, 7, 1'b0, 8'h00, 24'h0, attr, 1'b0);
      write_set_assoc(next_page, 0, 1'b0, 8'h00, 24'h0, attr, 1'b0);
      apb_write(APB_PARITY_COUNT, 32'h0);
      current().parity_count = '0;
      current().parity_log = '0;
      expect_logs();
    endtask

    // a page refilled while checking is off must not be answered by a micro-TLB once checking is
    // on. every other CONFIG write leaves the micro-TLBs as they are
    task automatic config_enable_purge();
      logic [31:0] kept_fetch;
      logic [31:0] kept_data;
      logic [31:0] bad_fetch;
      logic [31:0] bad_data;
      logic [31:0] writes[$];
      logic [14:0] attr;
      int exceptions;

      kept_fetch = 32'h9A0C_0000;
      kept_data = 32'h9A0C_1000;
      bad_fetch = 32'h9A0C_2000;
      bad_data = 32'h9A0C_3000;
      attr = attributes(4'b0000, 5'b00000, 6'b000011);

      // bad words written with checking on, then the good pages refilled
      write_config(32'h5);
      write_set_assoc(bad_fetch, 3, 1'b0, 8'h00, 24'h09A0C2, attr);
      write_config(32'h3);
      write_set_assoc(bad_data, 3, 1'b0, 8'h00, 24'h09A0C3, attr);
      write_set_assoc(kept_fetch, 2, 1'b0, 8'h00, 24'h09A0C0, attr);
      write_set_assoc(kept_data, 2, 1'b0, 8'h00, 24'h09A0C1, attr);
      expect_second_level(FETCH, kept_fetch + 32'h10, 1'b0, "CONFIG purge, first fetch of the kept page");
      expect_second_level(LOAD_STORE_0, kept_data + 32'h10, 1'b0, "CONFIG purge, first load of the kept page");

      // 1 to 1, inject set and cleared, 1 to 0, 0 to 0, and inject with checking off
      writes = '{32'h1, 32'h3, 32'h1, 32'h0, 32'h0, 32'h4};
      foreach (writes[index]) begin
        write_config(writes[index]);
        check(!config_purged, $sformatf("the model purges the micro-TLBs for CONFIG write %0h", writes[index]));
        expect_micro_hit(FETCH, kept_fetch + 32'h20, 1'b0, $sformatf("CONFIG write %0h purged the fetch micro-TLB", writes[index]));
        expect_micro_hit(LOAD_STORE_1, kept_data + 32'h20, 1'b0, $sformatf("CONFIG write %0h purged the data micro-TLB", writes[index]));
      end

      // only CONFIG purges: another core-side write with bit 0 set, while checking is off
      apb_write(APB_PARITY_COUNT, 32'h1);
      current().parity_count = '0;
      current().parity_log = '0;
      expect_micro_hit(FETCH, kept_fetch + 32'h28, 1'b0, "a PARITY_COUNT write purged the fetch micro-TLB");
      expect_micro_hit(LOAD_STORE_1, kept_data + 32'h28, 1'b0, "a PARITY_COUNT write purged the data micro-TLB");
      expect_logs();

      // with checking off the bad data half of the fetch page and the bad tag half of the data page
      // go unseen, and both pages are refilled
      expect_hit(FETCH, bad_fetch + 32'h10, 1'b0, 24'h09A0C2, attr);
      expect_micro_hit(FETCH, bad_fetch + 32'h20, 1'b0, "CONFIG purge, bad page refilled with checking off");
      expect_hit(LOAD_STORE_0, bad_data + 32'h10, 1'b0, 24'h09A0C3, attr);
      expect_micro_hit(LOAD_STORE_1, bad_data + 32'h20, 1'b0, "CONFIG purge, bad page refilled with checking off");
      expect_micro_hit(FETCH, kept_fetch + 32'h30, 1'b0, "CONFIG purge, kept page before checking is turned on");
      expect_micro_hit(LOAD_STORE_0, kept_data + 32'h30, 1'b0, "CONFIG purge, kept page before checking is turned on");

      // checking on: both bad pages miss from the second level with exc_parity
      exceptions = parity_exceptions;
      write_config(32'h1);
      check(config_purged, "the model keeps the micro-TLBs over the CONFIG write that turns checking on");
      expect_second_level(FETCH, bad_fetch + 32'h30, 1'b0, "CONFIG write 0 to 1 left the bad page in the fetch micro-TLB");
      check(ports[FETCH].last_response.miss, "the bad fetch page hit after checking was turned on");
      note_lookup(bad_fetch + 32'h30, 1'b0);
      expect_logs();
      check(parity_exceptions == exceptions + 1, "exc_parity was not raised once for the bad fetch page after checking was turned on");
      expect_second_level(LOAD_STORE_1, bad_data + 32'h30, 1'b0, "CONFIG write 0 to 1 left the bad page in the data micro-TLB");
      check(ports[LOAD_STORE_1].last_response.miss, "the bad data page hit after checking was turned on");
      note_lookup(bad_data + 32'h30, 1'b0);
      expect_logs();
      check(parity_exceptions == exceptions + 2, "exc_parity was not raised once for the bad data page after checking was turned on");

      // the good pages were purged too, and refill again
      expect_second_level(FETCH, kept_fetch + 32'h40, 1'b0, "CONFIG write 0 to 1 left the kept page in the fetch micro-TLB");
      expect_micro_hit(FETCH, kept_fetch + 32'h50, 1'b0, "CONFIG purge, kept page refilled after checking was turned on");
      expect_second_level(LOAD_STORE_0, kept_data + 32'h40, 1'b0, "CONFIG write 0 to 1 left the kept page in the data micro-TLB");
      expect_micro_hit(LOAD_STORE_1, kept_data + 32'h50, 1'b0, "CONFIG purge, kept page refilled after checking was turned on");

      // bad words and count cleared
      write_set_assoc(bad_fetch, 3, 1'b0, 8'h00, 24'h0, attr, 1'b0);
      write_set_assoc(bad_data, 3, 1'b0, 8'h00, 24'h0, attr, 1'b0);
      apb_write(APB_PARITY_COUNT, 32'h0);
      current().parity_count = '0;
      current().parity_log = '0;
      expect_logs();
    endtask

    bit config_access_done;
    int config_kept_offset;
    bit config_purge_found;

    // the setup phase of the write is driven two pclk edges from now, with that edge 0.4 to 0.5 of a clk
    // period after a clk edge. that keeps each pclk edge of the access clear of the clk edges, so the
    // write lands on the same clk edge, counted from first_edge, in every call
    task automatic start_config_write(logic [31:0] value, output int first_edge, output int setup_edge);
      realtime setup_time;
      realtime phase;
      forever begin
        @(posedge pclk);
        #0.001;
        setup_time = $realtime - 0.001 + 2.0 * PCLK_PERIOD_NS;
        phase = setup_time - clk_rise_time;
        phase = phase - clk_rise_period * $floor(phase / clk_rise_period);
        if (phase >= 0.4 * clk_rise_period && phase < 0.5 * clk_rise_period) break;
      end
      first_edge = cycle + int'($floor((setup_time - clk_rise_time) / clk_rise_period)) + 1;
      setup_edge = pclk_edges + 3;
      config_access_done = 1'b0;
      fork
        begin
          @(posedge pclk);
          #0.001;
          apb_write(APB_CONFIG, value);
          config_access_done = 1'b1;
        end
      join_none
    endtask

    task automatic finish_config_write(logic [31:0] value, int setup_edge);
      `WAIT_FOR(config_access_done, 100, "the CONFIG write to complete")
      expect_edge(apb_setup_edge, setup_edge, "the setup phase of the CONFIG write");
      wait_ports();
      config_written(value);
    endtask

    // a miss of X accepted offset edges after the first clk edge of the CONFIG write that turns checking on.
    // X refilled before the purge is cleared by it, X in flight across it is not kept, and X looked up
    // after it is kept, so X must stay out of the micro-TLB up to some offset and be kept from there on
    task automatic config_enable_in_flight();
      localparam int SWEEP_LENGTH = 43;
      logic [31:0] pages[2];
      logic [23:0] rpns[2];
      int sweep_ports[2];
      logic [14:0] attr;
      bit kept[2][SWEEP_LENGTH];
      int first_offset;
      int last_offset;
      int first_kept[2];
      int first_edge;
      int setup_edge;
      int accepts[2];
      port_state state;

      // fetch page in bank 0, data page in bank 1, so both misses go to the arrays in one cycle
      pages = '{32'h9B2C_6000, 32'h9B2C_7000};
      rpns = '{24'h09B2C6, 24'h09B2C7};
      sweep_ports = '{FETCH, LOAD_STORE_0};
      attr = attributes(4'b0000, 5'b00000, 6'b000011);
      write_set_assoc(pages[0], 2, 1'b0, 8'h00, rpns[0], attr);
      write_set_assoc(pages[1], 2, 1'b0, 8'h00, rpns[1], attr);

      // the setup phase is sampled one pclk period after first_edge, so the purge moves with the clock ratio
      first_offset = int'($ceil(PCLK_PERIOD_NS / clk_period_ns)) - 22;
      last_offset = first_offset + SWEEP_LENGTH - 1;

      for (int offset = first_offset; offset <= last_offset; offset++) begin
        write_config(32'h0);
        check(!config_purged, "the model purges the micro-TLBs for a CONFIG write that turns checking off");
        purge_micro();
        settle();

        start_config_write(32'h1, first_edge, setup_edge);
        wait_edge(first_edge + offset - 2);
        for (int index = 0; index < 2; index++) begin
          send(sweep_ports[index], pages[index] + 32'h10, 1'b0);
        end
        wait_edge(first_edge + offset);
        for (int index = 0; index < 2; index++) begin
          accepts[index] = ports[sweep_ports[index]].last_accept_cycle;
        end
        finish_config_write(32'h1, setup_edge);

        for (int index = 0; index < 2; index++) begin
          state = ports[sweep_ports[index]];
          expect_edge(accepts[index], first_edge + offset, $sformatf("the %s miss of %08h", port_name(sweep_ports[index]), pages[index]));
          check(!state.last_response.miss && state.last_response.rpn == rpns[index] && state.last_response.attr == attr
                && state.last_response.latency == second_level_latency,
                $sformatf("CONFIG enable with a %s miss of %08h at offset %0d: answered %s RPN %06h at latency %0d, not a second-level hit",
                          port_name(sweep_ports[index]), pages[index], offset, state.last_response.miss ? "miss" : "hit",
                          state.last_response.rpn, state.last_response.latency));
        end
        for (int index = 0; index < 2; index++) begin
          state = ports[sweep_ports[index]];
          expect_hit(sweep_ports[index], pages[index] + 32'h20, 1'b0, rpns[index], attr);
          check(state.last_response.latency == 1 || state.last_response.latency == second_level_latency,
                $sformatf("%s probe of %08h answered at latency %0d", port_name(sweep_ports[index]), pages[index],
                          state.last_response.latency));
          kept[index][offset - first_offset] = state.last_response.latency == 1;
        end
      end

      // not kept up to some offset, kept from there on, and both seen
      for (int index = 0; index < 2; index++) begin
        string outcomes;
        outcomes = "";
        first_kept[index] = last_offset + 1;
        for (int offset = last_offset; offset >= first_offset; offset--) begin
          if (!kept[index][offset - first_offset]) break;
          first_kept[index] = offset;
        end
        for (int offset = first_offset; offset <= last_offset; offset++) begin
          outcomes = {outcomes, kept[index][offset - first_offset] ? "k" : "-"};
        end
        $display("CONFIG enable purge, %s miss of X at offsets %0d to %0d (k kept): %s", port_name(sweep_ports[index]),
                 first_offset, last_offset, outcomes);
        if (first_kept[index] == first_offset) begin
          fail($sformatf("%s kept X at every offset from %0d to %0d, so the CONFIG write that turned checking on purged nothing",
                         port_name(sweep_ports[index]), first_offset, last_offset));
        end else if (first_kept[index] > last_offset) begin
          fail($sformatf("%s kept X at no offset from %0d to %0d, not even after the CONFIG write had landed",
                         port_name(sweep_ports[index]), first_offset, last_offset));
        end else begin
          for (int offset = first_offset; offset < first_kept[index]; offset++) begin
            if (kept[index][offset - first_offset]) begin
              fail($sformatf("%s kept X accepted at offset %0d, but not X accepted at offset %0d, later",
                             port_name(sweep_ports[index]), offset, first_kept[index] - 1));
            end
          end
        end
      end
      config_kept_offset = first_kept[0] < first_kept[1] ? first_kept[0] : first_kept[1];
      config_purge_found = config_kept_offset > first_offset && config_kept_offset <= last_offset;
    endtask

    // misses of unmapped pages on ls1 from 14 edges before the first clk edge of the CONFIG write, and a
    // fabric invalidation with its sync accepted lead edges before the last miss surely ahead of the purge
    task automatic sync_across_config_write(logic [31:0] value, int lead, output int ack_edge, output int last_load);
      int first_edge;
      int setup_edge;
      int before_purge;
      int accept;
      port_state state;

      state = ports[LOAD_STORE_1];
      write_config(32'h0);
      purge_micro();
      settle();
      state.history.delete();
      state.keep_history = 1'b1;

      start_config_write(value, first_edge, setup_edge);
      before_purge = first_edge + config_kept_offset - 2;
      wait_edge(first_edge - 16);
      for (int index = 0; index < 48; index++) begin
        send(LOAD_STORE_1, 32'h9B2D_8000 + 32'(index % 8) * 32'h1000 + 32'(index * 16), 1'b0);
      end
      wait_edge(before_purge - lead - 2);
      push_fabric(INVALIDATE_ADDRESS, 32'h9B2E_0000, 1'b0, 8'h00, 1'b0, 1'b1);
      wait_edge(before_purge - lead);
      expect_edge(last_fabric_accept_cycle, before_purge - lead, "the fabric invalidation");
      finish_sync();
      finish_config_write(value, setup_edge);
      state.keep_history = 1'b0;

      // edges from the last miss surely ahead of the purge
      last_load = -1000;
      foreach (state.history[index]) begin
        accept = state.history[index].load_edge - state.history[index].latency;
        check(state.history[index].miss, $sformatf("ls1 hit an unmapped page in the sync case, accepted at edge %0d", accept));
        if (accept <= before_purge && state.history[index].load_edge - before_purge > last_load) begin
          last_load = state.history[index].load_edge - before_purge;
        end
      end
      ack_edge = sync_ack_cycle - before_purge;
      if (trace) $display("CONFIG %0h, invalidation %0d edges ahead: fab_sync_ack at %0d, last answer at %0d, from the last miss ahead of the purge",
                          value, lead, ack_edge, last_load);
    endtask

    // a fabric invalidation purges while ls1 streams misses, and its sync still waits for them when the
    // CONFIG write that turns checking on purges again. that purge restarts the wait, so every ls1 miss
    // accepted before it must be answered before fab_sync_ack. each placement of the invalidation is run
    // first with a CONFIG write that leaves checking off. the rule is checked only where that run shows
    // the sync still waiting two edges after the purge, and at least one such run must acknowledge
    // before the last of those answers, or the restart is never tested
    task automatic config_enable_sync_restart();
      int plain_ack;
      int plain_load;
      int purged_ack;
      int purged_load;
      int checked;
      int sensitive;

      if (!config_purge_found) begin
        fail("the sync case cannot be placed, because the CONFIG sweep found no edge from which X is kept");
        return;
      end
      checked = 0;
      sensitive = 0;
      for (int lead = 10; lead <= 18; lead++) begin
        sync_across_config_write(32'h0, lead, plain_ack, plain_load);
        sync_across_config_write(32'h1, lead, purged_ack, purged_load);
        if (plain_ack >= 4) begin
          checked++;
          if (plain_ack <= plain_load) sensitive++;
          check(purged_ack > purged_load,
                $sformatf("invalidation %0d edges ahead: fab_sync_ack at %0d, not after the answer at %0d to the last miss ahead of the CONFIG purge",
                          lead, purged_ack, purged_load));
        end
      end
      $display("CONFIG enable purge during a sync: %0d placements checked, %0d of them acknowledged before the last answer without the purge",
               checked, sensitive);
      check(sensitive > 0, "the sync case tests nothing: with no CONFIG purge the acknowledge still waited for every miss");
    endtask

    // a bad data half in a word with V clear is not reported, because the word cannot match
    task automatic data_half_with_v_clear();
      int exceptions;
      exceptions = parity_exceptions;
      write_config(32'h5);
      write_set_assoc(32'h9104_6000, 2, 1'b0, 8'h00, 24'h091046, attributes(4'b0000, 5'b00000, 6'b000011), 1'b0);
      expect_array_miss(LOAD_STORE_0, 32'h9104_6010, 1'b0);
      note_lookup(32'h9104_6010, 1'b0);
      expect_logs();
      expect_array_miss(FETCH, 32'h9104_6FF0, 1'b0);
      note_lookup(32'h9104_6FF0, 1'b0);
      expect_logs();
      search(32'h9104_6020, 1'b0, 8'h00);
      current().note_lookup(32'h9104_6020, current().lookup(32'h9104_6020, 1'b0, 1'b1));
      expect_logs();
      check(parity_exceptions == exceptions, "exc_parity rose for a bad data half in a word with V clear");
    endtask

    // ls0 and ls1 miss into opposite banks in one cycle. pair 0 and 1 read a bad tag half in both banks,
    // from either port, and pair 2 in bank 1 alone
    task automatic two_errors_in_one_cycle();
      logic [31:0] bank0_ea;
      logic [31:0] bank1_ea;
      int bank0_port;
      int bank1_port;
      int exceptions;

      write_config(32'h3);
      write_set_assoc(32'h9502_4000, 5, 1'b0, 8'h00, 24'h095024, attributes(4'b0000, 5'b00000, 6'b000011));
      write_config(32'h3);
      write_set_assoc(32'h9503_5000, 3, 1'b0, 8'h00, 24'h095035, attributes(4'b0000, 5'b00000, 6'b000011));

      for (int pair = 0; pair < 3; pair++) begin
        bank0_ea = (pair == 2 ? 32'h9402_6000 : 32'h9402_4000) + 32'(pair * 16);
        bank1_ea = 32'h9403_5000 + 32'(pair * 16);
        bank0_port = pair == 1 ? LOAD_STORE_1 : LOAD_STORE_0;
        bank1_port = pair == 1 ? LOAD_STORE_0 : LOAD_STORE_1;
        apb_write(APB_PARITY_COUNT, 32'h0);
        current().parity_count = '0;
        current().parity_log = '0;
        settle();

        exceptions = parity_exceptions;
        send(bank0_port, bank0_ea, 1'b0);
        send(bank1_port, bank1_ea, 1'b0);
        wait_ports();
        check(ports[bank0_port].last_accept_cycle == ports[bank1_port].last_accept_cycle,
              $sformatf("pair %0d: the requests for %08h and %08h were accepted at different edges", pair, bank0_ea, bank1_ea));
        check_shared_cycle(ports[LOAD_STORE_0].last_response, ports[LOAD_STORE_1].last_response, second_level_latency,
                           $sformatf("pair %0d, %08h and %08h", pair, bank0_ea, bank1_ea));
        current().note_lookup_pair(bank0_ea, current().translate(bank0_ea, 1'b0), bank1_ea, current().translate(bank1_ea, 1'b0));
        check(current().parity_count == 16'd1, "the model counted other than one parity event for the pair");
        expect_logs();
        check(parity_exceptions == exceptions + 1, $sformatf("pair %0d: exc_parity was high for %0d cycles, not 1", pair,
                                                             parity_exceptions - exceptions));
      end
    endtask

    // both counters stop at 0xFFFF. every lookup of the stream hits in both arrays beside a way with a
    // bad tag half, so each adds one parity and one double-hit event. ls0 cycles through as many pages
    // as the data micro-TLB holds plus the refills still in flight at a compare, so that the round-robin
    // victim has evicted each page before it is asked for again and every request misses
    int saturation_pages;

    function automatic logic [31:0] saturation_address(int lookup);
      return 32'h9606_0000 + 32'(lookup % saturation_pages) * 32'h1000 + 32'(((lookup / saturation_pages) % 64) * 64);
    endfunction

    task automatic log_saturation();
      logic [31:0] page;
      logic [31:0] address;
      int total;

      // one variable-size entry per page, and entry 0 is the boot entry
      saturation_pages = DATA_UTLB_ENTRIES + second_level_latency;
      if (saturation_pages > 31) begin
        fail($sformatf("the saturating stream needs %0d variable-size entries, more than 31", saturation_pages));
        return;
      end
      for (int index = 0; index < saturation_pages; index++) begin
        page = saturation_address(index);
        write_set_assoc(page, 0, 1'b0, 8'h00, 24'h096060 + 24'(index), attributes(4'b0000, 5'b00000, 6'b000011));
        write_config(32'h3);
        write_set_assoc(page + 32'h0100_0000, 1, 1'b0, 8'h00, 24'h097060 + 24'(index), attributes(4'b0000, 5'b00000, 6'b000011));
        write_variable(index + 1, page, 4'd1, 1'b0, 8'h00, 24'h0A6060 + 24'(index), attributes(4'b0000, 5'b00100, 6'b001111));
      end
      apb_write(APB_PARITY_COUNT, 32'h0);
      apb_write(APB_DHIT_COUNT, 32'h0);
      current().parity_count = '0;
      current().parity_log = '0;
      current().dhit_count = '0;
      current().dhit_ea = '0;
      purge_micro();
      settle();

      total = 0;
      for (int step = 0; step < 3; step++) begin
        int count;
        case (step)
          0: count = 16'hFFFE;
          1: count = 1;
          default: count = 3;
        endcase
        for (int lookup = total; lookup < total + count; lookup++) begin
          send(LOAD_STORE_0, saturation_address(lookup), 1'b0);
        end
        `WAIT_FOR(port_idle(LOAD_STORE_0), 80000, "the saturating stream to drain")
        for (int lookup = total; lookup < total + count; lookup++) begin
          address = saturation_address(lookup);
          current().note_lookup(address, current().translate(address, 1'b0));
        end
        total += count;
        expect_logs();
      end
      check(current().parity_count == 16'hFFFF && current().dhit_count == 16'hFFFF && current().dhit_ea == saturation_address(total - 1),
            "the model did not saturate both counters");

      apb_write(APB_PARITY_COUNT, 32'h0);
      current().parity_count = '0;
      current().parity_log = '0;
      expect_logs();
      apb_write(APB_DHIT_COUNT, 32'h0);
      current().dhit_count = '0;
      current().dhit_ea = '0;
      expect_logs();
    endtask

    // core reset alone

    task automatic install_reset_set();
      write_register(PID0, 32'h21);
      for (int page = 0; page < 6; page++) begin
        write_set_assoc(32'h0050_0000 + 32'(page) * 32'h1000, page, page % 2, page < 3 ? 8'h21 : 8'h00, 24'h050000 + 24'(page),
                        attributes(4'b0000, 5'b00000, 6'b010101));
      end
      write_variable(1, 32'h0060_0000, 4'd3, 1'b0, 8'h00, 24'h060000, attributes(4'b0000, 5'b00000, 6'b010101), 1'b1);
      write_variable(30, 32'h0070_0000, 4'd4, 1'b1, 8'h21, 24'h070000, attributes(4'b0000, 5'b00000, 6'b010101));
    endtask

    task automatic keep_presented_only();
      for (int port = 0; port < 3; port++) begin
        port_state state;
        state = ports[port];
        while (state.stimulus.size() > (state.presenting ? 1 : 0)) void'(state.stimulus.pop_back());
      end
    endtask

    task automatic test_core_reset();
      logic [31:0] value;
      logic [31:0] fetch_pages[$];
      logic [31:0] load_pages[$];

      install_reset_set();
      write_config(32'h0);
      fetch_pages = '{32'h0050_0000, 32'h0050_2000, 32'h0060_0000};
      load_pages = '{32'h0050_1000, 32'h0050_3000, 32'h0050_4000, 32'h0060_4000};

      // rst_n during translation traffic, with every port offering through the reset
      push_stream(FETCH, fetch_pages, 1'b0, 400, 128);
      push_stream(LOAD_STORE_0, load_pages, 1'b0, 400, 128);
      push_stream(LOAD_STORE_1, fetch_pages, 1'b1, 400, 128);
      for (int index = 0; index < 40; index++) begin
        void'(push_command(OP_READ_REGISTER, 32'(index % 4), 32'h0));
      end
      wait_cycles(37 + $urandom_range(20));
      assert_core_reset();
      keep_presented_only();
      while (command_stimulus.size() > (command_presenting ? 1 : 0)) void'(command_stimulus.pop_back());
      commands_issued = commands_completed + command_stimulus.size() + (command_pending ? 1 : 0);
      push_fabric(2'd3, 32'h0, 1'b0, 8'h00);
      send(FETCH, 32'hFFFF_FFFC, 1'b0);
      send(LOAD_STORE_0, 32'h0050_1000, 1'b0);
      send(LOAD_STORE_1, 32'hFFFF_F800, 1'b0);

      // during rst_n the core-side registers end in an error and the apb side answers
      wait_cycles(4);
      apb_read(APB_CONFIG, value, 1'b1);
      apb_read(APB_PARITY_COUNT, value, 1'b1);
      apb_write(APB_DHIT_COUNT, 32'h0, 1'b1);
      apb_expect(APB_ID, 32'h4D54_0001);
      apb_write(APB_SENSOR_CTRL, 32'h0000_1500);
      apb_expect(APB_SENSOR_CTRL, 32'h0000_1500, 32'h0000_3F01);
      release_core_reset();
      wait_core_ready();
      wait_ports();
      wait_commands();
      wait_fabric();

      // reset values, the boot entry and nothing else
      expect_hit(FETCH, 32'hFFFF_FFFC, 1'b0, BOOT_RPN, BOOT_ATTR);
      expect_hit(LOAD_STORE_0, 32'hFFFF_F000, 1'b0, BOOT_RPN, BOOT_ATTR);
      expect_miss(LOAD_STORE_1, 32'hFFFF_E000, 1'b0);
      expect_miss(FETCH, 32'hFFFF_FFFC, 1'b1);
      for (int page = 0; page < 6; page++) begin
        expect_miss(page % 3, 32'h0050_0000 + 32'(page) * 32'h1000, page % 2);
      end
      expect_miss(LOAD_STORE_0, 32'h0060_0000, 1'b0);
      expect_miss(LOAD_STORE_1, 32'h0070_0000, 1'b1);
      apb_expect(APB_CONFIG, 32'h1, 32'h7);
      expect_logs();
      read_mas();
      for (int number = 8; number <= 10; number++) begin
        read_register(number, value);
        check(value == 32'h0, $sformatf("PID%0d reads %08h after reset", number - 8, value));
      end
      for (int index = 0; index < 32; index++) begin
        read_entry(1'b1, index, 32'h0);
      end
      for (int set = 0; set < 256; set++) begin
        void'(push_command(OP_WRITE_REGISTER, MAS2, {12'h0, 8'(set), 12'h0}));
        for (int way = 0; way < 8; way++) begin
          void'(push_command(OP_WRITE_REGISTER, MAS0, {3'b0, 1'b0, 7'b0, 5'(way), 16'b0}));
          void'(push_command(OP_READ_ENTRY, 32'h0, 32'h0));
          void'(push_command(OP_READ_REGISTER, MAS1, 32'h0));
        end
        if (set % 16 == 15) wait_commands();
      end
      wait_commands();

      // rst_n during an invalidate-all with a sync pending
      install_reset_set();
      push_fabric(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00, 1'b0, 1'b1);
      wait_fabric();
      wait_cycles(40);
      assert_core_reset();
      wait_cycles(3);
      release_core_reset();
      for (int port = 0; port < 3; port++) begin
        send(port, 32'hFFFF_FFF0, 1'b0);
      end
      finish_sync();
      wait_core_ready();
      wait_ports();
      expect_miss(LOAD_STORE_0, 32'h0050_0000, 1'b0);

      // a sync first raised while rst_n is low
      install_reset_set();
      assert_core_reset();
      wait_cycles(2);
      sync_request = 1'b1;
      wait_cycles(6);
      release_core_reset();
      finish_sync();
      wait_core_ready();
      expect_hit(FETCH, 32'hFFFF_F123, 1'b0, BOOT_RPN, BOOT_ATTR);
      expect_miss(LOAD_STORE_1, 32'h0060_0000, 1'b0);
    endtask

    task automatic expect_ready_rise(int edge_number, string mode);
      for (int index = 0; index < 5; index++) begin
        check(ready_rise[index] == edge_number, $sformatf("ready %0d rose at edge %0d after rst_n was released in %s, not %0d",
                                                          index, ready_rise[index], mode, edge_number));
      end
    endtask

    // scan controls at the ports. both resets are asserted while the controls move, because scan_en
    // shifts every flop of the netlist. the monitor holds scan_out low while test_mode is low and every
    // ready low under reset
    task automatic test_scan_mode();
      install_reset_set();
      expect_hit(LOAD_STORE_1, 32'h0050_3000, 1'b1, 24'h050003, attributes(4'b0000, 5'b00000, 6'b010101));
      settle();
      assert_core_reset();
      presetn = 1'b0;
      for (int step = 0; step < 80; step++) begin
        @(posedge clk);
        #(clk_period_ns * 0.3);
        if (step == 10) scan_en = 1'b1;
        if (step == 40) test_mode = 1'b1;
        if (step == 70) scan_en = 1'b0;
        scan_in = 8'($urandom());
      end

      // test_mode passes presetn and rst_n straight to the logic, two edges ahead of the synchronizers
      @(posedge pclk);
      #3.0;
      presetn = 1'b1;
      apb_reset_values();
      apb_expect(APB_ID, 32'h4D54_0001);
      check(apb_setup_edge == presetn_high_edge + 1, "the first APB transfer in test_mode was not set up one edge after presetn rose");
      release_core_reset();
      wait_core_ready();
      expect_ready_rise(startup_ready_rise - RESET_SYNC_EDGES, "test_mode");
      expect_hit(FETCH, 32'hFFFF_F456, 1'b0, BOOT_RPN, BOOT_ATTR);
      apb_expect(APB_CONFIG, 32'h1, 32'h7);
      apb_expect(APB_SENSOR_CTRL, sensor_trim, 32'h0000_3F01);

      // back to functional mode through both resets
      assert_core_reset();
      presetn = 1'b0;
      wait_cycles(4);
      test_mode = 1'b0;
      wait_cycles(4);
      @(posedge pclk);
      #3.0;
      presetn = 1'b1;
      apb_expect(APB_ID, 32'h4D54_0001);
      release_core_reset();
      wait_core_ready();
      expect_ready_rise(startup_ready_rise, "functional mode");
      expect_hit(LOAD_STORE_0, 32'hFFFF_F789, 1'b0, BOOT_RPN, BOOT_ATTR);
    endtask

    // apb reset alone and the sensor

    task automatic measure(logic [9:0] temperature, logic [9:0] droop, logic [5:0] trim);
      int starts;
      starts = thermal_droop_sensor_stimulus::starts;
      thermal_droop_sensor_stimulus::temp_code_next = temperature;
      thermal_droop_sensor_stimulus::droop_code_next = droop;
      apb_write(APB_SENSOR_CTRL, {18'h0, trim, 8'h01});
      expect_measurement(temperature, droop, trim);
      check(thermal_droop_sensor_stimulus::starts == starts + 1,
            $sformatf("the sensor saw start at %0d edges for one write", thermal_droop_sensor_stimulus::starts - starts));
    endtask

    task automatic expect_measurement(logic [9:0] temperature, logic [9:0] droop, logic [5:0] trim);
      sensor_trim = {18'h0, trim, 8'h00};
      sensor_codes = {1'b1, 5'h0, droop, 6'h0, temperature};
      if (temperature > alarm_limits[9:0]) alarm_status[0] = 1'b1;
      if (droop < alarm_limits[25:16]) alarm_status[1] = 1'b1;
      apb_expect(APB_SENSOR_CTRL, sensor_trim, 32'h0000_3F01);
      check(thermal_droop_sensor_stimulus::trim_at_start == trim,
            $sformatf("the sensor saw trim %02h at start, not %02h", thermal_droop_sensor_stimulus::trim_at_start, trim));
      apb_expect(APB_SENSOR_CODES, sensor_codes, 32'h83FF_03FF);
      apb_expect(APB_ALARM_STATUS, alarm_status, 32'h0000_0303);
    endtask

    // the start write ends at edge C and a read of SENSOR_CODES follows it directly, set up at C+1.
    // the sensor's codes change just after C and again just after C+1, so the codes that arrive show
    // the edge at which the sensor pin saw start
    task automatic start_at_sensor_pin(logic [9:0] temperature, logic [9:0] droop, logic [5:0] trim);
      logic [31:0] previous;
      int serial;
      int starts;

      previous = sensor_codes;
      starts = thermal_droop_sensor_stimulus::starts;
      thermal_droop_sensor_stimulus::temp_code_next = temperature ^ 10'h155;
      thermal_droop_sensor_stimulus::droop_code_next = droop ^ 10'h155;
      serial = apb_completed;
      apb_follow_write = 1'b0;
      apb_follow_address = APB_SENSOR_CODES;
      apb_follow_data = '0;
      apb_follow = 1'b1;
      fork
        apb_write(APB_SENSOR_CTRL, {18'h0, trim, 8'h01});
        begin
          wait (!apb_follow);
          #1.0;
          thermal_droop_sensor_stimulus::temp_code_next = temperature;
          thermal_droop_sensor_stimulus::droop_code_next = droop;
          @(posedge pclk);
          #1.0;
          thermal_droop_sensor_stimulus::temp_code_next = temperature ^ 10'h2AA;
          thermal_droop_sensor_stimulus::droop_code_next = droop ^ 10'h2AA;
        end
      join
      while (apb_completed < serial + 2) @(posedge pclk);
      check(apb_setup_edge == apb_follow_edge + 1 && apb_wait_states == 0 && !apb_error,
            $sformatf("the SENSOR_CODES read was set up at pclk edge %0d, %0d after the start write ended, with %0d wait states",
                      apb_setup_edge, apb_setup_edge - apb_follow_edge, apb_wait_states));
      check((apb_read_data & 32'h83FF_03FF) == (previous & 32'h83FF_03FF),
            $sformatf("SENSOR_CODES set up one edge after the start write reads %08h, not the previous %08h", apb_read_data, previous));
      expect_measurement(temperature, droop, trim);
      check(thermal_droop_sensor_stimulus::starts == starts + 1,
            $sformatf("the sensor saw start at %0d edges for one write", thermal_droop_sensor_stimulus::starts - starts));
    endtask

    task automatic expect_alarm();
      @(posedge pclk);
      @(posedge pclk);
      check(sensor_alarm == |(alarm_status[1:0] & alarm_status[9:8]),
            $sformatf("sensor_alarm %0d with status %08h", sensor_alarm, alarm_status));
    endtask

    task automatic apb_reset_values();
      sensor_trim = 32'h0000_2000;
      sensor_codes = 32'h0;
      alarm_limits = 32'h0000_03FF;
      alarm_status = 32'h0000_0300;
    endtask

    task automatic test_apb_reset();
      logic [31:0] value;
      logic [31:0] pages[$];
      logic error;
      int wait_states;

      pages = '{32'h0090_0000, 32'h0090_1000, 32'h0090_2000};
      for (int page = 0; page < 3; page++) begin
        write_set_assoc(pages[page], page, 1'b0, 8'h00, 24'h090000 + 24'(page), attributes(4'b0000, 5'b00000, 6'b000011));
      end
      write_config(32'h3);
      for (int port = 0; port < 3; port++) begin
        ports[port].gap_percent = 20;
        push_stream(port, pages, 1'b0, 6000, 32);
      end

      // registers at reset, then access rules
      apb_reset_values();
      apb_expect(APB_ID, 32'h4D54_0001);
      apb_expect(APB_SENSOR_CTRL, sensor_trim, 32'h0000_3F01);
      apb_expect(APB_SENSOR_CODES, sensor_codes, 32'h83FF_03FF);
      apb_expect(APB_ALARM_LIMITS, alarm_limits, 32'h03FF_03FF);
      apb_expect(APB_ALARM_STATUS, alarm_status, 32'h0000_0303);
      check(!sensor_alarm, "sensor_alarm high after reset");
      apb_write(APB_ID, 32'h0, 1'b1);
      apb_write(APB_SENSOR_CODES, 32'h0, 1'b1);
      apb_write(APB_PARITY_LOG, 32'h0, 1'b1);
      apb_write(APB_DHIT_EA, 32'h0, 1'b1);
      apb_read(12'h040, value, 1'b1);
      apb_write(12'h040, 32'h0, 1'b1);
      apb_read(12'hFFC, value, 1'b1);
      apb_expect(APB_ID, 32'h4D54_0001);
      apb_expect(APB_CONFIG, 32'h3, 32'h7);

      // measurements and alarms
      measure(10'd300, 10'd500, 6'h15);
      expect_alarm();
      alarm_limits = {6'h0, 10'd450, 6'h0, 10'd280};
      apb_write(APB_ALARM_LIMITS, alarm_limits);
      apb_expect(APB_ALARM_LIMITS, alarm_limits, 32'h03FF_03FF);
      measure(10'd281, 10'd600, 6'h15);
      expect_alarm();
      apb_write(APB_ALARM_STATUS, 32'h0000_0301);
      alarm_status[0] = 1'b0;
      apb_expect(APB_ALARM_STATUS, alarm_status, 32'h0000_0303);
      expect_alarm();
      measure(10'd100, 10'd449, 6'h2A);
      expect_alarm();
      apb_write(APB_ALARM_STATUS, 32'h0000_0100);
      alarm_status[9:8] = 2'b01;
      apb_expect(APB_ALARM_STATUS, alarm_status, 32'h0000_0303);
      expect_alarm();
      apb_write(APB_ALARM_STATUS, 32'h0000_0302);
      alarm_status[9:8] = 2'b11;
      alarm_status[1] = 1'b0;
      expect_alarm();
      measure(10'd900, 10'd10, 6'h01);
      expect_alarm();
      apb_write(APB_ALARM_STATUS, 32'h0000_0303);
      alarm_status[1:0] = 2'b00;
      expect_alarm();
      start_at_sensor_pin(10'd222, 10'd777, 6'h2D);
      expect_alarm();
      start_at_sensor_pin(10'd600, 10'd460, 6'h12);
      expect_alarm();

      // presetn during a core-side access, then during a measurement
      fork
        begin
          apb_access(1'b0, APB_CONFIG, 32'h0, value, error, wait_states);
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          #3.0;
          presetn = 1'b0;
        end
      join
      check(wait_states < 0, "core-side APB access finished although presetn fell before its acknowledge");
      repeat (5) @(posedge pclk);
      #3.0;
      presetn = 1'b1;
      apb_reset_values();
      apb_expect(APB_ID, 32'h4D54_0001);
      apb_expect(APB_SENSOR_CTRL, sensor_trim, 32'h0000_3F01);
      apb_expect(APB_SENSOR_CODES, sensor_codes, 32'h83FF_03FF);
      apb_expect(APB_ALARM_LIMITS, alarm_limits, 32'h03FF_03FF);
      apb_expect(APB_ALARM_STATUS, alarm_status, 32'h0000_0303);
      apb_expect(APB_CONFIG, 32'h3, 32'h7);
      check(!sensor_alarm, "sensor_alarm high after presetn");

      thermal_droop_sensor_stimulus::temp_code_next = 10'd1000;
      thermal_droop_sensor_stimulus::droop_code_next = 10'd0;
      apb_write(APB_ALARM_LIMITS, {6'h0, 10'd100, 6'h0, 10'd200});
      alarm_limits = {6'h0, 10'd100, 6'h0, 10'd200};
      apb_write(APB_SENSOR_CTRL, 32'h0000_0101);
      #3.0;
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #2.0;
      presetn = 1'b1;
      apb_reset_values();
      apb_expect(APB_SENSOR_CODES, sensor_codes, 32'h83FF_03FF);
      apb_expect(APB_ALARM_STATUS, alarm_status, 32'h0000_0303);
      check(!sensor_alarm, "sensor_alarm high after presetn");
      measure(10'd512, 10'd512, 6'h3F);
      expect_alarm();
      write_config(32'h1);
      apb_expect(APB_CONFIG, 32'h1, 32'h7);
      wait_ports();
      for (int port = 0; port < 3; port++) begin
        ports[port].gap_percent = 0;
      end
    endtask

    // constrained-random traffic against the model

    logic [31:0] random_pages[$];
    logic [31:0] random_regions[9];
    bit random_running;

    function automatic logic [31:0] random_address();
      int choice;
      choice = $urandom_range(99);
      if (choice < 60) return random_pages[$urandom_range(random_pages.size() - 1)] | 32'($urandom_range(4095));
      if (choice < 85) return random_regions[$urandom_range(8)] | ($urandom() & 32'h00FF_FFFF);
      if (choice < 95) return 32'hFFFF_F000 | 32'($urandom_range(4095));
      return $urandom();
    endfunction

    function automatic logic [7:0] random_tid();
      case ($urandom_range(4))
        0: return 8'h00;
        1: return 8'h11;
        2: return 8'h12;
        3: return 8'h13;
        default: return 8'h14;
      endcase
    endfunction

    function automatic bit fabric_settled();
      if (fabric_stimulus.size() != 0 || fabric_presenting) return 1'b0;
      foreach (versions[index]) begin
        if (!versions[index].accept_committed) return 1'b0;
      end
      return 1'b1;
    endfunction

    task automatic random_sync();
      wait_fabric();
      wait_cycles(1);
      if ($urandom_range(1) == 0) fabric_sync($urandom_range(3));
      else run(OP_SYNC, 32'h0, 32'h0);
      check(fabric_settled(), "a sync left an earlier invalidation unordered");
    endtask

    task automatic random_feed(int port);
      while (random_running) begin
        if (ports[port].stimulus.size() < 4) send(port, random_address(), $urandom_range(9) == 0);
        @(posedge clk);
      end
    endtask

    task automatic random_entry_write();
      logic [31:0] ea;
      logic as;
      int set;
      int way;
      int region;
      logic [3:0] tsize;
      logic [23:0] rpn;
      tlb_model state;

      state = current();
      rpn = 24'($urandom());
      as = $urandom_range(3) == 0;
      if ($urandom_range(3) != 0) begin
        ea = random_pages[$urandom_range(random_pages.size() - 1)];
        set = int'(ea[19:12]);
        way = $urandom_range(7);
        for (int other = 0; other < 8; other++) begin
          if (state.set_assoc[set][other].valid && state.set_assoc[set][other].tag == ea[31:20] && state.set_assoc[set][other].ts == as) begin
            way = other;
          end
        end
        write_set_assoc(ea, way, as, random_tid(), rpn, 15'($urandom()), $urandom_range(7) != 0);
      end else begin
        region = $urandom_range(1, 8);
        tsize = 4'($urandom_range(1, 7));
        ea = random_regions[region] | ($urandom() & 32'h00FF_F000);
        write_variable(region, ea, tsize, as, random_tid(), rpn, 15'($urandom()), $urandom_range(4) == 0, $urandom_range(7) != 0);
      end
    endtask

    task automatic test_random();
      int operations;
      int choice;
      logic [31:0] value;

      for (int region = 0; region < 9; region++) begin
        random_regions[region] = 32'hC000_0000 + 32'(region) * 32'h0100_0000;
      end
      for (int tag = 0; tag < 4; tag++) begin
        for (int set = 0; set < 12; set++) begin
          random_pages.push_back({tag == 0 ? 12'hC11 : 12'h100 + 12'(tag * 17), 8'(set * 21 + tag), 12'h000});
        end
      end
      write_register(PID0, 32'h11);
      write_register(PID0 + 1, 32'h12);
      write_register(PID0 + 2, 32'h00);
      for (int index = 0; index < 40; index++) begin
        random_entry_write();
      end

      random_running = 1'b1;
      for (int port = 0; port < 3; port++) begin
        ports[port].gap_percent = $urandom_range(60);
      end
      fork
        random_feed(FETCH);
        random_feed(LOAD_STORE_0);
        random_feed(LOAD_STORE_1);
      join_none

      operations = 260;
      for (int operation = 0; operation < operations; operation++) begin
        choice = $urandom_range(99);
        if (choice >= 60 && choice < 75) begin
          case ($urandom_range(9))
            0: push_fabric(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00);
            1, 2, 3: push_fabric(INVALIDATE_ID, 32'h0, 1'b0, random_tid());
            4: push_fabric(2'd3, random_address(), 1'b0, random_tid());
            default: push_fabric(INVALIDATE_ADDRESS, random_address(), $urandom_range(3) == 0, 8'h00);
          endcase
          continue;
        end
        if (choice < 60 && !fabric_settled()) random_sync();
        if (choice < 25) begin
          random_entry_write();
        end else if (choice < 33) begin
          if ($urandom_range(1) == 0) read_entry(1'b0, $urandom_range(7), random_pages[$urandom_range(random_pages.size() - 1)]);
          else read_entry(1'b1, $urandom_range(31), 32'h0);
        end else if (choice < 41) begin
          search(random_address(), $urandom_range(3) == 0, random_tid());
          read_mas();
        end else if (choice < 46) begin
          write_register(PID0 + $urandom_range(2), {24'h0, random_tid()});
        end else if (choice < 56) begin
          case ($urandom_range(5))
            0: local_invalidate(INVALIDATE_ADDRESS, random_address(), $urandom_range(3) == 0, 8'h00);
            1: local_invalidate(INVALIDATE_ID, 32'h0, 1'b0, random_tid());
            2: if ($urandom_range(7) == 0) local_invalidate(INVALIDATE_ALL, 32'h0, 1'b0, 8'h00);
            3: run(OP_INVALIDATE, random_address(), 32'h0000_0003);
            4: run(OP_ILLEGAL, $urandom(), $urandom());
            default: write_variable($urandom_range(1, 8), random_regions[0], 4'($urandom_range(12, 15)), 1'b0, 8'h00, 24'h0, 15'h0);
          endcase
        end else if (choice < 60) begin
          random_sync();
        end else if (choice < 90) begin
          value = $urandom();
          choice = $urandom_range(15);
          if (choice < 8 || choice > 10) write_register(choice, value);
          read_register($urandom_range(15), value);
        end else begin
          wait_cycles($urandom_range(30));
        end
      end
      random_sync();
      random_running = 1'b0;
      wait_ports();
    endtask

    // micro-tlb refill drop. each case leaves the variable-size entries it used invalid and the
    // double-hit log clear for the checks that follow it in its run

    // pages of the refill cases
    function automatic logic [31:0] refill_page(int index);
      return 32'hE010_0000 + 32'(index) * 32'h1000;
    endfunction

    function automatic int micro_entries(int port);
      return port == FETCH ? FETCH_UTLB_ENTRIES : DATA_UTLB_ENTRIES;
    endfunction

    function automatic logic [14:0] refill_attr();
      return attributes(4'b0000, 5'b00000, 6'b000011);
    endfunction

    task automatic install_refill_entries();
      write_set_assoc(32'hE000_0000, 0, 1'b0, 8'h00, 24'h0E0000, refill_attr());
      write_set_assoc(32'hE000_1000, 0, 1'b0, 8'h00, 24'h0E0001, refill_attr());
      write_set_assoc(32'hE000_3000, 0, 1'b0, 8'h00, 24'h0E0003, refill_attr());
      write_set_assoc(32'hE000_0000, 1, 1'b1, 8'h00, 24'h0E1000, refill_attr());
      for (int index = 1; index < DATA_UTLB_ENTRIES; index++) begin
        write_set_assoc(refill_page(index), 1, 1'b0, 8'h00, 24'h0E0100 + 24'(index), refill_attr());
      end
      for (int port = 0; port < 3; port++) begin
        ports[port].gap_percent = 0;
      end
    endtask

    task automatic expect_micro_hit(int port, logic [31:0] ea, logic as, string what);
      probe(port, ea, as);
      check(!ports[port].last_response.miss && ports[port].last_response.latency == 1,
            $sformatf("%s: %s EA %08h AS %0d answered %s at latency %0d, not from the micro-TLB", what, port_name(port), ea, as,
                      ports[port].last_response.miss ? "miss" : "hit", ports[port].last_response.latency));
    endtask

    task automatic expect_second_level(int port, logic [31:0] ea, logic as, string what);
      probe(port, ea, as);
      check(ports[port].last_response.latency == second_level_latency,
            $sformatf("%s: %s EA %08h AS %0d answered at latency %0d, not from the second level at %0d", what, port_name(port), ea,
                      as, ports[port].last_response.latency, second_level_latency));
    endtask

    // each page is refilled once, from the second level
    task automatic refill_new_pages(int port, int count, string what);
      for (int index = 1; index <= count; index++) begin
        expect_second_level(port, refill_page(index) + 32'h10, 1'b0, what);
      end
    endtask

    // a micro-tlb holds the last taken refills in victim order. after P, Q and a duplicate of P, the
    // entries - 1 new pages below evict P and keep Q only if the duplicate was dropped
    task automatic refill_one_page_one_port();
      logic [31:0] page_p;
      logic [31:0] page_q;
      page_p = 32'hE000_0000;
      page_q = 32'hE000_1000;
      for (int port = 0; port < 2; port++) begin
        purge_micro();
        ports[port].history.delete();
        ports[port].keep_history = 1'b1;
        send(port, page_p + 32'h10, 1'b0);
        send(port, page_q + 32'h10, 1'b0);
        send(port, page_p + 32'h20, 1'b0);
        wait_ports();
        ports[port].keep_history = 1'b0;
        check(ports[port].history.size() == 3 && ports[port].history[2].latency >= second_level_latency,
              $sformatf("%s: the second request for P was not a micro-TLB miss, so the case tests nothing", port_name(port)));
        refill_new_pages(port, micro_entries(port) - 1, "one port, new pages after P Q P");
        expect_micro_hit(port, page_q + 32'h30, 1'b0, "one port, Q after P Q P and the new pages");
        expect_second_level(port, page_p + 32'h30, 1'b0, "one port, P after P Q P and the new pages");
      end
    endtask

    task automatic refill_one_page_two_ports();
      logic [31:0] page_p;
      logic [31:0] page_q;
      logic [31:0] large_page;
      int start;
      response_t first;
      response_t second;

      page_p = 32'hE000_0000;
      page_q = 32'hE000_1000;
      large_page = 32'hE080_0000;

      // ls0 refills P, ls1 refills Q and then P again
      purge_micro();
      ports[LOAD_STORE_1].history.delete();
      ports[LOAD_STORE_1].keep_history = 1'b1;
      start = cycle + 3;
      wait_edge(start - 2);
      send(LOAD_STORE_0, page_p + 32'h10, 1'b0);
      wait_edge(start - 1);
      send(LOAD_STORE_1, page_q + 32'h10, 1'b0);
      send(LOAD_STORE_1, page_p + 32'h20, 1'b0);
      wait_ports();
      ports[LOAD_STORE_1].keep_history = 1'b0;
      check(ports[LOAD_STORE_1].history.size() == 2 && ports[LOAD_STORE_1].history[1].latency >= second_level_latency,
            "two ports: the ls1 request for P was not a micro-TLB miss, so the case tests nothing");
      refill_new_pages(LOAD_STORE_0, micro_entries(LOAD_STORE_0) - 1, "two ports, new pages after P Q P");
      expect_micro_hit(LOAD_STORE_1, page_q + 32'h30, 1'b0, "two ports, Q after P Q P and the new pages");
      expect_second_level(LOAD_STORE_0, page_p + 32'h30, 1'b0, "two ports, P after P Q P and the new pages");

      // both ports miss P at the same edge, and the arbiter issues them in turn
      purge_micro();
      start = cycle + 3;
      wait_edge(start - 2);
      send(LOAD_STORE_0, page_p + 32'h40, 1'b0);
      send(LOAD_STORE_1, page_p + 32'h50, 1'b0);
      wait_ports();
      check(ports[LOAD_STORE_0].last_accept_cycle == start && ports[LOAD_STORE_1].last_accept_cycle == start,
            "P missed by both ports: the requests were not accepted at one edge");
      check_bank_turns(ports[LOAD_STORE_0].last_response, ports[LOAD_STORE_1].last_response, "P missed by both ports at one edge");
      expect_micro_hit(LOAD_STORE_0, page_p + 32'h60, 1'b0, "P missed by both ports at one edge");
      expect_micro_hit(LOAD_STORE_1, page_p + 32'h70, 1'b0, "P missed by both ports at one edge");

      // both ports hit one 64 KB variable-size entry from opposite banks, so both refills share a cycle
      write_variable(26, large_page, 4'd3, 1'b0, 8'h00, 24'h0E8000, refill_attr());
      ports[LOAD_STORE_0].history.delete();
      ports[LOAD_STORE_1].history.delete();
      ports[LOAD_STORE_0].keep_history = 1'b1;
      ports[LOAD_STORE_1].keep_history = 1'b1;
      start = cycle + 3;
      wait_edge(start - 2);
      send(LOAD_STORE_0, large_page + 32'h10, 1'b0);
      send(LOAD_STORE_1, large_page + 32'h1010, 1'b0);
      wait_ports();
      ports[LOAD_STORE_0].keep_history = 1'b0;
      ports[LOAD_STORE_1].keep_history = 1'b0;
      // the second 32x46 row is read one cycle later, so both answers come one edge after an uncontended one
      check(ports[LOAD_STORE_0].history.size() == 1 && ports[LOAD_STORE_1].history.size() == 1,
            "one large page: wrong number of answers");
      if (ports[LOAD_STORE_0].history.size() == 1 && ports[LOAD_STORE_1].history.size() == 1) begin
        first = ports[LOAD_STORE_0].history[0];
        second = ports[LOAD_STORE_1].history[0];
        check_shared_cycle(first, second, second_level_latency + 1, "one large page from both banks");
      end
      expect_micro_hit(LOAD_STORE_1, large_page + 32'h1020, 1'b0, "one large page refilled by both ports in one cycle");
      expect_micro_hit(LOAD_STORE_0, large_page + 32'hF020, 1'b0, "one large page refilled by both ports in one cycle");
      write_variable(26, large_page, 4'd3, 1'b0, 8'h00, 24'h0, refill_attr(), 1'b0, 1'b0);
    endtask

    // ls0 refills a page the micro-tlb already holds in the cycle in which ls1 refills a new page S.
    // nothing is gained by taking the ls0 duplicate, so S must be written
    task automatic refill_duplicate_beside_new_page();
      logic [31:0] page_p;
      logic [31:0] page_s;
      int start;
      response_t duplicate;
      response_t fresh;

      page_p = 32'hE000_0000;
      page_s = 32'hE000_3000;
      purge_micro();
      ports[LOAD_STORE_0].history.delete();
      ports[LOAD_STORE_1].history.delete();
      ports[LOAD_STORE_0].keep_history = 1'b1;
      ports[LOAD_STORE_1].keep_history = 1'b1;
      start = cycle + 3;
      wait_edge(start - 2);
      send(LOAD_STORE_0, page_p + 32'h10, 1'b0);
      send(LOAD_STORE_0, page_p + 32'h20, 1'b0);
      wait_edge(start - 1);
      send(LOAD_STORE_1, page_s + 32'h10, 1'b0);
      wait_ports();
      ports[LOAD_STORE_0].keep_history = 1'b0;
      ports[LOAD_STORE_1].keep_history = 1'b0;
      check(ports[LOAD_STORE_0].history.size() == 2 && ports[LOAD_STORE_1].history.size() == 1,
            "duplicate beside a new page: wrong number of answers");
      if (ports[LOAD_STORE_0].history.size() == 2 && ports[LOAD_STORE_1].history.size() == 1) begin
        duplicate = ports[LOAD_STORE_0].history[1];
        fresh = ports[LOAD_STORE_1].history[0];
        check_shared_cycle(duplicate, fresh, second_level_latency, "the ls0 duplicate of P beside the ls1 refill of S");
      end
      expect_micro_hit(LOAD_STORE_1, page_s + 32'h20, 1'b0, "S refilled beside a duplicate of P");
      expect_micro_hit(LOAD_STORE_0, page_p + 32'h30, 1'b0, "P after its duplicate");
    endtask

    // one EA in both address spaces, two entries that the drop must keep apart
    task automatic refill_other_space();
      logic [31:0] page;
      int start;
      page = 32'hE000_0000;
      for (int order = 0; order < 2; order++) begin
        purge_micro();
        send(FETCH, page + 32'h10, order[0]);
        send(FETCH, page + 32'h20, !order[0]);
        wait_ports();
        expect_micro_hit(FETCH, page + 32'h30, 1'b0, "fetch, space 0 beside space 1");
        expect_micro_hit(FETCH, page + 32'h40, 1'b1, "fetch, space 1 beside space 0");

        purge_micro();
        start = cycle + 3;
        wait_edge(start - 2);
        send(LOAD_STORE_0, page + 32'h10, order[0]);
        wait_edge(start - 1);
        send(LOAD_STORE_1, page + 32'h20, !order[0]);
        wait_ports();
        expect_micro_hit(LOAD_STORE_1, page + 32'h30, 1'b0, "data, space 0 beside space 1");
        expect_micro_hit(LOAD_STORE_0, page + 32'h40, 1'b1, "data, space 1 beside space 0");
      end
    endtask

    // two misses of one page in flight while software rewrites the entry, at every offset around
    // the write. once the write has completed the new translation must be answered, and the next
    // refill of it kept
    task automatic refill_across_entry_rewrite();
      logic [31:0] page;
      logic [31:0] large_page;
      logic [23:0] rpn;

      page = 32'hE040_0000;
      large_page = 32'hE0C0_0000;
      for (int offset = -4; offset <= 10; offset++) begin
        rpn = 24'h0E4100 + 24'(offset + 4);
        write_set_assoc(page, 4, 1'b0, 8'h00, 24'h0E4000, refill_attr());
        push_entry_registers(1'b0, 4, page, 4'd1, 1'b0, 8'h00, rpn, refill_attr(), 1'b0, 1'b1);
        wait_commands();
        if (offset < 0) begin
          send(LOAD_STORE_0, page + 32'h10, 1'b0);
          send(LOAD_STORE_0, page + 32'h20, 1'b0);
          wait_cycles(-offset);
        end
        void'(push_command(OP_WRITE_ENTRY, 32'h0, 32'h0));
        if (offset >= 0) begin
          wait_cycles(offset);
          send(LOAD_STORE_0, page + 32'h10, 1'b0);
          send(LOAD_STORE_0, page + 32'h20, 1'b0);
        end
        wait_commands();
        wait_ports();
        expect_hit(LOAD_STORE_0, page + 32'h30, 1'b0, rpn, refill_attr());
        expect_micro_hit(LOAD_STORE_0, page + 32'h40, 1'b0, $sformatf("set-associative rewrite at offset %0d", offset));

        // 64 KB entry rewritten as 4 KB, with one miss outside the new page and one inside
        rpn = 24'h0ED000 + 24'(offset + 4);
        write_variable(27, large_page, 4'd3, 1'b0, 8'h00, 24'h0EC000, refill_attr());
        push_entry_registers(1'b1, 27, large_page, 4'd1, 1'b0, 8'h00, rpn, refill_attr(), 1'b0, 1'b1);
        wait_commands();
        if (offset < 0) begin
          send(FETCH, large_page + 32'h1010, 1'b0);
          send(FETCH, large_page + 32'h10, 1'b0);
          wait_cycles(-offset);
        end
        void'(push_command(OP_WRITE_ENTRY, 32'h0, 32'h0));
        if (offset >= 0) begin
          wait_cycles(offset);
          send(FETCH, large_page + 32'h1010, 1'b0);
          send(FETCH, large_page + 32'h10, 1'b0);
        end
        wait_commands();
        wait_ports();
        expect_miss(FETCH, large_page + 32'h1030, 1'b0);
        expect_hit(FETCH, large_page + 32'h30, 1'b0, rpn, refill_attr());
        expect_micro_hit(FETCH, large_page + 32'h40, 1'b0, $sformatf("variable-size rewrite at offset %0d", offset));
      end
      write_variable(27, large_page, 4'd1, 1'b0, 8'h00, 24'h0, refill_attr(), 1'b0, 1'b0);
    endtask

    // same page, other ID: PID0 moves from the ID of one entry to that of another while two misses
    // of the page are in flight
    task automatic refill_across_pid_change();
      logic [31:0] page;
      int port;
      page = 32'hE050_0000;
      write_register(PID0 + 1, 32'h70);
      write_register(PID0 + 2, 32'h70);
      write_set_assoc(page, 5, 1'b0, 8'h71, 24'h0E5071, refill_attr());
      write_set_assoc(page, 6, 1'b0, 8'h72, 24'h0E5072, refill_attr());
      for (int round = 0; round < 2; round++) begin
        port = round == 0 ? FETCH : LOAD_STORE_1;
        for (int offset = -4; offset <= 10; offset++) begin
          write_register(PID0, 32'h71);
          if (offset < 0) begin
            send(port, page + 32'h10, 1'b0);
            send(port, page + 32'h20, 1'b0);
            wait_cycles(-offset);
          end
          void'(push_command(OP_WRITE_REGISTER, PID0, 32'h72));
          if (offset >= 0) begin
            wait_cycles(offset);
            send(port, page + 32'h10, 1'b0);
            send(port, page + 32'h20, 1'b0);
          end
          wait_commands();
          wait_ports();
          expect_hit(port, page + 32'h30, 1'b0, 24'h0E5072, refill_attr());
          expect_micro_hit(port, page + 32'h40, 1'b0, $sformatf("PID change at offset %0d", offset));
        end
      end
    endtask

    // a purge racing two misses of one page: a PID rewrite, a local and a fabric invalidation of a
    // neighbouring page, and a local invalidation of the page itself
    task automatic refill_across_purge();
      logic [31:0] page;
      logic [31:0] neighbour;
      page = 32'hE060_0000;
      neighbour = 32'hE060_1000;
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = -4; offset <= 10; offset++) begin
          write_set_assoc(page, 2, 1'b0, 8'h00, 24'h0E6000, refill_attr());
          write_set_assoc(neighbour, 2, 1'b0, 8'h00, 24'h0E6001, refill_attr());
          if (offset < 0) begin
            send(LOAD_STORE_0, page + 32'h10, 1'b0);
            send(LOAD_STORE_0, page + 32'h20, 1'b0);
            wait_cycles(-offset);
          end
          case (kind)
            0: void'(push_command(OP_WRITE_REGISTER, PID0, {24'h0, current().pid[0]}));
            1: void'(push_command(OP_INVALIDATE, neighbour, 32'h0));
            2: push_fabric(INVALIDATE_ADDRESS, neighbour, 1'b0, 8'h00, 1'b0, 1'b1);
            default: void'(push_command(OP_INVALIDATE, page, 32'h0));
          endcase
          if (offset >= 0) begin
            wait_cycles(offset);
            send(LOAD_STORE_0, page + 32'h10, 1'b0);
            send(LOAD_STORE_0, page + 32'h20, 1'b0);
          end
          wait_commands();
          if (kind == 2) finish_sync();
          wait_ports();
          if (kind == 3) begin
            expect_miss(LOAD_STORE_0, page + 32'h30, 1'b0);
            expect_miss(FETCH, page + 32'h40, 1'b0);
          end else begin
            expect_hit(LOAD_STORE_0, page + 32'h30, 1'b0, 24'h0E6000, refill_attr());
            expect_micro_hit(LOAD_STORE_0, page + 32'h40, 1'b0, $sformatf("purge kind %0d at offset %0d", kind, offset));
          end
        end
      end
    endtask

    // 4 KB and 64 KB pages over one another, as held entry and as refill
    task automatic refill_overlapping_sizes();
      logic [31:0] large_page;
      logic [31:0] page_q;
      logic [31:0] overlap;

      // a set-associative 4 KB page under a 64 KB variable-size entry: the double hit answers the
      // large_page entry, so a refill of its other 4 KB page is a duplicate
      large_page = 32'hE090_0000;
      page_q = 32'hE000_1000;
      write_variable(28, large_page, 4'd3, 1'b0, 8'h00, 24'h0E9000, refill_attr());
      write_set_assoc(large_page + 32'h3000, 7, 1'b0, 8'h00, 24'h0E9903, refill_attr());
      ports[FETCH].history.delete();
      ports[FETCH].keep_history = 1'b1;
      send(FETCH, large_page + 32'h1010, 1'b0);
      send(FETCH, page_q + 32'h10, 1'b0);
      send(FETCH, large_page + 32'h3010, 1'b0);
      wait_ports();
      ports[FETCH].keep_history = 1'b0;
      check(ports[FETCH].history.size() == 3 && ports[FETCH].history[2].latency >= second_level_latency,
            "64 KB over 4 KB: the request for the second 4 KB page was not a micro-TLB miss, so the case tests nothing");
      expect_micro_hit(FETCH, large_page + 32'h3020, 1'b0, "64 KB over 4 KB, the page with both entries");
      refill_new_pages(FETCH, micro_entries(FETCH) - 1, "64 KB over 4 KB, new pages");
      expect_micro_hit(FETCH, page_q + 32'h20, 1'b0, "64 KB over 4 KB, Q after the large page twice and the new pages");
      expect_second_level(FETCH, large_page + 32'h1020, 1'b0, "64 KB over 4 KB, the large page after the new pages");

      // two variable-size entries over one another, a software error that any whole answer satisfies:
      // entry 29 is 4 KB at the base of the 64 KB entry 30 and answers that page
      overlap = 32'hE0A0_0000;
      write_variable(29, overlap, 4'd1, 1'b0, 8'h00, 24'h0EAA00, refill_attr());
      write_variable(30, overlap, 4'd3, 1'b0, 8'h00, 24'h0EA000, refill_attr());
      overlap_mode = 1'b1;

      // 4 KB held, 64 KB refilled through another page of it
      expect_second_level(FETCH, overlap + 32'h10, 1'b0, "4 KB held under 64 KB");
      expect_second_level(FETCH, overlap + 32'h1010, 1'b0, "4 KB held under 64 KB");
      expect_micro_hit(FETCH, overlap + 32'h1020, 1'b0, "64 KB refilled while a 4 KB entry at its base is held");

      // 64 KB held, 4 KB refilled in flight behind it
      purge_micro();
      send(FETCH, overlap + 32'h1010, 1'b0);
      send(FETCH, overlap + 32'h0010, 1'b0);
      wait_ports();
      expect_micro_hit(FETCH, overlap + 32'h0020, 1'b0, "4 KB refilled while the 64 KB entry over it is held");
      expect_micro_hit(FETCH, overlap + 32'h1030, 1'b0, "64 KB held before a 4 KB refill under it");
      overlap_mode = 1'b0;

      for (int index = 28; index <= 30; index++) begin
        write_variable(index, overlap, 4'd1, 1'b0, 8'h00, 24'h0, refill_attr(), 1'b0, 1'b0);
      end
      write_set_assoc(large_page + 32'h3000, 7, 1'b0, 8'h00, 24'h0, refill_attr(), 1'b0);
      apb_write(APB_DHIT_COUNT, 32'h0);
      current().dhit_count = '0;
      current().dhit_ea = '0;
    endtask
  endclass

  // run selection

  test_sequences sequences;

  initial begin
    cycle = 0;
    errors = 0;
    monitor_enable = 1'b0;
    apb_monitor_enable = 1'b0;
    overlap_mode = 1'b0;
    version_base = 0;
    reset_versions();
    for (int port = 0; port < 3; port++) begin
      port_state state;
      state = new();
      ports[port] = state;
    end
    window_start = -1;
    window_end = -1;
    window_hits = 0;
    window_responses = 0;
    command_presenting = 1'b0;
    commands_issued = 0;
    commands_completed = 0;
    command_pending = 1'b0;
    command_active = '0;
    command_expected = '0;
    command_version = -1;
    command_accept_cycle = 0;
    command_response_cycle = -10;
    command_stall_cycles = 0;
    fabric_presenting = 1'b0;
    fabric_accepted = 0;
    last_fabric_accept_cycle = 0;
    sync_request = 1'b0;
    sync_state = SYNC_IDLE;
    sync_edge = 0;
    sync_ack_cycle = 0;
    syncs_acknowledged = 0;
    sync_across_reset = 1'b0;
    presetn_edges = 0;
    parity_exceptions = 0;
    reset_edges = 0;
    release_edge = 0;
    for (int index = 0; index < 5; index++) begin
      waiting_ready[index] = 1'b1;
    end
    sequences = new();
    sequences.apb_reset_values();
    apb_start = 1'b0;
    apb_phase = 0;
    pclk_edges = 0;
    presetn_high_edge = -10;
    presetn_sampled = 1'b0;
    apb_setup_edge = 0;
    apb_completed = 0;
    apb_wait_states = 0;
    apb_follow = 1'b0;
    apb_follow_edge = 0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");

    sequences.start_up();
    case (test_name)
      "workload": sequences.test_workload();
      "bank_lookups": sequences.test_bank_lookups();
      "latency": sequences.test_latency();
      "instructions": sequences.test_instructions();
      "invalidate": sequences.test_invalidate();
      "variable_size": sequences.test_variable_size();
      "parity": sequences.test_parity();
      "core_reset": sequences.test_core_reset();
      "apb_reset": sequences.test_apb_reset();
      "scan_mode": sequences.test_scan_mode();
      "random": sequences.test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    sequences.finish_run();
  end

  // watchdog for the whole run
  initial begin
    #300us;
    fail("the run did not finish within 300 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
