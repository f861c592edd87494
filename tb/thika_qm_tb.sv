// Thika-QM top-level testbench
module thika_qm_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import qm_tb_pkg::*;

  // Pins
  logic          clk;
  logic          rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [qm_pkg::TOP_SCAN_CHAINS-1:0] scan_in;
  logic [qm_pkg::TOP_SCAN_CHAINS-1:0] scan_out;
  logic [3:0]    ing_valid;
  logic [95:0]   ing_desc;
  logic [3:0]    buf_wr_valid;
  logic [51:0]   buf_wr_addr;
  logic [3:0]    buf_rd_valid;
  logic [51:0]   buf_rd_addr;
  logic [3:0]    deq_req_valid;
  logic [31:0]   deq_req_queue;
  logic [3:0]    deq_req_ready;
  logic [3:0]    deq_rsp_valid;
  logic [95:0]   deq_rsp_desc;
  logic [255:0]  deq_nonempty;
  logic [255:0]  xoff;
  logic          reg_req;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  bit access_done;

  // A lane head waits for its queue behind at most the three lower lanes
  // and a full lane buffer. The interface bounds neither, so this is the
  // bench's own figure, well above the few cycles the lane order costs.
  localparam int LANE_WAIT_LIMIT = 12;

  // Cycles for a cell's outcome to be judged
  localparam int EVALUATE_MARGIN = 16;

  // From the edge that accepts a request to its answer, on an idle queue that holds the cell. It
  // only places the arrivals of a sweep, which judges nothing by it.
  localparam int RELEASE_LATENCY = 12;

  // A release is certainly seen by the counters this long after its answer
  localparam int RELEASE_SEEN = 4;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int timeout_cycles;
  int bench_errors = 0;

  thika_qm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid),
    .ing_desc      (ing_desc),
    .buf_wr_valid  (buf_wr_valid),
    .buf_wr_addr   (buf_wr_addr),
    .buf_rd_valid  (buf_rd_valid),
    .buf_rd_addr   (buf_rd_addr),
    .deq_req_valid (deq_req_valid),
    .deq_req_queue (deq_req_queue),
    .deq_req_ready (deq_req_ready),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_desc  (deq_rsp_desc),
    .deq_nonempty  (deq_nonempty),
    .xoff          (xoff),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  qm_tb_scoreboard u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_desc      (ing_desc),
    .buf_wr_valid  (buf_wr_valid),
    .buf_wr_addr   (buf_wr_addr),
    .buf_rd_valid  (buf_rd_valid),
    .buf_rd_addr   (buf_rd_addr),
    .deq_req_valid (deq_req_valid),
    .deq_req_queue (deq_req_queue),
    .deq_req_ready (deq_req_ready),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_desc  (deq_rsp_desc),
    .deq_nonempty  (deq_nonempty),
    .xoff          (xoff)
  );

  qm_tb_register_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  qm_tb_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .deq_req_valid (deq_req_valid),
    .deq_req_queue (deq_req_queue),
    .deq_req_ready (deq_req_ready),
    .linked_known  (u_scoreboard.linked_known),
    .accepted      (u_scoreboard.accepted),
    .answered      (u_scoreboard.answered)
  );

  qm_tb_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
    .xoff      (xoff),
    .ing_valid (ing_valid),
    .ing_desc  (ing_desc)
  );

  // Clocks. reg_clk starts at an odd phase to the core clock.
  initial begin
    realtime high_time;
    realtime low_time;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    clk = 0;
    forever begin
      #(low_time) clk = 1;
      #(high_time) clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    #3.217;
    forever begin
      reg_clk = 1;
      #5.0;
      reg_clk = 0;
      #5.0;
    end
  end

  // Answers and writes as the case runner and directed tests see them
  logic [3:0] write_history[64];
  int edge_count = 0;
  bit record_answers = 0;
  logic [23:0] recorded[QUEUES][$];

  // Slice 0 writes to pointers of link bank 0 (pointer bits 1:0 zero), in runs of consecutive cycles
  bit watch_bank = 0;
  int bank_writes = 0;
  int bank_run = 0;
  int bank_run_longest = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    write_history[edge_count % 64] = buf_wr_valid;
    if (watch_bank) begin
      if (buf_wr_valid[0] === 1'b1 && buf_wr_addr[1:0] === 2'b00) begin
        bank_writes++;
        bank_run++;
        if (bank_run > bank_run_longest) bank_run_longest = bank_run;
      end else begin
        bank_run = 0;
      end
    end
    if (record_answers)
      for (int l = 0; l < LANES; l++)
        if (deq_rsp_valid[l] === 1'b1) recorded[deq_rsp_desc[24*l+16 +: 8]].push_back(deq_rsp_desc[24*l +: 24]);
  end

  // Watchdog
  int error_stop;

  initial begin
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = 400000;
    if (!$value$plusargs("error_stop=%d", error_stop)) error_stop = 30;
    u_scoreboard.error_limit = error_stop;
  end

  // A run stops at its first errors, which are the ones worth reading
  always @(negedge clk) begin
    if (u_scoreboard.cycle >= timeout_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, timeout_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (total_errors() >= error_stop) begin
      $display("ERROR too many errors, stopping test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void fail(string message);
    bench_errors++;
    $display("ERROR cycle %0d: %s", u_scoreboard.cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + u_scoreboard.errors + u_host.errors;
  endfunction

  // Time keeping: tests run at the falling edge, inside the cycle they drive
  function automatic int now();
    return u_scoreboard.cycle + 1;
  endfunction

  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic step_to(int target);
    while (now() < target) @(negedge clk);
  endtask

  // Registers
  function automatic bit is_setting(logic [15:0] address);
    if (address[15:12] < SLICES) return address[11:0] <= REG_SHARED_RESERVE;
    return address[15:12] == PART_TOP && address[11:0] == REG_POOL_SIZE;
  endfunction

  // Register accesses are served by one process, so that the handshake's code
  // exists once in the compiled bench rather than at every call.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } register_request_t;

  register_request_t register_requests[$];
  logic [31:0] register_results[int];
  bit register_completed[int];
  int register_issued = 0;
  int register_served = 0;
  event register_pushed;
  event register_done;

  initial begin
    register_request_t request;
    logic [31:0] data;
    bit completed;
    bit setting;
    forever begin
      while (register_requests.size() == 0) @(register_pushed);
      request = register_requests.pop_front();
      setting = request.write && is_setting(request.address);
      if (setting) u_scoreboard.config_busy = 1;
      u_host.access(request.write, request.address, request.data, data, completed);
      if (completed && request.write) u_scoreboard.note_register_write(request.address, request.data);
      if (setting) begin
        step(8);
        u_scoreboard.config_busy = 0;
      end
      register_results[register_served] = data;
      register_completed[register_served] = completed;
      register_served++;
      -> register_done;
    end
  end

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] result,
                                 output bit completed);
    int ticket;
    register_request_t request;
    ticket = register_issued++;
    request.write = write;
    request.address = address;
    request.data = data;
    register_requests.push_back(request);
    -> register_pushed;
    while (register_served <= ticket) @(register_done);
    @(negedge clk);
    result = register_results[ticket];
    completed = register_completed[ticket];
    register_results.delete(ticket);
    register_completed.delete(ticket);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    register_access(1, address, data, ignored, completed);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit completed;
    register_access(0, address, '0, data, completed);
    if (!completed) fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Reset of both domains at the start
  task automatic power_on();
    rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    step(20);
    rst_n = 1;
    #2.3 reg_rst_n = 1;
    step(FIRST_ACCEPTING_CYCLE + 2);
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    step(low_cycles);
    rst_n = 1;
  endtask

  task automatic wait_accepting();
    while (now() < u_scoreboard.accept_cycle) @(negedge clk);
  endtask

  // Traffic set-up
  task automatic quiet_traffic();
    u_ingress.random_enable = 0;
    u_ingress.stop_packets = 0;
    u_ingress.mac_enable = 0;
    for (int s = 0; s < SLICES; s++) begin
      u_ingress.load_percent[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        u_ingress.port_enable[s][p] = 0;
        u_ingress.precedence[s][p] = 0;
      end
    end
  endtask

  task automatic stop_traffic();
    int waited;
    u_ingress.stop_packets = 1;
    waited = 0;
    while (!u_ingress.all_packets_closed() && waited < 20000) begin
      step(1);
      waited++;
    end
    if (!u_ingress.all_packets_closed()) fail("traffic sources did not close their packets");
    u_ingress.random_enable = 0;
    u_ingress.stop_packets = 0;
    step(WRITE_DELAY + 2);
  endtask

  task automatic drain(int limit_cycles);
    int waited;
    u_scheduler.allow_all();
    u_scheduler.max_outstanding = MAX_PENDING;
    u_scheduler.lane_mask = 4'hF;
    u_scheduler.lane_percent = 100;
    u_scheduler.auto_enable = 1;
    waited = 0;
    step(WRITE_DELAY + 2);
    while ((u_scoreboard.live_cells != 0 || !u_scheduler.idle() || !outstanding_zero()) && waited < limit_cycles) begin
      step(1);
      waited++;
    end
    if (u_scoreboard.live_cells != 0)
      fail($sformatf("%0d cells still linked after a drain of %0d cycles", u_scoreboard.live_cells, limit_cycles));
    step(40);
  endtask

  function automatic bit outstanding_zero();
    for (int q = 0; q < QUEUES; q++) if (u_scoreboard.accepted[q] != u_scoreboard.answered[q]) return 0;
    return 1;
  endfunction

  // Checks at the end of every run
  task automatic end_checks();
    logic [31:0] data;
    int reads;

    // Slices that saw no descriptor and queues beyond the first few are left out to keep runs short
    for (int s = 0; s < SLICES; s++) begin
      if (u_scoreboard.descriptors_count[s] == 0) continue;
      expect_register(slice_address(s, REG_FREE_POINTERS), POINTERS, $sformatf("slice %0d FREE_POINTERS", s));
      expect_register(slice_address(s, REG_XOFF_STATE), 0, $sformatf("slice %0d XOFF_STATE low word", s));
      expect_register(slice_address(s, REG_XOFF_STATE + 1), 0, $sformatf("slice %0d XOFF_STATE high word", s));
      expect_register(slice_address(s, REG_HEADROOM_OCCUPIED), 0, $sformatf("slice %0d HEADROOM_OCCUPIED low word", s));
      expect_register(slice_address(s, REG_HEADROOM_OCCUPIED + 1), 0, $sformatf("slice %0d HEADROOM_OCCUPIED high word", s));
      expect_register(slice_address(s, REG_DROP_CELLS), u_scoreboard.expected_drops[s], $sformatf("slice %0d DROP_CELLS", s));
      expect_register(slice_address(s, REG_TRUNCATED), u_scoreboard.expected_truncated[s], $sformatf("slice %0d TRUNCATED", s));
    end
    expect_register(top_address(REG_POOL_USED), 0, "POOL_USED");
    expect_register(top_address(REG_POOL_FREE), pool_free(u_scoreboard.cfg_pool_size, 0), "POOL_FREE");
    reads = 0;
    for (int q = 0; q < QUEUES && reads < 4; q++) begin
      if (u_scoreboard.accepted[q] == 0) continue;
      expect_register(egress_address(REG_QUEUE_STATE + q), 0, $sformatf("QUEUE_STATE[%0d]", q));
      reads++;
    end
    u_scoreboard.check_drained();
  endtask

  task automatic finish_run();
    int errors;
    $display("run %s: %0d cycles, outcomes checked exactly %0d, XOFF sets %0d, XON clears %0d, register accesses %0d",
             test_name, u_scoreboard.cycle, u_scoreboard.checked_outcomes, u_scoreboard.checked_xoff_sets,
             u_scoreboard.checked_xon_clears, u_host.accesses);
    if (u_scoreboard.xoff_rises > 0) begin
      $display("XOFF rises %0d, latency %0d cycles where the setting cell is known, at most %0d where it is not",
               u_scoreboard.xoff_rises, u_scoreboard.xoff_latency_exact_max, u_scoreboard.xoff_latency_max);
      $display("FIGURE xoff_latency_cycles %0d", (u_scoreboard.xoff_latency_exact_max >= 0)
               ? u_scoreboard.xoff_latency_exact_max : u_scoreboard.xoff_latency_max);
    end
    $display("FIGURE cycles %0d", u_scoreboard.cycle);
    errors = total_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Directed cells
  task automatic send_now(int slice, logic [23:0] desc);
    u_ingress.send(slice, desc);
  endtask

  task automatic send_packet(int slice, int port, int egress_port, int priority_, int bytes, int precedence_,
                             int gap);
    int cells;
    cells = packet_cells(bytes);
    for (int i = 0; i < cells; i++) begin
      u_ingress.send(slice, ingress_descriptor(egress_port, priority_, port, i == 0, i == cells - 1,
                                               cell_bytes(bytes, i), precedence_));
      if (gap > 0) u_ingress.hold(slice, gap);
    end
  endtask

  task automatic wait_sent();
    while (!u_ingress.directed_empty()) step(1);
    step(EVALUATE_MARGIN);
  endtask

  task automatic wait_xoff(int bit_index, bit level, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (xoff[bit_index] !== level && waited < limit_cycles) begin
      step(1);
      waited++;
    end
    if (xoff[bit_index] !== level) fail($sformatf("%s: xoff[%0d] not %0d after %0d cycles", what, bit_index, level, limit_cycles));
  endtask

  task automatic check_pool_used(string what);
    logic [31:0] data;
    int low;
    int high;
    low = u_scoreboard.pool_live_exact;
    high = u_scoreboard.pool_live_exact + u_scoreboard.pool_live_maybe;
    read_register(top_address(REG_POOL_USED), data);
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("%s: POOL_USED reads %0d, expected %0d to %0d", what, data, low, high));
  endtask

  // HEADROOM_OCCUPIED against the predictor, bounds taken on both sides of the read
  task automatic check_headroom_occupied(int slice, string what);
    logic [31:0] words[2];
    bit must_before[PORT_PRIORITIES];
    bit may_before[PORT_PRIORITIES];
    bit must;
    bit may;
    int set;
    for (int pp = 0; pp < PORT_PRIORITIES; pp++)
      u_scoreboard.headroom_flag_bounds(slice, pp, must_before[pp], may_before[pp]);
    for (int w = 0; w < 2; w++) read_register(slice_address(slice, REG_HEADROOM_OCCUPIED + w), words[w]);
    set = 0;
    for (int pp = 0; pp < PORT_PRIORITIES; pp++) begin
      u_scoreboard.headroom_flag_bounds(slice, pp, must, may);
      must = must & must_before[pp];
      may = may | may_before[pp];
      if (words[pp / 32][pp % 32] === 1'b1) set++;
      if (words[pp / 32][pp % 32] !== 1'b1 && must)
        fail($sformatf("%s: HEADROOM_OCCUPIED of slice %0d port-priority %0d low with a cell in headroom", what, slice, pp));
      if (words[pp / 32][pp % 32] !== 1'b0 && !may)
        fail($sformatf("%s: HEADROOM_OCCUPIED of slice %0d port-priority %0d high with no cell in headroom", what, slice, pp));
    end
    $display("%s: %0d port-priorities of slice %0d occupy headroom", what, set, slice);
  endtask

  // Workload: every slice loaded, many queues, all four lanes requesting
  task automatic test_workload();
    int start_cycle;
    int window;
    int writes_start[SLICES];
    int reads_start[SLICES];
    int busy_start[SLICES];
    real rate;
    real lowest;
    real busy_fraction;
    u_scoreboard.drops_allowed = 0;
    u_scoreboard.lossless_failures_allowed = 0;
    if (!$value$plusargs("window=%d", window)) window = 6000;
    for (int s = 0; s < SLICES; s++) begin
      u_ingress.load_percent[s] = 93;
      for (int p = 0; p < PORTS; p++) u_ingress.configure_port(s, p, 8'hFF, 32'hFFFF_FFFF, 128, 1518, 0);
    end
    u_ingress.mac_enable = 1;
    u_ingress.random_enable = 1;
    u_scheduler.auto_enable = 1;
    step(1500);
    start_cycle = now();
    for (int s = 0; s < SLICES; s++) begin
      writes_start[s] = u_scoreboard.writes_count[s];
      reads_start[s] = u_scoreboard.reads_count[s];
      busy_start[s] = u_ingress.busy_cycles[s];
    end
    step(window);
    lowest = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      busy_fraction = real'(u_ingress.busy_cycles[s] - busy_start[s]) / real'(window);
      if (busy_fraction < 0.85)
        fail($sformatf("slice %0d had descriptors in %.3f of the window, below 0.85", s, busy_fraction));
      rate = real'(u_scoreboard.writes_count[s] - writes_start[s]) * 1000.0 / (real'(window) * period_ns);
      $display("slice %0d: descriptors in %.3f of cycles, admitted %.1f Mcells/s", s, busy_fraction, rate);
      if (rate < lowest) lowest = rate;
      rate = real'(u_scoreboard.reads_count[s] - reads_start[s]) * 1000.0 / (real'(window) * period_ns);
      $display("slice %0d: released %.1f Mcells/s", s, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE slice_mcells_per_s %0d", int'($floor(lowest)));
    stop_traffic();
    drain(30000);
    end_checks();
  endtask

  // Reference-model cases
  typedef struct {
    string kind;
    int gap;
    int slice;
    logic [23:0] desc;
    logic [15:0] address;
    logic [31:0] data;
  } command_t;

  command_t commands[$];
  int outcome_slice[int];
  bit outcome_admit[int];
  int xoff_checks_n[$];
  int xoff_checks_slice[$];
  int xoff_checks_pp[$];
  bit xoff_checks_level[$];
  logic [23:0] expected_answers[QUEUES][$];

  function automatic bit read_case(string name);
    int file;
    string line;
    string word;
    string text;
    command_t command;
    int n;
    int slice;
    int pp;
    int level;
    int queue;
    logic [23:0] desc;
    commands.delete();
    outcome_slice.delete();
    outcome_admit.delete();
    xoff_checks_n.delete();
    xoff_checks_slice.delete();
    xoff_checks_pp.delete();
    xoff_checks_level.delete();
    for (int q = 0; q < QUEUES; q++) expected_answers[q].delete();
    file = $fopen({name, ".stim"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s.stim", name));
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      command.kind = "";
      command.gap = 0;
      command.slice = 0;
      command.desc = '0;
      command.address = '0;
      command.data = '0;
      case (line[0])
        "W", "R": begin
          if ($sscanf(line, "%s %h %h", word, command.address, command.data) != 3) fail({"bad line: ", line});
          command.kind = word;
        end
        "A": begin
          if ($sscanf(line, "%s %d %d %h", word, command.gap, command.slice, command.desc) != 4) fail({"bad line: ", line});
          command.kind = "A";
        end
        "D": command.kind = "D";
        default: fail({"unknown command: ", line});
      endcase
      commands.push_back(command);
    end
    $fclose(file);
    file = $fopen({name, ".expect"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s.expect", name));
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      case (line[0])
        "O": begin
          if ($sscanf(line, "%s %d %d %s", word, n, slice, text) != 4) fail({"bad line: ", line});
          outcome_slice[n] = slice;
          outcome_admit[n] = (text == "admit");
        end
        "X": begin
          if ($sscanf(line, "%s %d %d %d %d", word, n, slice, pp, level) != 5) fail({"bad line: ", line});
          xoff_checks_n.push_back(n);
          xoff_checks_slice.push_back(slice);
          xoff_checks_pp.push_back(pp);
          xoff_checks_level.push_back(level[0]);
        end
        "Q": begin
          if ($sscanf(line, "%s %h %h", word, queue, desc) != 3) fail({"bad line: ", line});
          expected_answers[queue].push_back(desc);
        end
        default: fail({"unknown expectation: ", line});
      endcase
    end
    $fclose(file);
    return 1;
  endfunction

  task automatic run_case(string name);
    int arrival_cycle[int];
    int arrivals;
    int checked;
    int mismatches;
    logic [31:0] data;
    if (!read_case(name)) return;
    u_scheduler.auto_enable = 0;
    $display("case %s: %0d commands", name, commands.size());
    arrivals = 0;
    checked = 0;
    mismatches = 0;
    for (int q = 0; q < QUEUES; q++) recorded[q].delete();
    foreach (commands[i]) begin
      if (commands[i].kind != "A" && checked < arrivals) begin
        step(10);
        check_case_arrivals(name, arrival_cycle, arrivals, checked, mismatches);
      end
      case (commands[i].kind)
        "W": write_register(commands[i].address, commands[i].data);
        "R": begin
          read_register(commands[i].address, data);
          if (data !== commands[i].data) begin
            fail($sformatf("case %s: register %h reads %h, the model expects %h", name, commands[i].address,
                           data, commands[i].data));
            mismatches++;
          end
        end
        "A": begin
          step(commands[i].gap + 1);
          arrival_cycle[arrivals] = now();
          send_now(commands[i].slice, commands[i].desc);
          arrivals++;
          step(1);
          check_case_arrivals(name, arrival_cycle, arrivals, checked, mismatches);
        end
        "D": begin
          step(12);
          check_case_arrivals(name, arrival_cycle, arrivals, checked, mismatches);
          record_answers = 1;
          drain(20000);
          record_answers = 0;
          u_scheduler.auto_enable = 0;
        end
        default: ;
      endcase
    end
    step(12);
    check_case_arrivals(name, arrival_cycle, arrivals, checked, mismatches);
    for (int q = 0; q < QUEUES; q++) begin
      if (recorded[q].size() != expected_answers[q].size()) begin
        fail($sformatf("case %s: queue %0d answered %0d cells, the model expects %0d", name, q,
                       recorded[q].size(), expected_answers[q].size()));
        mismatches++;
      end
      for (int i = 0; i < recorded[q].size() && i < expected_answers[q].size(); i++) begin
        if (recorded[q][i] !== expected_answers[q][i]) begin
          fail($sformatf("case %s: queue %0d answer %0d is %h, the model expects %h", name, q, i,
                         recorded[q][i], expected_answers[q][i]));
          mismatches++;
        end
      end
    end
    $display("case %s: %0d arrivals, %0d mismatches against the model", name, arrivals, mismatches);
  endtask

  // Outcome and XOFF of every arrival whose write and XOFF times have passed
  task automatic check_case_arrivals(string name, int arrival_cycle[int], int arrivals, inout int checked,
                                     inout int mismatches);
    while (checked < arrivals && arrival_cycle[checked] + 9 <= now() - 1) begin
      int c;
      bit written;
      c = arrival_cycle[checked];
      if (outcome_slice.exists(checked)) begin
        written = write_history[(c + WRITE_DELAY) % 64][outcome_slice[checked]];
        if (written !== outcome_admit[checked]) begin
          fail($sformatf("case %s: arrival %0d (cycle %0d) %s on slice %0d, the model expects %s", name, checked, c,
                         written ? "written" : "not written", outcome_slice[checked],
                         outcome_admit[checked] ? "admit" : "none"));
          mismatches++;
        end
      end
      foreach (xoff_checks_n[i]) begin
        if (xoff_checks_n[i] != checked) continue;
        if (u_scoreboard.history_bit(xoff_checks_slice[i] * PORT_PRIORITIES + xoff_checks_pp[i], c + 8)
            !== xoff_checks_level[i]) begin
          fail($sformatf("case %s: arrival %0d (cycle %0d): xoff of slice %0d port-priority %0d is not %0d 8 cycles later",
                         name, checked, c, xoff_checks_slice[i], xoff_checks_pp[i], xoff_checks_level[i]));
          mismatches++;
        end
      end
      checked++;
    end
  endtask

  task automatic test_model();
    string list;
    string name;
    int start;
    bit first;
    if (!$value$plusargs("case=%s", list)) begin
      fail("no +case= list given");
      return;
    end
    first = 1;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        if (!first) begin
          u_scoreboard.check_drained();
          core_reset(4);
          wait_accepting();
          step(2);
        end
        first = 0;
        run_case(name);
      end
    end
    step(40);
    end_checks();
  endtask

  // R2: pool pressure from lossy load, one congested lossless port-priority
  task automatic test_pool_pressure();
    int paced_bit;
    int paced_queue;
    int burst_bit;
    int burst_queue;
    u_scoreboard.lossless_failures_allowed = 0;

    // Lossy priority 0 at alpha 0 on slices 1 to 3; lossless priorities 3 and 4 at alpha 2 with XOFF 200
    for (int s = 1; s < SLICES; s++) write_register(slice_address(s, REG_ALPHA + 0), 0);
    for (int r = 3; r <= 4; r++) begin
      write_register(slice_address(0, REG_ALPHA + r), 2);
      write_register(slice_address(0, REG_XOFF + r), 200);
    end

    // Lossy load fills the pool and keeps offering cells
    for (int s = 1; s < SLICES; s++) begin
      u_ingress.load_percent[s] = 60;
      u_ingress.configure_port(s, 0, 8'h01, 32'h0000_0001 << (4 + s), 256, 1024, 0);
    end
    u_ingress.random_enable = 1;
    step(1500);
    check_pool_used("lossy fill");

    // A lossless port-priority at one port's line rate, so that the pool settles between its cells
    paced_bit = 0 * PORT_PRIORITIES + 1 * PRIORITIES + 4;
    paced_queue = 3 * PRIORITIES + 4;
    u_ingress.mac_enable = 1;
    u_ingress.round_trip = 40;
    u_ingress.load_percent[0] = 100;
    u_ingress.configure_port(0, 1, 8'h10, 32'h0000_0008, 256, 1024, 17);
    wait_xoff(paced_bit, 1, 6000, "paced lossless port-priority");
    step(200);

    // A congested lossless port-priority sending back to back, with a MAC pause round trip of 40 cycles
    burst_bit = 0 * PORT_PRIORITIES + 0 * PRIORITIES + 3;
    burst_queue = 2 * PRIORITIES + 3;
    u_ingress.configure_port(0, 0, 8'h08, 32'h0000_0004, 256, 1024, 0);
    wait_xoff(burst_bit, 1, 3000, "congested lossless port-priority");
    step(300);
    if (u_scoreboard.lossless_failures != 0) fail("lossless cells lost under pool pressure");
    check_pool_used("pool pressure");
    check_headroom_occupied(0, "pool pressure");

    // R17: both drain to zero shared cells under the low free count, which ends their XOFF
    u_ingress.stop_packets = 1;
    step(200);
    u_scheduler.allow_only(burst_queue, 1);
    u_scheduler.queue_allowed[paced_queue] = 1;
    u_scheduler.auto_enable = 1;
    wait_xoff(burst_bit, 0, 6000, "draining lossless port-priority");
    wait_xoff(paced_bit, 0, 6000, "draining paced lossless port-priority");
    stop_traffic();
    drain(30000);

    // R25: every slice charges the pool in every cycle under a small POOL_SIZE
    write_register(top_address(REG_POOL_SIZE), 160);
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) u_ingress.configure_port(s, p, 8'h07, 32'h00FF_0000 << (s % 2), 128, 768, 0);
      u_ingress.load_percent[s] = 100;
    end
    u_ingress.mac_enable = 0;
    u_ingress.random_enable = 1;
    u_scheduler.allow_all();
    u_scheduler.auto_enable = 1;
    u_scheduler.lane_percent = 70;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] used;
      step(150);
      read_register(top_address(REG_POOL_USED), used);
      if (used > 160) fail($sformatf("POOL_USED %0d above POOL_SIZE 160", used));
    end
    u_scheduler.lane_percent = 100;
    stop_traffic();
    drain(30000);
    write_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE);
    end_checks();
  endtask

  // R3 and R18: incast into one egress port from four ports of slice 0, with a backlog released meanwhile
  task automatic test_incast();
    int queue;
    int reads_start;
    int window;
    int backlog;
    real rate;
    u_scoreboard.lossless_failures_allowed = 0;
    write_register(slice_address(0, REG_ALPHA + 3), 1);
    queue = 5 * PRIORITIES + 3;

    // Backlog of single-cell packets in 48 other sub-queues of slice 0
    for (int i = 0; i < 440; i++)
      send_packet(0, 4 + i % 4, 16 + (i / 6) % 8, (i % 6 < 3) ? i % 6 : i % 6 + 2, 64, 0, 0);
    wait_sent();
    backlog = u_scoreboard.live_cells;

    // Incast while the backlog is released as fast as the slice allows
    for (int p = 0; p < 4; p++) u_ingress.configure_port(0, p, 8'h08, 32'h0000_0020, 128, 4000, 3);
    u_ingress.load_percent[0] = 80;
    u_ingress.mac_enable = 1;
    u_ingress.round_trip = 40;
    u_ingress.random_enable = 1;
    for (int q = 0; q < QUEUES; q++) u_scheduler.queue_allowed[q] = (q != queue);
    u_scheduler.auto_enable = 1;
    step(20);
    reads_start = u_scoreboard.reads_count[0];
    window = backlog * 3 / 4;
    step(window);
    rate = real'(u_scoreboard.reads_count[0] - reads_start) * 1000.0 / (real'(window) * period_ns);
    $display("slice 0 released %.1f Mcells/s during the incast (%0d backlog cells)", rate, backlog);
    if (rate < 722.0) fail($sformatf("slice 0 released %.1f Mcells/s during the incast, below 722", rate));

    // The congested egress port drains at a tenth of a lane's rate
    u_scheduler.allow_all();
    u_scheduler.lane_percent = 10;
    for (int p = 4; p < PORTS; p++) u_ingress.configure_port(0, p, 8'h03, 32'h00FF_0000, 128, 1518, 3);
    u_ingress.load_percent[0] = 100;
    step(3000);
    check_pool_used("incast");
    if (u_scoreboard.lossless_failures != 0) fail("lossless cells lost in the incast");
    u_scheduler.lane_percent = 100;
    stop_traffic();
    drain(40000);

    // Counters back at zero: XOFF rises exactly at the threshold again
    u_scheduler.auto_enable = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < RESET_GUARANTEED + RESET_XOFF; i++)
        send_packet(0, p, 5, 3, 200, 0, 2);
    end
    wait_sent();
    for (int p = 0; p < 4; p++) begin
      if (xoff[p * PRIORITIES + 3] !== 1'b1)
        fail($sformatf("port %0d priority 3 not in XOFF after %0d cells from empty", p, RESET_GUARANTEED + RESET_XOFF));
    end
    drain(20000);
    end_checks();
  endtask

  // link_bank_cluster: freed pointers of one link bank refilled at a cell per cycle. After reset
  // the pointers come in order, so of eight ports sending in turn ports 0 and 4 get every fourth
  // one, all in bank 0. The cells stay queued for the pointer exhaustion.
  task automatic link_bank_cluster();
    int rounds;
    int drained;
    int refill;
    int base;
    int drops;
    int fresh;
    rounds = 248;
    drained = 128;
    refill = 160;
    fresh = POINTERS - rounds * PORTS;
    drops = u_scoreboard.expected_drops[0];
    for (int round = 0; round < rounds; round++)
      for (int p = 0; p < PORTS; p++)
        send_now(0, ingress_descriptor(p + 8 * ((round / 4) % 4), 0, p, round % 4 == 0, round % 4 == 3, 256, 0));
    wait_sent();

    // The queues of ports 0 and 4 drained in turn, the other ports' queues paused
    base = 0;
    for (int k = 0; k < 8; k++) base += u_scoreboard.answered[4 * k * PRIORITIES];
    for (int i = 0; i < drained; i++) u_scheduler.request(i % 2, (4 * (i % 2) + 8 * ((i / 8) % 4)) * PRIORITIES);
    for (int waited = 0; waited < 4000; waited++) begin
      int answers;
      answers = 0;
      for (int k = 0; k < 8; k++) answers += u_scoreboard.answered[4 * k * PRIORITIES];
      if (answers - base >= drained) break;
      step(1);
    end
    step(30);

    // Refill at a cell per cycle, the freed pointers after the last fresh ones. The cells on freed
    // pointers go into one sub-queue of priority 5, released meanwhile, where each port's first
    // cell waits as its predecessor's successor and each last cell then writes two links.
    bank_writes = 0;
    bank_run = 0;
    bank_run_longest = 0;
    watch_bank = 1;
    for (int round = 0; round < refill / PORTS; round++)
      for (int p = 0; p < PORTS; p++)
        if (round < fresh / PORTS)
          send_now(0, ingress_descriptor(p + 8 * ((round / 4) % 4), 0, p, round % 4 == 0, round % 4 == 3, 256, 0));
        else
          send_now(0, ingress_descriptor(1, 5, p, round % 4 == 0, round % 4 == 3, 256, 0));
    u_scheduler.allow_only(PRIORITIES + 5, 1);
    u_scheduler.auto_enable = 1;
    wait_sent();
    u_scheduler.auto_enable = 0;
    watch_bank = 0;
    $display("link_bank_cluster: %0d of %0d refill cells on bank 0 pointers, %0d in consecutive cycles",
             bank_writes, refill, bank_run_longest);
    if (bank_run_longest < 64)
      fail($sformatf("link_bank_cluster: the refill took %0d bank 0 pointers in consecutive cycles, fewer than 64",
                     bank_run_longest));
    if (u_scoreboard.expected_drops[0] != drops) fail("link_bank_cluster: cells were dropped");
  endtask

  // marker_reserve: truncation markers with SHARED_RESERVE at the interface's rule, on slice 3.
  // Charged to G, the markers leave a port-priority at most one cell past its guarantee, so the
  // lossless guarantees and headroom still find their pointers. The queues stay clear of priority 0
  // at egress ports 0, 8, 16 and 24, which link_bank_cluster counts, and drain with the exhaustion's.
  task automatic marker_reserve();
    int slice;
    int rounds;
    int target;
    int fill;
    int guarantee;
    int reserve;
    slice = 3;
    rounds = 12;
    guarantee = 20;
    reserve = PORTS * (7 * RESET_GUARANTEED + guarantee) + PORTS * 2 * RESET_HEADROOM + PORTS + PORT_PRIORITIES;
    u_scheduler.auto_enable = 0;
    u_scoreboard.lossless_failures_allowed = 0;

    // Shared cells of one lossy port-priority, spread over 16 queues, down to the reserve
    write_register(slice_address(slice, REG_GUARANTEED + 2), guarantee);
    write_register(slice_address(slice, REG_SHARED_RESERVE), reserve);
    fill = POINTERS - reserve;
    for (int i = 0; i < fill + 4; i++) send_packet(slice, 0, 16 + i % 16, 1, 64, 0, 0);

    // The guarantees of the other lossy port-priorities, priority 2 in the slow queues
    for (int r = 0; r < PRIORITIES; r++) begin
      if (RESET_LOSSLESS[r] || r == 1) continue;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < ((r == 2) ? guarantee : RESET_GUARANTEED); i++)
          send_packet(slice, p, (r == 2) ? 16 + p : 17 + p % 7, r, 64, 0, 0);
    end
    for (int p = 1; p < PORTS; p++)
      for (int i = 0; i < RESET_GUARANTEED; i++) send_packet(slice, p, 24 + p, 1, 64, 0, 0);
    wait_sent();

    // A release of each slow queue, then a two-cell packet on its port, whose second cell is truncated
    for (int round = 0; round < rounds; round++) begin
      target = 0;
      for (int p = 0; p < PORTS; p++) begin
        u_scheduler.request(2 + p % 2, (16 + p) * PRIORITIES + 2);
        target += u_scoreboard.answered[(16 + p) * PRIORITIES + 2] + 1;
      end
      for (int waited = 0; waited <= 400; waited++) begin
        int answers;
        answers = 0;
        for (int p = 0; p < PORTS; p++) answers += u_scoreboard.answered[(16 + p) * PRIORITIES + 2];
        if (answers >= target) break;
        if (waited == 400) fail("marker_reserve: releases of the slow queues not answered");
        step(1);
      end
      step(8);
      for (int p = 0; p < PORTS; p++) send_packet(slice, p, 16 + p, 2, 512, 0, 0);
      wait_sent();
    end
    $display("marker_reserve: %0d packets truncated on slice %0d", u_scoreboard.expected_truncated[slice], slice);
    if (u_scoreboard.expected_truncated[slice] < rounds * PORTS / 2)
      fail($sformatf("marker_reserve: %0d packets truncated, fewer than %0d", u_scoreboard.expected_truncated[slice],
                     rounds * PORTS / 2));

    // Every lossless port-priority takes its guarantee and headroom at a cell per cycle. The
    // sender stops after its 80th headroom cell, a round trip that the headroom covers.
    for (int r = 0; r < PRIORITIES; r++) begin
      if (!RESET_LOSSLESS[r]) continue;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < RESET_GUARANTEED + RESET_HEADROOM; i++) send_packet(slice, p, 8 + p, r, 64, 0, 0);
    end
    wait_sent();
    if (u_scoreboard.lossless_failures != 0) fail("marker_reserve: lossless cells lost");
    u_scoreboard.lossless_failures_allowed = 1;
  endtask

  // R4 and R16: pointer exhaustion with every port mid-packet
  task automatic test_pointer_exhaustion();
    write_register(slice_address(0, REG_GUARANTEED + 0), 16'hFFFF);
    write_register(slice_address(0, REG_SHARED_RESERVE), 0);
    fork
      link_bank_cluster();
      marker_reserve();
    join
    for (int p = 0; p < PORTS; p++) u_ingress.configure_port(0, p, 8'h01, 32'h0000_00FF << (8 * (p % 2)), 2048, 9000, 0);
    u_ingress.load_percent[0] = 100;
    u_ingress.random_enable = 1;
    step(600);
    if (u_scoreboard.expected_truncated[0] == 0) fail("no packet was truncated at pointer exhaustion");

    // Near empty: pushes and pops in the same cycles
    for (int q = 0; q < QUEUES; q++) u_scheduler.queue_allowed[q] = (q % PRIORITIES == 0);
    u_scheduler.auto_enable = 1;
    u_scheduler.lane_percent = 30;
    step(2500);
    u_scheduler.lane_percent = 100;
    stop_traffic();
    drain(40000);
    end_checks();
  endtask

  // R7: XON while seven ports keep a descriptor in every cycle
  task automatic test_xon_drain();
    int lossless_bit;
    int lossless_queue;
    int rounds;
    int cycles;
    int xon_count;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 8000;
    u_scoreboard.lossless_failures_allowed = 0;
    lossless_bit = 3;
    lossless_queue = 9 * PRIORITIES + 3;
    for (int p = 1; p < PORTS; p++) u_ingress.configure_port(0, p, 8'h01, 32'h00FF_0000, 64, 64, 6);
    u_ingress.configure_port(0, 0, 8'h08, 32'h0000_0200, 256, 1024, 0);
    u_ingress.load_percent[0] = 100;
    u_ingress.mac_enable = 1;
    u_ingress.round_trip = 30;
    u_ingress.random_enable = 1;
    u_scheduler.auto_enable = 1;
    xon_count = 0;
    rounds = 0;
    while (u_scoreboard.cycle < cycles) begin
      // Congest the lossless queue until XOFF, then drain it under full load
      for (int q = 0; q < QUEUES; q++) u_scheduler.queue_allowed[q] = (q != lossless_queue);
      wait_xoff(lossless_bit, 1, 4000, "lossless port-priority congesting");
      step(200);
      u_scheduler.queue_allowed[lossless_queue] = 1;
      wait_xoff(lossless_bit, 0, 6000, "lossless port-priority draining under back-to-back descriptors");
      if (xoff[lossless_bit] === 1'b0) xon_count++;
      rounds++;
      if (u_ingress.busy_cycles[0] < u_scoreboard.cycle - 3000)
        fail("slice 0 did not keep a descriptor in every cycle");
      if (total_errors() > 0) break;
    end
    $display("XOFF and XON rounds %0d, XON seen %0d", rounds, xon_count);
    u_scheduler.allow_all();
    stop_traffic();
    drain(30000);
    xon_empty_pool();
    xon_reserve();
    end_checks();
  endtask

  // Releases a queue's cells one at a time. XOFF must still be high 6 cycles after every answer
  // but the last, and low 6 cycles after the last.
  task automatic release_watching_xoff(int queue, int count, int bit_index, string what);
    int target;
    int answer;
    int waited;
    logic level;
    for (int i = 0; i < count; i++) begin
      target = u_scoreboard.answered[queue] + 1;
      u_scheduler.request(0, queue);
      waited = 0;
      while (u_scoreboard.answered[queue] < target && waited < 200) begin
        step(1);
        waited++;
      end
      if (u_scoreboard.answered[queue] < target) begin
        fail($sformatf("%s: queue %0d not answered", what, queue));
        return;
      end
      answer = u_scoreboard.last_answer_cycle[queue];
      while (u_scoreboard.cycle < answer + XOFF_DELAY) step(1);
      level = u_scoreboard.history_bit(bit_index, answer + XOFF_DELAY);
      if (i < count - 1 && level !== 1'b1)
        fail($sformatf("%s: xoff[%0d] low %0d cycles after the answer of cycle %0d, with %0d cells still to release",
                       what, bit_index, XOFF_DELAY, answer, count - 1 - i));
      if (i == count - 1 && level !== 1'b0)
        fail($sformatf("%s: xoff[%0d] still high %0d cycles after the answer of cycle %0d, the last release",
                       what, bit_index, XOFF_DELAY, answer));
      step(4);
    end
  endtask

  // xon_empty_pool: with no pool the effective XON level is zero, and only the release that leaves
  // S and H at zero clears XOFF
  task automatic xon_empty_pool();
    int bit_index;
    int queue_g;
    int queue_h;
    bit_index = 2 * PRIORITIES + 4;
    queue_g = 10 * PRIORITIES + 4;
    queue_h = 11 * PRIORITIES + 4;
    u_scheduler.auto_enable = 0;
    write_register(top_address(REG_POOL_SIZE), POOL_GUARD);

    // Guaranteed cells and then headroom cells in one queue, so that the last release is of headroom
    for (int i = 0; i < RESET_GUARANTEED + 6; i++) send_packet(0, 2, 10, 4, 64, 0, 1);
    wait_sent();
    if (xoff[bit_index] !== 1'b1) fail("xon_empty_pool: the first headroom cell did not raise XOFF");
    release_watching_xoff(queue_g, RESET_GUARANTEED + 6, bit_index, "xon_empty_pool, one queue");

    // Headroom cells in a queue of their own, released first: XOFF falls with guaranteed cells still queued
    for (int i = 0; i < RESET_GUARANTEED; i++) send_packet(0, 2, 10, 4, 64, 0, 1);
    for (int i = 0; i < 6; i++) send_packet(0, 2, 11, 4, 64, 0, 1);
    wait_sent();
    if (xoff[bit_index] !== 1'b1) fail("xon_empty_pool: the first headroom cell did not raise XOFF again");
    release_watching_xoff(queue_h, 6, bit_index, "xon_empty_pool, headroom queue");
    drain(2000);
    u_scheduler.auto_enable = 0;

    // With a guarantee of one, the release of a headroom cell at S = 0 meets an arrival of the same
    // port-priority that goes to G, at offsets around the answer. The arrival sets nothing, so XOFF
    // must still fall. Each round's arrival is the next round's guaranteed cell.
    write_register(slice_address(0, REG_GUARANTEED + 4), 1);
    send_packet(0, 2, 10, 4, 64, 0, 0);
    for (int offset = -20; offset <= 2; offset++) begin
      int base;
      int target;
      int answer;
      send_packet(0, 2, 10, 4, 64, 0, 0);
      wait_sent();
      target = u_scoreboard.answered[queue_g] + 1;
      u_scheduler.request(0, queue_g);
      while (u_scoreboard.answered[queue_g] < target) step(1);
      step(RELEASE_SEEN);
      base = now() + 10;
      target = u_scoreboard.answered[queue_g] + 1;
      step_to((offset < -RELEASE_LATENCY) ? base + RELEASE_LATENCY + offset : base);
      if (offset < -RELEASE_LATENCY) send_now(0, ingress_descriptor(10, 4, 2, 1, 1, 64, 0));
      step_to(base);
      u_scheduler.request(0, queue_g);
      step_to(base + RELEASE_LATENCY + offset);
      if (offset >= -RELEASE_LATENCY) send_now(0, ingress_descriptor(10, 4, 2, 1, 1, 64, 0));
      while (u_scoreboard.answered[queue_g] < target) step(1);
      answer = u_scoreboard.last_answer_cycle[queue_g];
      while (u_scoreboard.cycle < answer + XOFF_DELAY) step(1);
      if (u_scoreboard.history_bit(bit_index, answer + XOFF_DELAY) !== 1'b0)
        fail($sformatf("xon_empty_pool: xoff[%0d] still high %0d cycles after the answer of cycle %0d, with a guaranteed arrival %0d cycles from it",
                       bit_index, XOFF_DELAY, answer, offset + RELEASE_LATENCY + base - answer));
    end
    drain(2000);
    u_scheduler.auto_enable = 0;
    write_register(slice_address(0, REG_GUARANTEED + 4), RESET_GUARANTEED);
  endtask

  // xon_reserve: lossy cells hold the free pointers at SHARED_RESERVE while the pool is large. XOFF
  // must hold over a release that leaves S below XON, or the sender's next round trip overflows the
  // headroom. The settings keep the reserve rule, which needs 1,448 here.
  task automatic xon_reserve();
    int bit_index;
    int queue;
    int target;
    int answer;
    bit_index = 1 * PRIORITIES + 4;
    queue = 12 * PRIORITIES + 4;
    write_register(slice_address(0, REG_XOFF + 4), 100);
    write_register(slice_address(0, REG_XON + 4), 80);
    write_register(slice_address(0, REG_HEADROOM + 4), 60);
    write_register(slice_address(0, REG_SHARED_RESERVE), 1900);
    write_register(top_address(REG_POOL_SIZE), 4 * (POINTERS - 1900));

    // Lossy cells down to the reserve
    for (int i = 0; i < POINTERS - 1900 + 4; i++) send_packet(0, 5, 20, 0, 64, 0, 0);
    wait_sent();

    // The lossless sender, paused by its MAC 40 cycles after XOFF
    quiet_traffic();
    u_ingress.configure_port(0, 1, 8'h10, 32'h0000_1000, 64, 64, 0);
    u_ingress.load_percent[0] = 100;
    u_ingress.mac_enable = 1;
    u_ingress.round_trip = 40;
    u_ingress.random_enable = 1;
    wait_xoff(bit_index, 1, 400, "xon_reserve: lossless port-priority");
    step(120);

    // One release, with S at zero and headroom in use
    target = u_scoreboard.answered[queue] + 1;
    u_scheduler.request(0, queue);
    while (u_scoreboard.answered[queue] < target) step(1);
    answer = u_scoreboard.last_answer_cycle[queue];
    while (u_scoreboard.cycle < answer + XOFF_DELAY) step(1);
    if (u_scoreboard.history_bit(bit_index, answer + XOFF_DELAY) !== 1'b1)
      fail($sformatf("xon_reserve: xoff[%0d] fell after the release of cycle %0d, with the free pointers at the reserve",
                     bit_index, answer));
    step(150);
    if (u_scoreboard.lossless_failures != 0) fail("xon_reserve: lossless cells lost");
    stop_traffic();
    drain(5000);
  endtask

  // R6, R13, R19, R20, R24: requests racing on one queue, lane order, one queue's release interval
  task automatic test_four_lanes();
    int queue_a;
    int queue_b;
    int queue_c;
    int queue_d;
    int queue_e;
    int lane_start[LANES];
    queue_a = 20 * PRIORITIES + 1;
    queue_b = 21 * PRIORITIES + 1;
    queue_c = 22 * PRIORITIES + 1;
    queue_d = 23 * PRIORITIES + 2;
    queue_e = 24 * PRIORITIES + 0;

    // Four lanes on one queue in one cycle, with six cells in it
    for (int i = 0; i < 6; i++) send_packet(i % SLICES, 0, 20, 1, 200, 0, 0);
    wait_sent();
    for (int l = 0; l < LANES; l++) u_scheduler.request(l, queue_a);
    step(60);
    if (u_scoreboard.answered[queue_a] != 4)
      fail($sformatf("queue %0d answered %0d of 4 same-cycle requests", queue_a, u_scoreboard.answered[queue_a]));
    u_scheduler.request(2, queue_a);
    u_scheduler.request(3, queue_a);
    step(60);
    if (u_scoreboard.answered[queue_a] != 6)
      fail($sformatf("queue %0d answered %0d of 6 requests", queue_a, u_scoreboard.answered[queue_a]));

    // Back-to-back requests to a one-cell queue, beyond the scheduler's limit, and a request behind them
    send_packet(1, 1, 21, 1, 100, 0, 0);
    send_packet(1, 2, 22, 1, 100, 0, 0);
    wait_sent();
    for (int i = 0; i < 6; i++) u_scheduler.request(0, queue_b);
    u_scheduler.request(0, queue_c);
    step(80);
    if (u_scoreboard.answered[queue_b] != 1)
      fail($sformatf("one-cell queue %0d answered %0d times", queue_b, u_scoreboard.answered[queue_b]));
    if (u_scoreboard.answered[queue_c] != 0) fail("a request behind a waiting lane head was answered");
    for (int i = 0; i < 5; i++) begin
      send_packet(2, 3, 21, 1, 100, 0, 0);
      step(30);
    end
    step(80);
    if (u_scoreboard.answered[queue_b] != 6)
      fail($sformatf("queue %0d answered %0d of 6 requests", queue_b, u_scoreboard.answered[queue_b]));
    if (u_scoreboard.answered[queue_c] != 1) fail("the request behind the waiting lane head was not answered");

    // A request on an empty queue waits for its cell
    u_scheduler.request(3, queue_d);
    step(40);
    if (u_scoreboard.answered[queue_d] != 0) fail("a request on an empty queue was answered");
    send_packet(3, 4, 23, 2, 100, 0, 0);
    step(60);
    if (u_scoreboard.answered[queue_d] != 1) fail("the waiting request was not answered when its cell came");

    // One queue fed by one slice, requested on all four lanes at the limit of 4 in every cycle
    for (int i = 0; i < 160; i++) send_packet(1, i % PORTS, 24, 0, 256, 0, 0);
    wait_sent();
    u_scheduler.allow_only(queue_e, 1);
    u_scheduler.auto_enable = 1;
    u_scheduler.clear_waits();
    for (int l = 0; l < LANES; l++) lane_start[l] = u_scheduler.accepted_count[l];
    watch_release_interval(queue_e, 160);
    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: %0d requests, longest wait at the head %0d cycles", l,
               u_scheduler.accepted_count[l] - lane_start[l], u_scheduler.longest_wait[l]);
      if (u_scheduler.accepted_count[l] - lane_start[l] < 160 / 8)
        fail($sformatf("lane %0d carried %0d of 160 requests", l, u_scheduler.accepted_count[l] - lane_start[l]));
      if (u_scheduler.longest_wait[l] > LANE_WAIT_LIMIT)
        fail($sformatf("lane %0d head waited %0d cycles with the scheduler within its limit", l, u_scheduler.longest_wait[l]));
    end

    // Many queues, a request on every lane in every cycle at the limit
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < PORTS; p++) u_ingress.configure_port(s, p, 8'h27, 32'h00FF_FF00, 128, 600, 0);
    for (int s = 0; s < SLICES; s++) u_ingress.load_percent[s] = 90;
    u_ingress.random_enable = 1;
    u_scheduler.allow_all();
    u_scheduler.clear_waits();
    step(2000);
    for (int l = 0; l < LANES; l++)
      if (u_scheduler.longest_wait[l] > LANE_WAIT_LIMIT)
        fail($sformatf("lane %0d head waited %0d cycles under load with the scheduler within its limit", l,
                       u_scheduler.longest_wait[l]));
    stop_traffic();
    drain(20000);

    // Every queue fed by one slice, twice over with another slice, so that each queue's
    // slice pointer must find heads away from slice 0 and move off slices that hold none
    u_scheduler.auto_enable = 0;
    for (int turn = 1; turn <= 2; turn++) begin
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < 2; i++)
          send_packet((q + turn) % SLICES, (q / PRIORITIES) % PORTS, q / PRIORITIES, q % PRIORITIES, 64, 0, 0);
      wait_sent();
      drain(5000);
    end
    lane_loop();
    end_checks();
  endtask

  // lane_loop: a request in every cycle on lane 0 to a queue that waits for a cut-through cell
  task automatic lane_loop();
    int queue;
    int accepted_start;
    int accepted_blocked;
    int target;
    int start_cycle;
    int queues[12];
    u_scheduler.auto_enable = 0;
    queue = 25 * PRIORITIES + 2;

    // The first cell of a 16-cell packet, answered, so that the queue waits for the next
    send_now(0, ingress_descriptor(25, 2, 6, 1, 0, 256, 0));
    wait_sent();
    target = u_scoreboard.answered[queue] + 1;
    u_scheduler.request(1, queue);
    while (u_scoreboard.answered[queue] < target) step(1);

    // A request in every cycle on lane 0 while the queue waits
    accepted_start = u_scheduler.accepted_count[0];
    for (int i = 0; i < 15; i++) u_scheduler.request(0, queue);
    step(60);
    accepted_blocked = u_scheduler.accepted_count[0] - accepted_start;
    $display("lane_loop: lane 0 accepted %0d requests while the queue waited for its cell", accepted_blocked);
    if (u_scoreboard.answered[queue] != target) fail("lane_loop: a request was answered before its cell came");
    if (accepted_blocked > MAX_PENDING + 6)
      fail($sformatf("lane_loop: lane 0 accepted %0d requests behind a waiting queue, more than %0d pending and 6 buffered",
                     accepted_blocked, MAX_PENDING));

    // The rest of the packet, a cell per cycle: every request answered at the queue's rate
    for (int i = 1; i < 16; i++) send_now(0, ingress_descriptor(25, 2, 6, 0, i == 15, 256, 0));
    watch_release_interval(queue, 15);
    if (u_scheduler.accepted_count[0] - accepted_start != 15)
      fail($sformatf("lane_loop: lane 0 accepted %0d of 15 requests", u_scheduler.accepted_count[0] - accepted_start));

    // Lane 0 at a request per cycle to twelve queues with four cells each
    for (int k = 0; k < 12; k++) begin
      queues[k] = (26 + k % 6) * PRIORITIES + k / 6;
      for (int i = 0; i < 4; i++) send_packet(k % SLICES, 7, 26 + k % 6, k / 6, 64, 0, 0);
    end
    wait_sent();
    u_scheduler.clear_waits();
    accepted_start = u_scheduler.accepted_count[0];
    for (int i = 0; i < 48; i++) u_scheduler.request(0, queues[i % 12]);
    start_cycle = now();
    while (u_scheduler.accepted_count[0] - accepted_start < 48 && now() < start_cycle + 500) step(1);
    $display("lane_loop: 48 requests on lane 0 accepted in %0d cycles, longest at the head %0d cycles",
             now() - start_cycle, u_scheduler.longest_wait[0]);
    if (u_scheduler.longest_wait[0] > 1)
      fail($sformatf("lane_loop: a request waited %0d cycles at lane 0's head with every queue below four pending",
                     u_scheduler.longest_wait[0]));
    step(40);
  endtask

  // Answers of one queue while it holds cells and requests come at most RELEASE_INTERVAL cycles apart
  task automatic watch_release_interval(int queue, int count);
    int answers;
    int last;
    int longest;
    int target;
    target = u_scoreboard.answered[queue] + count;
    answers = u_scoreboard.answered[queue];
    last = -1;
    longest = 0;
    while (u_scoreboard.answered[queue] < target) begin
      step(1);
      if (u_scoreboard.answered[queue] != answers) begin
        if (last >= 0 && now() - last > longest) longest = now() - last;
        last = now();
        answers = u_scoreboard.answered[queue];
      end
      if (last >= 0 && now() - last > 200) begin
        fail($sformatf("queue %0d stopped answering with cells and requests", queue));
        break;
      end
    end
    $display("queue %0d: longest release interval %0d cycles", queue, longest);
    if (longest > RELEASE_INTERVAL)
      fail($sformatf("release interval of queue %0d is %0d cycles, above %0d", queue, longest, RELEASE_INTERVAL));
  endtask

  // R1 and R5: a queue's head released while the next cell of its packet arrives
  task automatic test_cut_through();
    int latency;
    int accept_cycle;
    int queue;
    int base;
    int target;
    int offset_low;
    int offset_high;
    if (!$value$plusargs("offsets=%d", offset_high)) offset_high = 12;
    offset_low = -offset_high;

    // Request to answer latency on an idle queue
    queue = 30 * PRIORITIES + 5;
    send_packet(0, 0, 30, 5, 100, 0, 0);
    wait_sent();
    base = u_scoreboard.answered[queue];
    u_scheduler.request(0, queue);
    accept_cycle = now();
    while (u_scoreboard.answered[queue] == base && now() < accept_cycle + 100) step(1);
    latency = now() - accept_cycle;
    $display("request to answer latency %0d cycles", latency);

    // Background: other ports cut through into their own queues, drained as they come
    for (int s = 0; s < SLICES; s++)
      for (int p = 2; p < PORTS; p++) u_ingress.configure_port(s, p, 8'h06, 32'h0FFF_0000, 128, 1200, 1);
    for (int s = 0; s < SLICES; s++) u_ingress.load_percent[s] = 70;
    u_ingress.random_enable = 1;
    u_scheduler.auto_enable = 1;
    for (int q = 0; q < QUEUES; q++) u_scheduler.queue_allowed[q] = (q >= 16 * PRIORITIES && q < 28 * PRIORITIES);

    // Every slice: first cell, release request, second cell at an offset from the release
    // Port 1's packet follows port 0's into the same sub-queue and waits as its successor
    for (int offset = offset_low; offset <= offset_high; offset++) begin
      for (int s = 0; s < SLICES; s++) begin
        u_ingress.send(s, ingress_descriptor(s, 5, 0, 1, 0, 256, 0));
        if (offset % 2 == 0) u_ingress.send(s, ingress_descriptor(s, 5, 1, 1, 0, 256, 0));
      end
      step(WRITE_DELAY + 10);
      for (int s = 0; s < SLICES; s++) u_scheduler.request(s, s * PRIORITIES + 5);
      accept_cycle = now();
      target = accept_cycle + latency + offset;
      step_to(target);
      for (int s = 0; s < SLICES; s++) begin
        u_ingress.send(s, ingress_descriptor(s, 5, 0, 0, 0, 256, 0));
        u_ingress.send(s, ingress_descriptor(s, 5, 0, 0, 1, 64, 0));
      end
      for (int s = 0; s < SLICES; s++)
        if (offset % 2 == 0) u_ingress.send(s, ingress_descriptor(s, 5, 1, 0, 1, 128, 0));
      step(WRITE_DELAY + 4);
      for (int s = 0; s < SLICES; s++) begin
        u_scheduler.request(s, s * PRIORITIES + 5);
        u_scheduler.request(s, s * PRIORITIES + 5);
        if (offset % 2 == 0) begin
          u_scheduler.request(s, s * PRIORITIES + 5);
          u_scheduler.request(s, s * PRIORITIES + 5);
        end
      end
      step(60);
      for (int s = 0; s < SLICES; s++)
        if (u_scoreboard.answered[s * PRIORITIES + 5] != u_scoreboard.accepted[s * PRIORITIES + 5])
          fail($sformatf("offset %0d: queue %0d stalled with %0d of %0d requests answered", offset, s * PRIORITIES + 5,
                         u_scoreboard.answered[s * PRIORITIES + 5], u_scoreboard.accepted[s * PRIORITIES + 5]));
    end
    stop_traffic();
    drain(20000);
    end_checks();
  endtask

  // R15 and drop precedence: precedence 3 never takes a shared cell
  task automatic test_precedence();
    logic [31:0] data;
    int shared;
    int drops;
    write_register(slice_address(2, REG_ALPHA + 1), 4);
    write_register(slice_address(2, REG_ALPHA + 3), 4);

    // Precedence 2, 3 and 0 on lossy priority 1, single-cell packets, settled
    for (int i = 0; i < 40; i++) send_packet(2, 0, 7, 1, 256, 2, 20);
    for (int i = 0; i < 20; i++) send_packet(2, 1, 7, 1, 256, 3, 20);
    wait_sent();
    check_pool_used("precedence 2 and 3");
    shared = 0;
    while (shared < shared_limit(pool_free(RESET_POOL_SIZE, shared), 4, 2)) shared++;
    expect_register(top_address(REG_POOL_USED), shared, "POOL_USED after precedence 2 and 3");

    // Precedence 3 is ignored on a lossless priority
    for (int i = 0; i < 10; i++) send_packet(2, 2, 7, 3, 256, 3, 20);
    wait_sent();
    check_pool_used("precedence 3 on a lossless priority");

    // Multi-cell packets at precedence 3 end truncated once the guarantee is used
    for (int i = 0; i < 3; i++) send_packet(2, 3, 8, 1, 1280, 3, 20);
    wait_sent();
    if (u_scoreboard.expected_truncated[2] == 0) fail("no truncation at precedence 3");
    check_pool_used("precedence 3 truncation");

    // Port 4 of slice 1 at precedence 3 with its guarantee full must lose every cell while port 0
    // of the same priority is released in every cycle. Port-priorities 1 and 33 differ in one bit.
    for (int i = 0; i < 64; i++) send_packet(1, 0, 16 + i % 8, 1, 64, 0, 0);
    for (int i = 0; i < RESET_GUARANTEED; i++) send_packet(1, 4, 24, 1, 64, 3, 0);
    wait_sent();
    for (int q = 0; q < QUEUES; q++) u_scheduler.queue_allowed[q] = (q % PRIORITIES == 1 && q / PRIORITIES >= 16 && q / PRIORITIES < 24);
    u_scheduler.auto_enable = 1;
    step(4);
    drops = u_scoreboard.expected_drops[1];
    for (int i = 0; i < 48; i++) send_packet(1, 4, 24, 1, 64, 3, 0);
    wait_sent();
    if (u_scoreboard.expected_drops[1] - drops != 48)
      fail($sformatf("%0d of 48 cells of a port-priority at precedence 3 with its guarantee full were dropped",
                     u_scoreboard.expected_drops[1] - drops));
    u_scheduler.auto_enable = 0;
    drain(20000);
    end_checks();
  endtask

  // R8: core reset alone in mid-traffic with port-priorities in XOFF
  task automatic test_reset_core();
    logic [31:0] data;
    bit completed;
    int rise;
    int paused;
    u_scoreboard.lossless_failures_allowed = 0;
    write_register(slice_address(0, REG_GUARANTEED + 0), 9);

    // Congest two lossless port-priorities per slice while other ports run
    for (int s = 0; s < SLICES; s++) begin
      u_ingress.configure_port(s, 0, 8'h08, 32'h0000_0800, 256, 1024, 0);
      u_ingress.configure_port(s, 1, 8'h10, 32'h0000_1000, 256, 1024, 0);
      for (int p = 2; p < PORTS; p++) u_ingress.configure_port(s, p, 8'h07, 32'h00FF_0000, 128, 1518, 1);
      u_ingress.load_percent[s] = 90;
    end
    u_ingress.mac_enable = 1;
    u_ingress.round_trip = 30;
    u_ingress.random_enable = 1;
    u_scheduler.auto_enable = 1;
    for (int q = 0; q < QUEUES; q++) u_scheduler.queue_allowed[q] = (q >= 16 * PRIORITIES);
    for (int s = 0; s < SLICES; s++) wait_xoff(s * PORT_PRIORITIES + 3, 1, 4000, "lossless port-priority before the reset");
    paused = 0;
    for (int b = 0; b < 256; b++) paused += xoff[b];
    $display("%0d port-priorities in XOFF before the core reset", paused);

    // Reset in mid-traffic, with a register read raised while the core is in reset
    @(negedge clk);
    rst_n = 0;
    access_done = 0;
    fork
      begin
        u_host.access(0, slice_address(0, REG_GUARANTEED + 0), '0, data, completed);
        access_done = 1;
        if (!completed || data !== RESET_GUARANTEED)
          fail($sformatf("register read raised during the core reset returned %h", data));
        if (u_scoreboard.in_reset) fail("register read acknowledged while the core is in reset");
      end
    join_none
    step(6);
    u_ingress.random_enable = 0;
    u_ingress.flush();
    u_scheduler.auto_enable = 0;
    u_scheduler.allow_all();
    step(200);
    rst_n = 1;
    step(1);

    // Descriptors in cycle 79 are ignored, in cycle 80 taken; requests in cycle 80 accepted
    rise = u_scoreboard.reset_rise_cycle;
    step_to(rise + FIRST_ACCEPTING_CYCLE - 1);
    for (int s = 0; s < SLICES; s++) u_ingress.send(s, ingress_descriptor(12 + s, 2, 7, 1, 1, 100, 0));
    step(1);
    for (int s = 0; s < SLICES; s++) u_ingress.send(s, ingress_descriptor(12 + s, 2, 6, 1, 1, 100, 0));
    for (int l = 0; l < LANES; l++) u_scheduler.request(l, (12 + l) * PRIORITIES + 2);
    step(1);
    step(30);
    for (int l = 0; l < LANES; l++)
      if (u_scoreboard.answered[(12 + l) * PRIORITIES + 2] != 1)
        fail($sformatf("request of the first accepting cycle on lane %0d not answered", l));
    wait (access_done);

    // Counters start from zero: XOFF exactly at the threshold, not before
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < RESET_GUARANTEED + RESET_XOFF; i++) send_packet(s, 0, 11, 3, 256, 0, 1);
    wait_sent();
    for (int s = 0; s < SLICES; s++)
      if (xoff[s * PORT_PRIORITIES + 3] !== 1'b1) fail($sformatf("slice %0d port-priority 3 not in XOFF at the threshold after reset", s));
    drain(20000);

    // Traffic again after the reset
    u_ingress.random_enable = 1;
    u_scheduler.auto_enable = 1;
    step(1500);
    stop_traffic();
    drain(30000);
    end_checks();
  endtask

  // Register-port reset alone in mid-traffic
  task automatic test_reset_register();
    logic [31:0] data;
    bit completed;
    int writes_before;
    u_scoreboard.drops_allowed = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) u_ingress.configure_port(s, p, 8'h7F, 32'hFFFF_FFFF, 128, 1518, 0);
      u_ingress.load_percent[s] = 80;
    end
    u_ingress.random_enable = 1;
    u_scheduler.auto_enable = 1;
    step(1000);

    // A write to an unused priority's setting, cut by reg_rst_n before its acknowledge
    writes_before = u_scoreboard.writes_count[0];
    access_done = 0;
    fork
      begin
        u_host.access(1, slice_address(3, REG_GUARANTEED + 7), 32'd11, data, completed);
        access_done = 1;
      end
    join_none
    @(posedge reg_req);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (8) @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is low");
    wait (access_done);
    if (completed) fail("the access cut by reg_rst_n completed");
    reg_rst_n = 1;

    // A request raised in the first reg_clk cycle after the reset
    u_host.access(0, slice_address(1, REG_LOSSLESS), '0, data, completed);
    if (!completed || data !== RESET_LOSSLESS) fail($sformatf("first access after reg_rst_n read %h", data));
    read_register(slice_address(3, REG_GUARANTEED + 7), data);
    if (data !== 11 && data !== RESET_GUARANTEED) fail($sformatf("setting written across reg_rst_n reads %h", data));
    write_register(slice_address(3, REG_GUARANTEED + 7), RESET_GUARANTEED);
    if (u_scoreboard.writes_count[0] == writes_before) fail("traffic stopped during the register-port reset");
    step(1000);
    stop_traffic();
    drain(30000);
    end_checks();
  endtask

  // Register map: reset values, masks, read-only words, spare and unlisted words, counters
  task automatic test_registers();
    logic [31:0] data;
    int queue;

    // Reset values of one priority of slice 3; the model's register case reads every word of every slice
    for (int s = SLICES - 1; s < SLICES; s++) begin
      for (int r = 7; r < PRIORITIES; r++) begin
        expect_register(slice_address(s, REG_GUARANTEED + r), RESET_GUARANTEED, "GUARANTEED reset");
        expect_register(slice_address(s, REG_ALPHA + r), RESET_ALPHA, "ALPHA reset");
        expect_register(slice_address(s, REG_XOFF + r), RESET_XOFF, "XOFF reset");
        expect_register(slice_address(s, REG_XON + r), RESET_XON, "XON reset");
        expect_register(slice_address(s, REG_HEADROOM + r), RESET_HEADROOM, "HEADROOM reset");
      end
      expect_register(slice_address(s, REG_LOSSLESS), RESET_LOSSLESS, "LOSSLESS reset");
      expect_register(slice_address(s, REG_SHARED_RESERVE), RESET_SHARED_RESERVE, "SHARED_RESERVE reset");
      expect_register(slice_address(s, REG_DROP_CELLS), 0, "DROP_CELLS reset");
      expect_register(slice_address(s, REG_TRUNCATED), 0, "TRUNCATED reset");
      expect_register(slice_address(s, REG_FREE_POINTERS), POINTERS, "FREE_POINTERS reset");
      expect_register(slice_address(s, REG_SPARE), 0, "spare word reset");
      for (int w = 0; w < 4; w++) expect_register(slice_address(s, REG_XOFF_STATE + w), 0, "XOFF_STATE and HEADROOM_OCCUPIED reset");
    end
    expect_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE, "POOL_SIZE reset");
    expect_register(top_address(REG_POOL_USED), 0, "POOL_USED reset");
    expect_register(top_address(REG_POOL_FREE), RESET_POOL_SIZE - POOL_GUARD, "POOL_FREE reset");
    for (int q = 0; q < QUEUES; q += 51) expect_register(egress_address(REG_QUEUE_STATE + q), 0, "QUEUE_STATE reset");

    // Setting widths
    write_register(slice_address(1, REG_GUARANTEED + 2), 32'hFFFF_FFFF);
    expect_register(slice_address(1, REG_GUARANTEED + 2), 32'h0000_FFFF, "GUARANTEED width");
    write_register(slice_address(1, REG_ALPHA + 2), 32'hFFFF_FFFF);
    expect_register(slice_address(1, REG_ALPHA + 2), 32'h0000_0007, "ALPHA width");
    write_register(slice_address(1, REG_XOFF + 2), 32'hFFFF_FFFF);
    expect_register(slice_address(1, REG_XOFF + 2), 32'h0000_FFFF, "XOFF width");
    write_register(slice_address(1, REG_XON + 2), 32'hFFFF_FFFF);
    expect_register(slice_address(1, REG_XON + 2), 32'h0000_FFFF, "XON width");
    write_register(slice_address(1, REG_HEADROOM + 2), 32'hFFFF_FFFF);
    expect_register(slice_address(1, REG_HEADROOM + 2), 32'h0000_FFFF, "HEADROOM width");
    write_register(slice_address(1, REG_LOSSLESS), 32'hFFFF_FF18);
    expect_register(slice_address(1, REG_LOSSLESS), 32'h0000_0018, "LOSSLESS width");
    write_register(slice_address(1, REG_SHARED_RESERVE), 32'hFFFF_F648);
    expect_register(slice_address(1, REG_SHARED_RESERVE), 32'h0000_0648, "SHARED_RESERVE width");
    write_register(top_address(REG_POOL_SIZE), 32'hFFFF_C6E0);
    expect_register(top_address(REG_POOL_SIZE), 32'h0000_06E0, "POOL_SIZE width");
    write_register(slice_address(1, REG_GUARANTEED + 2), RESET_GUARANTEED);
    write_register(slice_address(1, REG_ALPHA + 2), RESET_ALPHA);
    write_register(slice_address(1, REG_XOFF + 2), RESET_XOFF);
    write_register(slice_address(1, REG_XON + 2), RESET_XON);
    write_register(slice_address(1, REG_HEADROOM + 2), RESET_HEADROOM);

    // Read-only words, the spare word and unlisted addresses
    write_register(slice_address(2, REG_FREE_POINTERS), 32'h0000_0123);
    expect_register(slice_address(2, REG_FREE_POINTERS), POINTERS, "FREE_POINTERS after a write");
    write_register(slice_address(2, REG_XOFF_STATE), 32'hFFFF_FFFF);
    expect_register(slice_address(2, REG_XOFF_STATE), 0, "XOFF_STATE after a write");
    write_register(slice_address(2, REG_HEADROOM_OCCUPIED + 1), 32'hFFFF_FFFF);
    expect_register(slice_address(2, REG_HEADROOM_OCCUPIED + 1), 0, "HEADROOM_OCCUPIED after a write");
    write_register(slice_address(2, REG_SPARE), 32'hFFFF_FFFF);
    expect_register(slice_address(2, REG_SPARE), 0, "spare word after a write");
    write_register(top_address(REG_POOL_USED), 32'h0000_0100);
    expect_register(top_address(REG_POOL_USED), 0, "POOL_USED after a write");
    write_register(top_address(REG_POOL_FREE), 32'h0000_0100);
    expect_register(top_address(REG_POOL_FREE), RESET_POOL_SIZE - POOL_GUARD, "POOL_FREE after a write");
    write_register(egress_address(REG_QUEUE_STATE + 9), 32'h0000_0100);
    expect_register(egress_address(REG_QUEUE_STATE + 9), 0, "QUEUE_STATE after a write");
    write_register(slice_address(0, 'h02E), 32'hFFFF_FFFF);
    expect_register(slice_address(0, 'h02E), 0, "unlisted slice word 02E");
    write_register(slice_address(3, 'h034), 32'hFFFF_FFFF);
    expect_register(slice_address(3, 'h034), 0, "unlisted slice word 034");
    expect_register(slice_address(0, 'hFFF), 0, "unlisted slice word FFF");
    write_register(egress_address('h100), 32'hFFFF_FFFF);
    expect_register(egress_address('h100), 0, "unlisted egress word 100");
    write_register(top_address('h003), 32'hFFFF_FFFF);
    expect_register(top_address('h003), 0, "unlisted top word 003");
    for (int part = 6; part < 16; part += 3) begin
      write_register({4'(part), 12'h000}, 32'hFFFF_FFFF);
      expect_register({4'(part), 12'h000}, 0, "unlisted partition");
    end
    for (int s = 0; s < SLICES; s++) begin
      expect_register(slice_address(s, REG_GUARANTEED), RESET_GUARANTEED, "GUARANTEED after unlisted writes");
      expect_register(slice_address(s, REG_LOSSLESS), (s == 1) ? 32'h18 : RESET_LOSSLESS, "LOSSLESS after unlisted writes");
    end
    expect_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE, "POOL_SIZE after unlisted writes");

    // POOL_FREE never below zero
    write_register(top_address(REG_POOL_SIZE), 20);
    expect_register(top_address(REG_POOL_FREE), 0, "POOL_FREE with POOL_SIZE below the guard");

    // Every priority lossless on an idle slice, where no XOFF bit may rise. With no pool, the
    // fifth cell of every port-priority then takes headroom and raises its flag.
    write_register(slice_address(3, REG_LOSSLESS), 32'h0000_00FF);
    step(20);
    if (xoff !== '0) fail("XOFF raised on an idle slice with every priority lossless");
    for (int pp = 0; pp < PORT_PRIORITIES; pp++)
      for (int i = 0; i <= RESET_GUARANTEED; i++) send_packet(3, pp / PRIORITIES, 8 + pp / PRIORITIES, pp % PRIORITIES, 64, 0, 0);
    wait_sent();
    check_headroom_occupied(3, "every port-priority past its guarantee");
    drain(5000);
    check_headroom_occupied(3, "every port-priority drained");
    write_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE);

    // XOFF level above 1024 cells, where a lossless port-priority must not pause early
    write_register(slice_address(2, REG_ALPHA + 3), 0);
    write_register(slice_address(2, REG_XOFF + 3), 1100);
    for (int i = 0; i < 120; i++) send_packet(2, 5, 12, 3, 64, 0, 0);
    wait_sent();
    if (xoff[2 * PORT_PRIORITIES + 5 * PRIORITIES + 3] !== 1'b0) fail("XOFF raised by 120 cells under an XOFF level of 1100");
    drain(5000);
    u_scheduler.auto_enable = 0;

    // Counters: orphan later cells are dropped, precedence 3 truncates; a write clears
    for (int i = 0; i < 5; i++) send_now(1, ingress_descriptor(3, 0, 2, 0, i == 4, 256, 0));
    write_register(slice_address(1, REG_GUARANTEED + 0), 1);
    for (int i = 0; i < 2; i++) send_packet(1, 3, 3, 0, 768, 3, 30);
    wait_sent();
    expect_register(slice_address(1, REG_DROP_CELLS), u_scoreboard.expected_drops[1], "DROP_CELLS count");
    expect_register(slice_address(1, REG_TRUNCATED), u_scoreboard.expected_truncated[1], "TRUNCATED count");
    if (u_scoreboard.expected_drops[1] < 5 || u_scoreboard.expected_truncated[1] < 1) fail("counter test made too few drops");
    write_register(slice_address(1, REG_DROP_CELLS), 32'h1234);
    write_register(slice_address(1, REG_TRUNCATED), 0);
    expect_register(slice_address(1, REG_DROP_CELLS), 0, "DROP_CELLS after its clear");
    expect_register(slice_address(1, REG_TRUNCATED), 0, "TRUNCATED after its clear");
    write_register(slice_address(1, REG_GUARANTEED + 0), RESET_GUARANTEED);

    // QUEUE_STATE: cells less requests, and requests waiting on an empty queue
    queue = 29 * PRIORITIES + 6;
    for (int i = 0; i < 3; i++) send_packet(0, 5, 29, 6, 256, 0, 0);
    wait_sent();
    expect_register(egress_address(REG_QUEUE_STATE + queue), 3, "QUEUE_STATE with three cells");
    for (int i = 0; i < 5; i++) u_scheduler.request(i % LANES, queue);
    step(60);
    expect_register(egress_address(REG_QUEUE_STATE + queue), {14'b0, 3'd2, 15'h7FFE}, "QUEUE_STATE with two requests waiting");
    for (int i = 0; i < 2; i++) send_packet(0, 5, 29, 6, 256, 0, 0);
    wait_sent();
    step(40);
    expect_register(egress_address(REG_QUEUE_STATE + queue), 0, "QUEUE_STATE after the waiting requests were answered");
    drain(20000);

    // Each setting of one priority takes its own value, and no other priority's row moves
    write_register(slice_address(3, REG_GUARANTEED + 0), 'h11);
    write_register(slice_address(3, REG_ALPHA + 0), 2);
    write_register(slice_address(3, REG_XOFF + 0), 'h33);
    write_register(slice_address(3, REG_XON + 0), 'h22);
    write_register(slice_address(3, REG_HEADROOM + 0), 'h44);
    expect_register(slice_address(3, REG_GUARANTEED + 0), 'h11, "GUARANTEED[0] among written settings");
    expect_register(slice_address(3, REG_ALPHA + 0), 2, "ALPHA[0] among written settings");
    expect_register(slice_address(3, REG_XOFF + 0), 'h33, "XOFF[0] among written settings");
    expect_register(slice_address(3, REG_XON + 0), 'h22, "XON[0] among written settings");
    expect_register(slice_address(3, REG_HEADROOM + 0), 'h44, "HEADROOM[0] among written settings");
    for (int r = 1; r < PRIORITIES; r++)
      expect_register(slice_address(3, REG_GUARANTEED + r), RESET_GUARANTEED, "GUARANTEED of a priority not written");
    end_checks();
  endtask

  // Main. Every test runs in a process of its own, which keeps the compiled
  // bench small.
  bit started = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Both resets fall before the first clock edge, so that the synchronizers'
    // asynchronous reset acts from any start state
    rst_n = 1;
    reg_rst_n = 1;
    #0.1;
    rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    quiet_traffic();
    power_on();
    case (test_name)
      "workload", "model", "pool_pressure", "incast", "pointer_exhaustion", "xon_drain", "four_lanes",
      "cut_through", "precedence", "reset_core", "reset_register", "registers": started = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin wait (started); if (test_name == "workload") begin test_workload(); finish_run(); end end
  initial begin wait (started); if (test_name == "model") begin test_model(); finish_run(); end end
  initial begin wait (started); if (test_name == "pool_pressure") begin test_pool_pressure(); finish_run(); end end
  initial begin wait (started); if (test_name == "incast") begin test_incast(); finish_run(); end end
  initial begin wait (started); if (test_name == "pointer_exhaustion") begin test_pointer_exhaustion(); finish_run(); end end
  initial begin wait (started); if (test_name == "xon_drain") begin test_xon_drain(); finish_run(); end end
  initial begin wait (started); if (test_name == "four_lanes") begin test_four_lanes(); finish_run(); end end
  initial begin wait (started); if (test_name == "cut_through") begin test_cut_through(); finish_run(); end end
  initial begin wait (started); if (test_name == "precedence") begin test_precedence(); finish_run(); end end
  initial begin wait (started); if (test_name == "reset_core") begin test_reset_core(); finish_run(); end end
  initial begin wait (started); if (test_name == "reset_register") begin test_reset_register(); finish_run(); end end
  initial begin wait (started); if (test_name == "registers") begin test_registers(); finish_run(); end end

endmodule
