// Pin-level scoreboard and admission predictor
module qm_tb_scoreboard
  import qm_tb_pkg::*;
(
  input logic          clk,
  input logic          rst_n,
  input logic [3:0]    ing_valid,
  input logic [95:0]   ing_desc,
  input logic [3:0]    buf_wr_valid,
  input logic [51:0]   buf_wr_addr,
  input logic [3:0]    buf_rd_valid,
  input logic [51:0]   buf_rd_addr,
  input logic [3:0]    deq_req_valid,
  input logic [31:0]   deq_req_queue,
  input logic [3:0]    deq_req_ready,
  input logic [3:0]    deq_rsp_valid,
  input logic [95:0]   deq_rsp_desc,
  input logic [255:0]  deq_nonempty,
  input logic [255:0]  xoff
);
  timeunit 1ns;
  timeprecision 1ps;

  // Windows the interface leaves open. A release may reach the counters up
  // to RELEASE_EARLY cycles before its answer is at the pins and is seen
  // RELEASE_LATE cycles after it at the latest. Shared charges reach the
  // slices' limits within POOL_LAG cycles, the 32-cell guard over four
  // slices. Returned pointers reach the pop side within POINTER_LAG cycles,
  // with up to POINTER_STAGING held back.
  localparam int RELEASE_EARLY = 12;
  localparam int RELEASE_LATE = 4;
  localparam int POOL_LAG = 8;
  localparam int POINTER_LAG = 16;
  localparam int POINTER_STAGING = 4;
  localparam int EVALUATE_DELAY = RELEASE_EARLY + 1;
  localparam int XON_LATENCY = 6;

  // XOFF edges are judged late enough that every answer that may have caused
  // a fall, up to RELEASE_EARLY cycles after it, has been judged, which waits
  // for the pointers released up to RELEASE_EARLY cycles after the answer.
  localparam int EDGE_DELAY = EVALUATE_DELAY + RELEASE_EARLY;

  // The XON compare sees the free pointers of a descriptor this many cycles
  // before the release's answer
  localparam int XON_POINTERS_EARLY = 8;
  localparam int XON_POINTERS_LATE = 2;
  localparam int HISTORY = 64;

  // Outcomes
  typedef enum int {
    OUT_PENDING,
    OUT_IGNORED,
    OUT_ORPHAN,
    OUT_DROPPING,
    OUT_ADMITTED,
    OUT_DROPPED,
    OUT_TRUNCATED
  } outcome_e;

  // Allowance steps
  localparam int STEP_G = 1;
  localparam int STEP_S = 2;
  localparam int STEP_H = 3;
  localparam int STEP_FAIL = 4;

  typedef struct {
    int slice;
    int port;
    int queue;
    int pp;
    int priority_;
    int precedence;
    logic [23:0] desc;
    bit first;
    bit last;
    int bytes;
    int cycle;
    outcome_e outcome;
    bit maybe_counted;
    bit config_busy;
    bit marker;
    int address;
    int packet;
    int mask;
    bit evaluated;
    bit released;
    int answer_cycle;
  } cell_t;

  typedef struct {
    int slice;
    int queue;
    bit closed;
    int next;
  } packet_t;

  typedef struct {
    int cycle;
    int mask;
  } release_t;

  typedef struct {
    int cycle;
    int charge_cycle;
    bit exact;
  } pool_release_t;

  typedef struct {
    int cycle;
    int id;
    bit exact;
  } charge_t;

  typedef struct {
    int cycle;
    int id;
    bit may;
    bit must;
  } arrival_t;

  typedef struct {
    int bit_index;
    int slice;
    int answer_cycle;
    int deadline;
    bit threshold_only;
    int reserve;
  } xon_check_t;

  typedef struct {
    int bit_index;
    int slice;
    int priority_;
    int answer_cycle;
    int s_low;
    int h_low;
    bit busy;
  } xon_release_t;

  typedef struct {
    int cycle;
    int address;
  } read_t;

  typedef struct {
    int queue;
    bit link;
  } delayed_t;

  // Run state
  int cycle = 0;
  int errors = 0;
  int error_limit = 20;
  bit quiet = 0;
  bit in_reset = 1;
  int reset_fall_cycle = 0;
  int reset_rise_cycle = -1000;
  int accept_cycle = 1 << 30;
  bit config_busy = 0;
  logic [HISTORY-1:0] busy_history = '0;
  bit checks_enabled = 1;

  // Register mirror
  int cfg_guaranteed[SLICES][PRIORITIES];
  int cfg_alpha[SLICES][PRIORITIES];
  int cfg_xoff[SLICES][PRIORITIES];
  int cfg_xon[SLICES][PRIORITIES];
  int cfg_headroom[SLICES][PRIORITIES];
  int cfg_lossless[SLICES];
  int cfg_shared_reserve[SLICES];
  int cfg_pool_size;

  // Totals the tests read
  int expected_drops[SLICES];
  int expected_truncated[SLICES];
  int writes_count[SLICES];
  int reads_count[SLICES];
  int answers_count[SLICES];
  int descriptors_count[SLICES];
  int admitted_count[SLICES];
  int lossless_failures = 0;
  int lossless_failures_allowed = 1;
  int drops_allowed = 1;
  int xoff_rises = 0;
  int xoff_latency_max = -1;
  int xoff_latency_exact_max = -1;
  int xoff_first_rise_cycle[SLICES*PORT_PRIORITIES];
  int checked_outcomes = 0;
  int checked_xoff_sets = 0;
  int checked_xon_clears = 0;

  // Queues as the scheduler sees them
  int linked_known[QUEUES];
  int accepted[QUEUES];
  int answered[QUEUES];
  int live_cells = 0;
  int last_answer_cycle[QUEUES];

  // Cells and packets
  cell_t cells[int];
  packet_t packets[int];
  int packet_cells[int][$];
  int next_cell_id = 0;
  int next_packet_id = 0;
  int subqueue[QUEUES][SLICES][$];
  int active_packet[QUEUES];

  // Descriptor stream per port, then outcome state per port
  bit stream_open[SLICES][PORTS];
  int stream_queue[SLICES][PORTS];
  int stream_priority[SLICES][PORTS];
  int stream_precedence[SLICES][PORTS];
  int port_packet[SLICES][PORTS];
  bit port_dropping[SLICES][PORTS];
  int last_arrival[SLICES][PORT_PRIORITIES];

  // Pending descriptors per slice, by cycle
  int pending_outcome[SLICES][$];
  int pending_evaluation[$];

  // Buffer addresses
  bit live_address[8192];
  int address_cell[8192];
  read_t lane_reads[LANES][$];

  // Nonempty bounds
  int linked_all[QUEUES];
  int linked_old[QUEUES];
  int accepted_all[QUEUES];
  int accepted_old[QUEUES];
  delayed_t delayed[32][$];

  // Predictor state
  int charged[SLICES][PORT_PRIORITIES][8];
  release_t pp_releases[SLICES][PORT_PRIORITIES][$];
  int pool_live_exact = 0;
  int pool_live_maybe = 0;
  charge_t pool_charges[$];
  pool_release_t pool_releases[$];
  int live_linked[SLICES];
  charge_t recent_links[SLICES][$];
  pool_release_t pointer_releases[SLICES][$];
  int unevaluated = 0;

  // XOFF state
  logic [HISTORY-1:0] xoff_history[SLICES*PORT_PRIORITIES];
  arrival_t xoff_arrivals[SLICES*PORT_PRIORITIES][$];
  int pp_answers[SLICES*PORT_PRIORITIES][$];
  int pp_clears[SLICES*PORT_PRIORITIES][$];
  xon_check_t xon_checks[$];
  xon_release_t xon_releases[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    if (!quiet) $display("cycle %0d: %s", cycle, message);
  endfunction

  // Register mirror
  function automatic void reset_config();
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < PRIORITIES; r++) begin
        cfg_guaranteed[s][r] = RESET_GUARANTEED;
        cfg_alpha[s][r] = RESET_ALPHA;
        cfg_xoff[s][r] = RESET_XOFF;
        cfg_xon[s][r] = RESET_XON;
        cfg_headroom[s][r] = RESET_HEADROOM;
      end
      cfg_lossless[s] = RESET_LOSSLESS;
      cfg_shared_reserve[s] = RESET_SHARED_RESERVE;
    end
    cfg_pool_size = RESET_POOL_SIZE;
  endfunction

  function automatic void note_register_write(logic [15:0] address, logic [31:0] data);
    int part;
    int word;
    part = int'(address[15:12]);
    word = int'(address[11:0]);
    if (part < SLICES) begin
      if (word < REG_ALPHA) cfg_guaranteed[part][word] = int'(data[15:0]);
      else if (word < REG_XOFF) cfg_alpha[part][word - REG_ALPHA] = int'(data[2:0]);
      else if (word < REG_XON) cfg_xoff[part][word - REG_XOFF] = int'(data[15:0]);
      else if (word < REG_HEADROOM) cfg_xon[part][word - REG_XON] = int'(data[15:0]);
      else if (word < REG_LOSSLESS) cfg_headroom[part][word - REG_HEADROOM] = int'(data[15:0]);
      else if (word == REG_LOSSLESS) cfg_lossless[part] = int'(data[7:0]);
      else if (word == REG_SHARED_RESERVE) cfg_shared_reserve[part] = int'(data[11:0]);
      else if (word == REG_DROP_CELLS) expected_drops[part] = 0;
      else if (word == REG_TRUNCATED) expected_truncated[part] = 0;
    end else if (part == PART_TOP && word == REG_POOL_SIZE) begin
      cfg_pool_size = int'(data[13:0]);
    end
  endfunction

  function automatic bit is_lossless(int slice, int priority_);
    return cfg_lossless[slice][priority_];
  endfunction

  // Flush on a core reset
  function automatic void flush();
    cells.delete();
    packets.delete();
    packet_cells.delete();
    pending_evaluation.delete();
    pool_charges.delete();
    pool_releases.delete();
    xon_checks.delete();
    xon_releases.delete();
    pool_live_exact = 0;
    pool_live_maybe = 0;
    unevaluated = 0;
    live_cells = 0;
    for (int q = 0; q < QUEUES; q++) begin
      linked_known[q] = 0;
      accepted[q] = 0;
      answered[q] = 0;
      linked_all[q] = 0;
      linked_old[q] = 0;
      accepted_all[q] = 0;
      accepted_old[q] = 0;
      active_packet[q] = -1;
      last_answer_cycle[q] = -1;
      for (int s = 0; s < SLICES; s++) subqueue[q][s].delete();
    end
    for (int i = 0; i < 32; i++) delayed[i].delete();
    for (int s = 0; s < SLICES; s++) begin
      pending_outcome[s].delete();
      recent_links[s].delete();
      pointer_releases[s].delete();
      live_linked[s] = 0;
      expected_drops[s] = 0;
      expected_truncated[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        stream_open[s][p] = 0;
        port_packet[s][p] = -1;
        port_dropping[s][p] = 0;
      end
      for (int pp = 0; pp < PORT_PRIORITIES; pp++) begin
        pp_releases[s][pp].delete();
        last_arrival[s][pp] = -1000;
        for (int m = 0; m < 8; m++) charged[s][pp][m] = 0;
      end
    end
    for (int l = 0; l < LANES; l++) lane_reads[l].delete();
    for (int a = 0; a < 8192; a++) live_address[a] = 0;
    for (int b = 0; b < SLICES * PORT_PRIORITIES; b++) begin
      xoff_history[b] = '0;
      xoff_arrivals[b].delete();
      pp_answers[b].delete();
      pp_clears[b].delete();
    end
    reset_config();
  endfunction

  initial begin
    flush();
    for (int b = 0; b < SLICES * PORT_PRIORITIES; b++) xoff_first_rise_cycle[b] = -1;
    for (int s = 0; s < SLICES; s++) begin
      writes_count[s] = 0;
      reads_count[s] = 0;
      answers_count[s] = 0;
      descriptors_count[s] = 0;
      admitted_count[s] = 0;
    end
  end

  // Delayed nonempty bounds
  function automatic void schedule(int at_cycle, int queue, bit link);
    delayed_t entry;
    if (at_cycle <= cycle) begin
      if (link) linked_old[queue]++;
      else accepted_old[queue]++;
      return;
    end
    entry.queue = queue;
    entry.link = link;
    delayed[at_cycle % 32].push_back(entry);
  endfunction

  function automatic void apply_delayed();
    int slot;
    slot = cycle % 32;
    for (int i = 0; i < delayed[slot].size(); i++) begin
      if (delayed[slot][i].link) linked_old[delayed[slot][i].queue]++;
      else accepted_old[delayed[slot][i].queue]++;
    end
    delayed[slot].delete();
  endfunction

  function automatic void check_nonempty();
    for (int q = 0; q < QUEUES; q++) begin
      if (deq_nonempty[q] === 1'b1) begin
        if (linked_all[q] - accepted_old[q] <= 0)
          fail($sformatf("deq_nonempty[%0d] high with at most %0d linked cells and at least %0d accepted requests",
                         q, linked_all[q], accepted_old[q]));
      end else if (deq_nonempty[q] === 1'b0) begin
        if (linked_old[q] - accepted_all[q] > 0)
          fail($sformatf("deq_nonempty[%0d] low with %0d linked cells and at most %0d accepted requests",
                         q, linked_old[q], accepted_all[q]));
      end else begin
        fail($sformatf("deq_nonempty[%0d] unknown", q));
      end
    end
  endfunction

  // Outputs while the core is in reset
  function automatic void check_reset_outputs();
    if (buf_wr_valid !== 4'b0) fail($sformatf("buf_wr_valid %b in reset", buf_wr_valid));
    if (buf_rd_valid !== 4'b0) fail($sformatf("buf_rd_valid %b in reset", buf_rd_valid));
    if (deq_rsp_valid !== 4'b0) fail($sformatf("deq_rsp_valid %b in reset", deq_rsp_valid));
    if (deq_nonempty !== '0) fail("deq_nonempty not low in reset");
    if (xoff !== '0) fail("xoff not low in reset");
    if (deq_req_ready !== 4'b0) fail($sformatf("deq_req_ready %b in reset", deq_req_ready));
  endfunction

  // Descriptors at the pins
  function automatic void take_descriptor(int slice, logic [23:0] desc);
    cell_t c;
    int port;
    int id;
    port = desc_port(desc);
    id = next_cell_id++;
    c.slice = slice;
    c.port = port;
    c.desc = desc;
    c.first = desc_first(desc);
    c.last = desc_last(desc);
    c.bytes = desc_bytes(desc);
    c.cycle = cycle;
    c.outcome = OUT_PENDING;
    c.maybe_counted = 0;
    c.config_busy = config_busy;
    c.marker = 0;
    c.address = -1;
    c.packet = -1;
    c.mask = 0;
    c.evaluated = 0;
    c.released = 0;
    c.answer_cycle = -1;
    c.queue = -1;
    c.pp = -1;
    descriptors_count[slice]++;
    if (cycle < accept_cycle) begin
      c.outcome = OUT_IGNORED;
    end else if (c.first) begin
      if (stream_open[slice][port])
        fail($sformatf("bench sent a first cell on slice %0d port %0d with a packet open", slice, port));
      stream_open[slice][port] = !c.last;
      stream_queue[slice][port] = desc_queue(desc);
      stream_priority[slice][port] = desc_priority(desc);
      stream_precedence[slice][port] = desc_precedence(desc);
    end else if (!stream_open[slice][port]) begin
      c.outcome = OUT_ORPHAN;
    end else if (c.last) begin
      stream_open[slice][port] = 0;
    end
    if (c.outcome == OUT_PENDING) begin
      c.queue = stream_queue[slice][port];
      c.priority_ = stream_priority[slice][port];
      c.precedence = stream_precedence[slice][port];
      c.pp = port * PRIORITIES + c.priority_;
      c.maybe_counted = 1;
      linked_all[c.queue]++;
      last_arrival[slice][c.pp] = cycle;
    end
    cells[id] = c;
    pending_outcome[slice].push_back(id);
  endfunction

  // Outcome at the buffer write, WRITE_DELAY cycles after the descriptor
  function automatic void take_outcome(int slice);
    int id;
    bit written;
    int address;
    int port;
    int packet;
    written = (buf_wr_valid[slice] === 1'b1);
    address = int'(buf_wr_addr[13*slice +: 13]);
    if (pending_outcome[slice].size() == 0 || cells[pending_outcome[slice][0]].cycle != cycle - WRITE_DELAY) begin
      if (written) fail($sformatf("buffer write on slice %0d without a descriptor %0d cycles before", slice, WRITE_DELAY));
      return;
    end
    id = pending_outcome[slice].pop_front();
    port = cells[id].port;
    if (written) begin
      writes_count[slice]++;
      if (address[12:11] != slice[1:0])
        fail($sformatf("slice %0d wrote address %0h of another slice", slice, address));
      if (live_address[address])
        fail($sformatf("slice %0d wrote address %0h while it is live (cell of cycle %0d unread)",
                       slice, address, cells.exists(address_cell[address]) ? cells[address_cell[address]].cycle : -1));
    end
    case (cells[id].outcome)
      OUT_IGNORED: begin
        if (written) fail($sformatf("descriptor of cycle %0d on slice %0d before the first accepting cycle was written",
                                    cells[id].cycle, slice));
        cells.delete(id);
        return;
      end
      OUT_ORPHAN: begin
        if (written) fail($sformatf("later cell of cycle %0d on slice %0d port %0d without an open packet was written",
                                    cells[id].cycle, slice, port));
        expected_drops[slice]++;
        cells.delete(id);
        return;
      end
      default: ;
    endcase
    if (cells[id].first) begin
      if (written) begin
        packet = next_packet_id++;
        packets[packet].slice = slice;
        packets[packet].queue = cells[id].queue;
        packets[packet].closed = cells[id].last;
        packets[packet].next = 0;
        packet_cells[packet] = {};
        subqueue[cells[id].queue][slice].push_back(packet);
        port_packet[slice][port] = cells[id].last ? -1 : packet;
        port_dropping[slice][port] = 0;
        link_cell(id, packet, address, 0);
      end else begin
        cells[id].outcome = OUT_DROPPED;
        expected_drops[slice]++;
        port_dropping[slice][port] = !cells[id].last;
        port_packet[slice][port] = -1;
        unlink_maybe(id);
        note_lossless_failure(id);
      end
      pending_evaluation.push_back(id);
      unevaluated++;
      return;
    end
    if (port_dropping[slice][port]) begin
      cells[id].outcome = OUT_DROPPING;
      if (written) fail($sformatf("cell of cycle %0d on slice %0d port %0d of a dropped packet was written",
                                  cells[id].cycle, slice, port));
      expected_drops[slice]++;
      if (cells[id].last) port_dropping[slice][port] = 0;
      unlink_maybe(id);
      cells.delete(id);
      return;
    end
    packet = port_packet[slice][port];
    if (packet < 0) begin
      fail($sformatf("slice %0d port %0d lost its packet state", slice, port));
      unlink_maybe(id);
      cells.delete(id);
      return;
    end
    if (written) begin
      link_cell(id, packet, address, 0);
      if (cells[id].last) begin
        packets[packet].closed = 1;
        port_packet[slice][port] = -1;
      end
    end else begin
      cells[id].outcome = OUT_TRUNCATED;
      expected_truncated[slice]++;
      port_dropping[slice][port] = !cells[id].last;
      link_cell(id, packet, -1, 1);
      packets[packet].closed = 1;
      port_packet[slice][port] = -1;
      note_lossless_failure(id);
    end
    pending_evaluation.push_back(id);
    unevaluated++;
  endfunction

  function automatic void note_lossless_failure(int id);
    int slice;
    slice = cells[id].slice;
    if (is_lossless(slice, cells[id].priority_)) begin
      lossless_failures++;
      if (!lossless_failures_allowed)
        fail($sformatf("lossless cell of cycle %0d on slice %0d port-priority %0d was not admitted",
                       cells[id].cycle, slice, cells[id].pp));
    end else if (!drops_allowed) begin
      fail($sformatf("cell of cycle %0d on slice %0d port-priority %0d was not admitted",
                     cells[id].cycle, slice, cells[id].pp));
    end
  endfunction

  function automatic void unlink_maybe(int id);
    if (cells[id].maybe_counted) begin
      linked_all[cells[id].queue]--;
      cells[id].maybe_counted = 0;
    end
  endfunction

  function automatic void link_cell(int id, int packet, int address, bit marker);
    int slice;
    charge_t link;
    slice = cells[id].slice;
    cells[id].packet = packet;
    cells[id].marker = marker;
    cells[id].address = address;
    if (marker) begin
      cells[id].last = 1;
      cells[id].bytes = 0;
    end else begin
      cells[id].outcome = OUT_ADMITTED;
      admitted_count[slice]++;
      live_address[address] = 1;
      address_cell[address] = id;
    end
    packet_cells[packet].push_back(id);
    linked_known[cells[id].queue]++;
    schedule(cells[id].cycle + NONEMPTY_CELL_DELAY, cells[id].queue, 1);
    live_linked[slice]++;
    live_cells++;
    link.cycle = cells[id].cycle;
    link.id = id;
    link.exact = 1;
    recent_links[slice].push_back(link);
  endfunction

  // Buffer reads
  function automatic void take_read(int slice);
    read_t entry;
    int address;
    address = int'(buf_rd_addr[13*slice +: 13]);
    reads_count[slice]++;
    if (address[12:11] != slice[1:0])
      fail($sformatf("slice %0d read address %0h of another slice", slice, address));
    if (!live_address[address])
      fail($sformatf("slice %0d read address %0h, which holds no written cell", slice, address));
    live_address[address] = 0;
    entry.cycle = cycle;
    entry.address = address;
    lane_reads[slice].push_back(entry);
  endfunction

  // Answers
  function automatic void take_answer(int lane);
    logic [23:0] desc;
    logic [23:0] expected;
    int queue;
    int packet;
    int id;
    int index;
    bit first;
    read_t entry;
    desc = deq_rsp_desc[24*lane +: 24];
    queue = int'(desc[23:16]);
    answers_count[lane]++;
    answered[queue]++;
    if (answered[queue] > accepted[queue])
      fail($sformatf("answer %h on lane %0d for queue %0d without an accepted request", desc, lane, queue));
    packet = active_packet[queue];
    if (packet >= 0) begin
      if (packets[packet].slice != lane) begin
        fail($sformatf("answer %h on lane %0d interleaves queue %0d's packet from slice %0d",
                       desc, lane, queue, packets[packet].slice));
        return;
      end
    end else begin
      if (subqueue[queue][lane].size() == 0) begin
        fail($sformatf("answer %h on lane %0d, but slice %0d holds no packet of queue %0d",
                       desc, lane, lane, queue));
        return;
      end
      packet = subqueue[queue][lane][0];
    end
    index = packets[packet].next;
    if (index >= packet_cells[packet].size()) begin
      fail($sformatf("answer %h on lane %0d before the cell was linked (packet of queue %0d, cell %0d)",
                     desc, lane, queue, index));
      return;
    end
    id = packet_cells[packet][index];
    first = (index == 0);
    expected = answer_descriptor(queue, first, cells[id].last, cells[id].bytes,
                                 lane * PORTS + cells[id].port);
    if (desc !== expected)
      fail($sformatf("answer on lane %0d is %h, expected %h (cell of cycle %0d)", lane, desc, expected, cells[id].cycle));
    if (!cells[id].marker) begin
      if (lane_reads[lane].size() == 0) begin
        fail($sformatf("answer %h on lane %0d without a buffer read before it", desc, lane));
      end else begin
        entry = lane_reads[lane].pop_front();
        if (entry.address != cells[id].address)
          fail($sformatf("buffer read of %0h on slice %0d does not match the answered cell at %0h",
                         entry.address, lane, cells[id].address));
        if (entry.cycle >= cycle)
          fail($sformatf("buffer read of %0h on slice %0d not before its answer", entry.address, lane));
      end
    end
    packets[packet].next = index + 1;
    if (cells[id].last) begin
      active_packet[queue] = -1;
      if (subqueue[queue][lane].size() == 0 || subqueue[queue][lane][0] != packet)
        fail($sformatf("packet of queue %0d answered out of slice %0d's order", queue, lane));
      else
        void'(subqueue[queue][lane].pop_front());
      packet_cells.delete(packet);
      packets.delete(packet);
    end else begin
      active_packet[queue] = packet;
    end
    last_answer_cycle[queue] = cycle;
    release_cell(id);
  endfunction

  function automatic void release_cell(int id);
    int slice;
    pool_release_t entry;
    slice = cells[id].slice;
    cells[id].released = 1;
    cells[id].answer_cycle = cycle;
    live_linked[slice]--;
    live_cells--;
    entry.cycle = cycle;
    entry.charge_cycle = cells[id].cycle;
    entry.exact = 1;
    pointer_releases[slice].push_back(entry);
    pp_answers[slice * PORT_PRIORITIES + cells[id].pp].push_back(cycle);
    if (cells[id].evaluated) begin
      release_charge(id, 1);
      cells.delete(id);
    end
  endfunction

  function automatic void release_charge(int id, bit check_xon);
    int slice;
    int pp;
    int mask;
    release_t entry;
    pool_release_t pool_entry;
    slice = cells[id].slice;
    pp = cells[id].pp;
    mask = cells[id].mask;
    if (mask != 0) begin
      charged[slice][pp][mask]--;
      entry.cycle = cells[id].answer_cycle;
      entry.mask = mask;
      pp_releases[slice][pp].push_back(entry);
    end
    if (mask[1]) begin
      if (mask == CHARGE_S) pool_live_exact--;
      else pool_live_maybe--;
      pool_entry.cycle = cells[id].answer_cycle;
      pool_entry.charge_cycle = cells[id].cycle;
      pool_entry.exact = (mask == CHARGE_S);
      pool_releases.push_back(pool_entry);
    end
    judge_release(id, check_xon);
  endfunction

  // Counter bounds at descriptor cycle d
  function automatic void usage_bounds(int slice, int pp, int d, int step, output int low, output int high);
    int bit_value;
    bit_value = 1 << (step - 1);
    low = charged[slice][pp][bit_value];
    high = 0;
    for (int m = 1; m < 8; m++) if (m & bit_value) high += charged[slice][pp][m];
    for (int i = 0; i < pp_releases[slice][pp].size(); i++) begin
      if (pp_releases[slice][pp][i].cycle > d + RELEASE_EARLY && pp_releases[slice][pp][i].mask == bit_value) low++;
      if (pp_releases[slice][pp][i].cycle >= d - RELEASE_LATE && (pp_releases[slice][pp][i].mask & bit_value)) high++;
    end
  endfunction

  // Headroom-occupied flag of a port-priority: set for certain while a live cell is charged
  // to H alone, possibly while any live or recent cell may be
  function automatic void headroom_flag_bounds(int slice, int pp, output bit must, output bit may);
    must = charged[slice][pp][CHARGE_H] > 0;
    may = must || last_arrival[slice][pp] >= cycle - EVALUATE_DELAY - XOFF_DELAY;
    for (int m = 1; m < 8; m++) if ((m & CHARGE_H) != 0 && charged[slice][pp][m] > 0) may = 1;
    for (int i = 0; i < pp_releases[slice][pp].size(); i++)
      if ((pp_releases[slice][pp][i].mask & CHARGE_H) != 0 && pp_releases[slice][pp][i].cycle >= cycle - 2 * RELEASE_EARLY) may = 1;
  endfunction

  function automatic bit still_live(int id);
    if (!cells.exists(id)) return 0;
    return !cells[id].released;
  endfunction

  function automatic void pool_bounds(int d, output int used_low, output int used_high);
    used_low = pool_live_exact;
    used_high = pool_live_exact + pool_live_maybe;
    foreach (pool_charges[i]) begin
      if (!still_live(pool_charges[i].id)) continue;
      if (pool_charges[i].exact && pool_charges[i].cycle >= d - POOL_LAG) used_low--;
      if (pool_charges[i].cycle >= d) used_high--;
    end
    foreach (pool_releases[i]) begin
      if (pool_releases[i].exact && pool_releases[i].cycle > d + RELEASE_EARLY
          && pool_releases[i].charge_cycle < d - POOL_LAG) used_low++;
      if (pool_releases[i].cycle >= d - RELEASE_LATE - POOL_LAG && pool_releases[i].charge_cycle < d) used_high++;
    end
    if (used_low < 0) used_low = 0;
  endfunction

  function automatic void pointer_bounds(int slice, int d, output int free_low, output int free_high);
    int base;
    int used_low;
    int used_high;
    base = live_linked[slice];
    for (int i = 0; i < recent_links[slice].size(); i++) begin
      if (recent_links[slice][i].cycle >= d && still_live(recent_links[slice][i].id)) base--;
    end
    used_low = base;
    used_high = base + POINTER_STAGING;
    for (int i = 0; i < pointer_releases[slice].size(); i++) begin
      if (pointer_releases[slice][i].charge_cycle >= d) continue;
      if (pointer_releases[slice][i].cycle > d + RELEASE_EARLY) used_low++;
      if (pointer_releases[slice][i].cycle >= d - RELEASE_LATE - POINTER_LAG) used_high++;
    end
    free_low = POINTERS - used_high;
    free_high = POINTERS - used_low;
  endfunction

  function automatic int admission_step(int slice, int priority_, int g, int s, int h, int limit, int free_count);
    if (free_count <= PORT_RESERVE) return STEP_FAIL;
    if (g < cfg_guaranteed[slice][priority_]) return STEP_G;
    if (s < limit && free_count > cfg_shared_reserve[slice]) return STEP_S;
    if (is_lossless(slice, priority_) && h < cfg_headroom[slice][priority_]) return STEP_H;
    return STEP_FAIL;
  endfunction

  // Predictor: checks the outcome of every eligible cell and records its charge
  function automatic void evaluate(int id);
    int slice;
    int pp;
    int r;
    int d;
    int precedence;
    bit lossless;
    bit written;
    int g_low, g_high, s_low, s_high, h_low, h_high;
    int used_low, used_high, free_pool_low, free_pool_high;
    int pointers_low, pointers_high;
    int step_best, step_worst;
    int mask;
    int level_low, level_high;
    int s_after_low, s_after_high;
    bit may_set, must_set;
    arrival_t arrival;
    charge_t charge;
    int bit_index;
    slice = cells[id].slice;
    pp = cells[id].pp;
    r = cells[id].priority_;
    d = cells[id].cycle;
    lossless = is_lossless(slice, r);
    precedence = lossless ? 0 : cells[id].precedence;
    written = (cells[id].outcome == OUT_ADMITTED);
    usage_bounds(slice, pp, d, STEP_G, g_low, g_high);
    usage_bounds(slice, pp, d, STEP_S, s_low, s_high);
    usage_bounds(slice, pp, d, STEP_H, h_low, h_high);
    pool_bounds(d, used_low, used_high);
    free_pool_low = pool_free(cfg_pool_size, used_high);
    free_pool_high = pool_free(cfg_pool_size, used_low);
    pointer_bounds(slice, d, pointers_low, pointers_high);
    step_best = admission_step(slice, r, g_low, s_low, h_low,
                               shared_limit(free_pool_high, cfg_alpha[slice][r], precedence), pointers_high);
    step_worst = admission_step(slice, r, g_high, s_high, h_high,
                                shared_limit(free_pool_low, cfg_alpha[slice][r], precedence), pointers_low);
    if (cells[id].config_busy) begin
      step_best = STEP_G;
      step_worst = STEP_FAIL;
    end
    if (step_best == step_worst) checked_outcomes++;
    if (step_worst != STEP_FAIL && !written)
      fail($sformatf("cell of cycle %0d on slice %0d port-priority %0d not admitted; expected %s (G %0d-%0d S %0d-%0d H %0d-%0d pool free %0d-%0d pointers %0d-%0d)",
                     d, slice, pp, step_name(step_worst), g_low, g_high, s_low, s_high, h_low, h_high,
                     free_pool_low, free_pool_high, pointers_low, pointers_high));
    if (step_best == STEP_FAIL && written)
      fail($sformatf("cell of cycle %0d on slice %0d port-priority %0d admitted; expected a failure (G %0d-%0d S %0d-%0d H %0d-%0d pool free %0d-%0d pointers %0d-%0d)",
                     d, slice, pp, g_low, g_high, s_low, s_high, h_low, h_high,
                     free_pool_low, free_pool_high, pointers_low, pointers_high));
    mask = 0;
    if (written) begin
      for (int step = step_best; step <= step_worst && step <= STEP_H; step++) begin
        if (step == STEP_H && !lossless) continue;
        mask |= 1 << (step - 1);
      end
      if (mask == 0) mask = lossless ? 7 : 3;
    end else if (cells[id].outcome == OUT_TRUNCATED) begin
      mask = CHARGE_G;
    end
    cells[id].mask = mask;
    cells[id].evaluated = 1;
    unevaluated--;
    if (mask != 0) charged[slice][pp][mask]++;
    if (mask[1]) begin
      if (mask == CHARGE_S) pool_live_exact++;
      else pool_live_maybe++;
      if (mask == CHARGE_S && pool_live_exact > cfg_pool_size)
        fail($sformatf("shared charge of the cell of cycle %0d takes the pool to %0d cells, above POOL_SIZE %0d",
                       d, pool_live_exact, cfg_pool_size));
      charge.cycle = d;
      charge.id = id;
      charge.exact = (mask == CHARGE_S);
      pool_charges.push_back(charge);
    end

    // XOFF set by this arrival
    if (lossless) begin
      bit_index = slice * PORT_PRIORITIES + pp;
      level_low = xoff_level(slice, r, free_pool_low);
      level_high = xoff_level(slice, r, free_pool_high);
      s_after_low = s_low + ((mask == CHARGE_S) ? 1 : 0);
      s_after_high = s_high + (mask[1] ? 1 : 0);
      must_set = (written && mask == CHARGE_H) || (s_after_low >= level_high && s_after_low > 0);
      may_set = mask[2] || (s_after_high >= level_low && s_after_high > 0);
      if (cells[id].config_busy) begin
        must_set = 0;
        may_set = 1;
      end
      arrival.cycle = d;
      arrival.id = id;
      arrival.may = may_set;
      arrival.must = must_set;
      xoff_arrivals[bit_index].push_back(arrival);
      if (must_set && !released_near(bit_index, d - RELEASE_EARLY, cycle)) begin
        checked_xoff_sets++;
        if (history_bit(bit_index, d + XOFF_DELAY) !== 1'b1)
          fail($sformatf("xoff[%0d] (slice %0d port-priority %0d) not high %0d cycles after the cell of cycle %0d that sets it",
                         bit_index, slice, pp, XOFF_DELAY, d));
      end
    end

    if (cells[id].released) begin
      release_charge(id, 0);
      cells.delete(id);
    end else if (cells[id].outcome == OUT_DROPPED) begin
      cells.delete(id);
    end
  endfunction

  function automatic string step_name(int step);
    case (step)
      STEP_G: return "guaranteed";
      STEP_S: return "shared";
      STEP_H: return "headroom";
      default: return "failure";
    endcase
  endfunction

  function automatic int xoff_level(int slice, int priority_, int free_count);
    int limit;
    limit = shared_limit(free_count, cfg_alpha[slice][priority_], 0);
    return (cfg_xoff[slice][priority_] < limit) ? cfg_xoff[slice][priority_] : limit;
  endfunction

  function automatic int xon_level(int slice, int priority_, int free_count);
    int gap;
    int level;
    gap = cfg_xoff[slice][priority_] - ((cfg_xon[slice][priority_] < cfg_xoff[slice][priority_])
                                        ? cfg_xon[slice][priority_] : cfg_xoff[slice][priority_]);
    level = xoff_level(slice, priority_, free_count) - gap;
    return (level < 0) ? 0 : level;
  endfunction

  function automatic logic history_bit(int bit_index, int at_cycle);
    int age;
    age = cycle - at_cycle;
    if (age < 0 || age >= HISTORY) return 1'bx;
    return xoff_history[bit_index][age];
  endfunction

  function automatic bit clear_near(int bit_index, int from_cycle, int to_cycle);
    for (int i = 0; i < pp_clears[bit_index].size(); i++)
      if (pp_clears[bit_index][i] >= from_cycle && pp_clears[bit_index][i] <= to_cycle) return 1;
    return 0;
  endfunction

  function automatic bit released_near(int bit_index, int from_cycle, int to_cycle);
    for (int i = 0; i < pp_answers[bit_index].size(); i++)
      if (pp_answers[bit_index][i] >= from_cycle && pp_answers[bit_index][i] <= to_cycle) return 1;
    return 0;
  endfunction

  function automatic int xon_gap(int slice, int priority_);
    int xon;
    xon = (cfg_xon[slice][priority_] < cfg_xoff[slice][priority_]) ? cfg_xon[slice][priority_] : cfg_xoff[slice][priority_];
    return cfg_xoff[slice][priority_] - xon;
  endfunction

  // Free pointers of the XON compare, over the descriptor cycles it may use
  function automatic void xon_pointer_bounds(int slice, int answer_cycle, output int free_low, output int free_high);
    int low;
    int high;
    free_low = POINTERS;
    free_high = 0;
    for (int d = answer_cycle - XON_POINTERS_EARLY; d <= answer_cycle - XON_POINTERS_LATE; d++) begin
      pointer_bounds(slice, d, low, high);
      if (low < free_low) free_low = low;
      if (high > free_high) free_high = high;
    end
  endfunction

  // XON of a release. A release may clear XOFF if the lowest S and H it can
  // leave allow it, and must clear it (judged in run_xon_checks) if the
  // highest do. Arrivals of the last 2 * RELEASE_EARLY cycles are left out of
  // the lowest usage, since the release may be decided before their charge.
  // The free pointers of the may-clear compare are known once every pointer
  // that the compare may have seen is released, in judge_xon_releases.
  function automatic void judge_release(int id, bit plan_must);
    int slice;
    int pp;
    int r;
    int b;
    int answer;
    int s_low, s_high, h_low, h_high;
    int used_low, used_high;
    int level_low;
    xon_release_t entry;
    xon_check_t check;
    slice = cells[id].slice;
    pp = cells[id].pp;
    r = cells[id].priority_;
    b = slice * PORT_PRIORITIES + pp;
    answer = cells[id].answer_cycle;
    if (!is_lossless(slice, r)) return;
    s_low = charged[slice][pp][CHARGE_S];
    h_low = charged[slice][pp][CHARGE_H];
    for (int i = 0; i < xoff_arrivals[b].size(); i++) begin
      int other;
      other = xoff_arrivals[b][i].id;
      if (xoff_arrivals[b][i].cycle < answer - 2 * RELEASE_EARLY || !still_live(other)) continue;
      if (cells[other].mask == CHARGE_S) s_low--;
      if (cells[other].mask == CHARGE_H) h_low--;
    end
    entry.bit_index = b;
    entry.slice = slice;
    entry.priority_ = r;
    entry.answer_cycle = answer;
    entry.s_low = s_low;
    entry.h_low = h_low;
    entry.busy = config_busy;
    xon_releases.push_back(entry);
    if (!plan_must || config_busy) return;

    // Must clear: no arrival of the port-priority in flight, and S and H certainly zero,
    // or S certainly below the lowest XON level with the pointer part judged later
    if (cycle - last_arrival[slice][pp] <= EVALUATE_DELAY) return;
    s_high = 0;
    h_high = 0;
    for (int m = 1; m < 8; m++) begin
      if (m & CHARGE_S) s_high += charged[slice][pp][m];
      if (m & CHARGE_H) h_high += charged[slice][pp][m];
    end
    pool_bounds(cycle, used_low, used_high);
    level_low = xon_level(slice, r, pool_free(cfg_pool_size, used_high + unevaluated));
    if ((s_high == 0 && h_high == 0) || s_high < level_low) begin
      check.bit_index = b;
      check.slice = slice;
      check.answer_cycle = answer;
      check.deadline = answer + XON_LATENCY;
      check.threshold_only = !(s_high == 0 && h_high == 0);
      check.reserve = cfg_shared_reserve[slice] + xon_gap(slice, r);
      xon_checks.push_back(check);
    end
  endfunction

  function automatic void judge_xon_releases();
    xon_release_t entry;
    int used_low, used_high;
    int free_low, free_high;
    int level_high;
    bit may;
    for (int i = xon_releases.size() - 1; i >= 0; i--) begin
      if (xon_releases[i].answer_cycle + RELEASE_EARLY > cycle) continue;
      entry = xon_releases[i];
      xon_releases.delete(i);
      pool_bounds(entry.answer_cycle - RELEASE_EARLY, used_low, used_high);
      level_high = xon_level(entry.slice, entry.priority_, pool_free(cfg_pool_size, used_low));
      xon_pointer_bounds(entry.slice, entry.answer_cycle, free_low, free_high);
      may = (entry.s_low <= 0 && entry.h_low <= 0)
            || (entry.s_low < level_high
                && free_high > cfg_shared_reserve[entry.slice] + xon_gap(entry.slice, entry.priority_));
      if (may || entry.busy) pp_clears[entry.bit_index].push_back(entry.answer_cycle);
    end
  endfunction

  function automatic void run_xon_checks();
    xon_check_t check;
    bit arrived;
    int free_low;
    int free_high;
    while (xon_checks.size() > 0 && xon_checks[0].deadline + EVALUATE_DELAY <= cycle) begin
      check = xon_checks.pop_front();
      if (check.threshold_only) begin
        xon_pointer_bounds(check.slice, check.answer_cycle, free_low, free_high);
        if (free_low <= check.reserve) continue;
      end
      arrived = 0;
      for (int i = 0; i < xoff_arrivals[check.bit_index].size(); i++)
        if (xoff_arrivals[check.bit_index][i].may && xoff_arrivals[check.bit_index][i].cycle >= check.answer_cycle - EVALUATE_DELAY
            && xoff_arrivals[check.bit_index][i].cycle <= check.deadline) arrived = 1;
      if (arrived) continue;
      checked_xon_clears++;
      if (history_bit(check.bit_index, check.deadline) !== 1'b0)
        fail($sformatf("xoff[%0d] still high %0d cycles after the answer of cycle %0d that clears it",
                       check.bit_index, XON_LATENCY, check.answer_cycle));
    end
  endfunction

  // XOFF edges, judged once every cause is known
  function automatic void check_xoff_edges();
    int at_cycle;
    int slice;
    int pp;
    int latency;
    bit found;
    bit low_since;
    at_cycle = cycle - EDGE_DELAY;
    if (at_cycle - 1 < accept_cycle) return;
    if (busy_history[EDGE_DELAY] || busy_history[EDGE_DELAY + 1]) return;
    for (int b = 0; b < SLICES * PORT_PRIORITIES; b++) begin
      logic now_bit;
      logic before_bit;
      now_bit = xoff_history[b][EDGE_DELAY];
      before_bit = xoff_history[b][EDGE_DELAY + 1];
      if (now_bit === before_bit) continue;
      slice = b / PORT_PRIORITIES;
      pp = b % PORT_PRIORITIES;
      if (now_bit === 1'b1) begin
        xoff_rises++;
        if (xoff_first_rise_cycle[b] < 0) xoff_first_rise_cycle[b] = at_cycle;
        found = 0;
        latency = -1;
        for (int i = 0; i < xoff_arrivals[b].size(); i++) begin
          if (xoff_arrivals[b][i].must && xoff_arrivals[b][i].cycle < at_cycle && latency < 0) begin
            low_since = 1;
            for (int c = xoff_arrivals[b][i].cycle + 1; c < at_cycle; c++)
              if (history_bit(b, c) !== 1'b0) low_since = 0;
            if (low_since) latency = at_cycle - xoff_arrivals[b][i].cycle;
          end
          if (xoff_arrivals[b][i].may && xoff_arrivals[b][i].cycle >= at_cycle - XOFF_DELAY
              && xoff_arrivals[b][i].cycle < at_cycle) begin
            if (!found && latency < 0) latency = at_cycle - xoff_arrivals[b][i].cycle;
            found = 1;
          end
        end
        if (!found)
          fail($sformatf("xoff[%0d] (slice %0d port-priority %0d) rose in cycle %0d with no cell in the %0d cycles before that could set it",
                         b, slice, pp, at_cycle, XOFF_DELAY));
        if (latency > xoff_latency_max) xoff_latency_max = latency;

        // Exact latency where the first cell that could set the bit certainly did
        for (int i = 0; i < xoff_arrivals[b].size(); i++) begin
          if (!xoff_arrivals[b][i].may || xoff_arrivals[b][i].cycle >= at_cycle) continue;
          low_since = 1;
          for (int c = xoff_arrivals[b][i].cycle + 1; c < at_cycle; c++)
            if (history_bit(b, c) !== 1'b0) low_since = 0;
          if (!low_since) continue;
          if (xoff_arrivals[b][i].must && at_cycle - xoff_arrivals[b][i].cycle > xoff_latency_exact_max)
            xoff_latency_exact_max = at_cycle - xoff_arrivals[b][i].cycle;
          break;
        end
      end else if (now_bit === 1'b0) begin
        if (!clear_near(b, at_cycle - XON_LATENCY, at_cycle + RELEASE_EARLY))
          fail($sformatf("xoff[%0d] (slice %0d port-priority %0d) fell in cycle %0d with no release near that may clear it",
                         b, slice, pp, at_cycle));
      end
    end
  endfunction

  function automatic void check_xoff_lossless();
    for (int b = 0; b < SLICES * PORT_PRIORITIES; b++) begin
      if (xoff[b] === 1'b0) continue;
      if (xoff[b] !== 1'b1) begin
        fail($sformatf("xoff[%0d] unknown", b));
      end else if (!config_busy && !is_lossless(b / PORT_PRIORITIES, b % PRIORITIES)) begin
        fail($sformatf("xoff[%0d] high on lossy priority %0d", b, b % PRIORITIES));
      end
    end
  endfunction

  // History pruning
  function automatic void prune();
    int horizon;
    horizon = cycle - 2 * EVALUATE_DELAY - RELEASE_LATE - POINTER_LAG - POOL_LAG;
    while (pool_charges.size() > 0 && pool_charges[0].cycle < horizon) void'(pool_charges.pop_front());
    for (int i = pool_releases.size() - 1; i >= 0; i--)
      if (pool_releases[i].cycle < horizon) pool_releases.delete(i);
    for (int s = 0; s < SLICES; s++) begin
      while (recent_links[s].size() > 0 && recent_links[s][0].cycle < horizon) void'(recent_links[s].pop_front());
      for (int i = pointer_releases[s].size() - 1; i >= 0; i--)
        if (pointer_releases[s][i].cycle < horizon) pointer_releases[s].delete(i);
    end
  endfunction

  function automatic void prune_port_priority(int slice, int pp);
    int horizon;
    int b;
    horizon = cycle - 2 * EVALUATE_DELAY - RELEASE_LATE - XON_LATENCY - 8;
    for (int i = pp_releases[slice][pp].size() - 1; i >= 0; i--)
      if (pp_releases[slice][pp][i].cycle < horizon) pp_releases[slice][pp].delete(i);
    b = slice * PORT_PRIORITIES + pp;
    while (xoff_arrivals[b].size() > 0 && xoff_arrivals[b][0].cycle < horizon) void'(xoff_arrivals[b].pop_front());
    while (pp_answers[b].size() > 0 && pp_answers[b][0] < horizon) void'(pp_answers[b].pop_front());
    for (int i = pp_clears[b].size() - 1; i >= 0; i--)
      if (pp_clears[b][i] < horizon) pp_clears[b].delete(i);
  endfunction

  // Per cycle
  always @(posedge clk) begin
    cycle = cycle + 1;
    busy_history = {busy_history[HISTORY-2:0], config_busy};
    for (int b = 0; b < SLICES * PORT_PRIORITIES; b++)
      xoff_history[b] = {xoff_history[b][HISTORY-2:0], xoff[b]};

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall_cycle = cycle;
        accept_cycle = 1 << 30;
        flush();
      end
      if (checks_enabled && cycle >= reset_fall_cycle + RESET_OUTPUT_DELAY) check_reset_outputs();
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_rise_cycle = cycle;
        accept_cycle = cycle + FIRST_ACCEPTING_CYCLE;
      end
      if (cycle < accept_cycle) begin
        if (checks_enabled) begin
          check_reset_outputs();
          if (deq_req_ready !== 4'b0 && cycle == accept_cycle - 1)
            fail("deq_req_ready high before the first accepting cycle");
        end
      end else begin
        if (cycle == accept_cycle && deq_req_ready !== 4'hF)
          fail($sformatf("deq_req_ready %b in the first accepting cycle", deq_req_ready));
        apply_delayed();
        if (checks_enabled) begin
          check_nonempty();
          check_xoff_lossless();
        end

        // Buffer writes, reads, answers
        for (int s = 0; s < SLICES; s++) take_outcome(s);
        for (int s = 0; s < SLICES; s++) if (buf_rd_valid[s] === 1'b1) take_read(s);
        for (int l = 0; l < LANES; l++) if (deq_rsp_valid[l] === 1'b1) take_answer(l);

        // Accepted requests
        for (int l = 0; l < LANES; l++) begin
          if (deq_req_valid[l] === 1'b1 && deq_req_ready[l] === 1'b1) begin
            int queue;
            queue = int'(deq_req_queue[8*l +: 8]);
            accepted[queue]++;
            accepted_all[queue]++;
            schedule(cycle + NONEMPTY_REQUEST_DELAY, queue, 0);
          end
        end

        // Predictor, then XOFF edges
        while (pending_evaluation.size() > 0 && cells[pending_evaluation[0]].cycle <= cycle - EVALUATE_DELAY)
          evaluate(pending_evaluation.pop_front());
        judge_xon_releases();
        check_xoff_edges();
        run_xon_checks();
        if (cycle % 16 == 0) begin
          prune();
          for (int s = 0; s < SLICES; s++)
            for (int pp = 0; pp < PORT_PRIORITIES; pp++) prune_port_priority(s, pp);
        end
      end

      // Descriptors of this cycle
      for (int s = 0; s < SLICES; s++) if (ing_valid[s] === 1'b1) take_descriptor(s, ing_desc[24*s +: 24]);
      if (checks_enabled && cycle >= accept_cycle) begin
        for (int s = 0; s < SLICES; s++)
          if (buf_wr_valid[s] !== 1'b0 && buf_wr_valid[s] !== 1'b1) fail($sformatf("buf_wr_valid[%0d] unknown", s));
      end
    end
  end

  // End of test: every queue drained and every cell answered
  function automatic void check_drained();
    for (int q = 0; q < QUEUES; q++) begin
      if (answered[q] != accepted[q])
        fail($sformatf("queue %0d: %0d requests accepted, %0d answered", q, accepted[q], answered[q]));
      if (linked_known[q] != answered[q])
        fail($sformatf("queue %0d: %0d cells linked, %0d answered", q, linked_known[q], answered[q]));
      if (active_packet[q] >= 0) fail($sformatf("queue %0d ends inside a packet", q));
    end
    if (live_cells != 0) fail($sformatf("%0d cells still linked at the end", live_cells));
    for (int l = 0; l < LANES; l++)
      if (lane_reads[l].size() != 0) fail($sformatf("lane %0d has %0d buffer reads without an answer", l, lane_reads[l].size()));
    for (int a = 0; a < 8192; a++)
      if (live_address[a]) fail($sformatf("address %0h written and never read", a));
    if (xoff !== '0) fail("xoff bits still high after the drain");
    if (deq_nonempty !== '0) fail("deq_nonempty still high after the drain");
  endfunction

endmodule
