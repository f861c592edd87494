// Four-state reset check of thika_qm: no control output unknown after reset or under traffic, and
// later cells on ports with no open packet dropped after power-on and after a core reset
`timescale 1ns/1ps

module qm_xcheck_tb;
  import qm_pkg::*;

  // Outputs are low from this many clk edges after rst_n falls (and reg_clk edges for reg_ack)
  localparam int KNOWN_AFTER_EDGES = 3;
  localparam int ACCEPT_CYCLE = 80;
  localparam logic [7:0] LOSSLESS_RESET = 8'h18;
  localparam int LAST_CYCLE = 2000;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  always #5 reg_clk = ~reg_clk;

  // Pins
  logic [TOP_SCAN_CHAINS-1:0]        scan_out;
  logic [SLICES-1:0]                 ing_valid;
  logic [SLICES*DESC_WIDTH-1:0]      ing_desc;
  logic [SLICES-1:0]                 buf_wr_valid;
  logic [SLICES*ADDR_WIDTH-1:0]      buf_wr_addr;
  logic [SLICES-1:0]                 buf_rd_valid;
  logic [SLICES*ADDR_WIDTH-1:0]      buf_rd_addr;
  logic [3:0]                        deq_req_valid;
  logic [4*QUEUE_WIDTH-1:0]          deq_req_queue;
  logic [3:0]                        deq_req_ready;
  logic [3:0]                        deq_rsp_valid;
  logic [4*DESC_WIDTH-1:0]           deq_rsp_desc;
  logic [QUEUES-1:0]                 deq_nonempty;
  logic [SLICES*PORT_PRIORITIES-1:0] xoff;
  logic                              reg_req;
  logic                              reg_write;
  logic [15:0]                       reg_addr;
  logic [31:0]                       reg_wdata;
  logic                              reg_ack;
  logic [31:0]                       reg_rdata;

  thika_qm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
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

  int slice = 0;
  int errors = 0;
  int checked_cycles = 0;
  int edge_index = -1;
  int reset_edges = 0;
  int reg_reset_edges = 0;
  int cycle;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "xcheck: stopped after %0d errors", errors);
    end
  endfunction

  // Cycle count. Edge 0 is the first rising edge at which rst_n is high, and a value seen at
  // a falling edge belongs to the cycle that ends at the next rising edge.
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      edge_index++;
      reset_edges = 0;
    end else begin
      edge_index = -1;
      reset_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      reg_reset_edges = 0;
    end else begin
      reg_reset_edges++;
    end
  end

  assign cycle = edge_index + 1;

  task automatic wait_cycle(input int target);
    do begin
      @(negedge clk);
    end while (rst_n !== 1'b1 || cycle < target);
  endtask

  // Cells are single-cell packets of 256 bytes. Phase 1 sends one per lossless port-priority of
  // the slice under test, and phase 2 sends enough to one port-priority to pass its XOFF
  // threshold, so that its releases run the XON compare on the flop copies of the counters.
  localparam int GUARANTEED_RESET = 4;
  localparam int XOFF_RESET = 64;
  localparam int BURST = GUARANTEED_RESET + XOFF_RESET + 4;
  localparam int BURST_PORT = 5;
  localparam int BURST_PRIORITY = 3;

  typedef struct {
    logic [DESC_WIDTH-1:0]  desc;
    logic [QUEUE_WIDTH-1:0] queue;
  } cell_t;

  cell_t phase_cells [2][$];
  logic [DESC_WIDTH-1:0] expected_answers [$];

  function automatic cell_t make_cell(int port, int priority_index);
    cell_t entry;
    logic [4:0] egress_port;
    egress_port = 5'((slice * PORTS_PER_SLICE + port + priority_index) % EGRESS_PORTS);
    entry.queue = {egress_port, 3'(priority_index)};
    entry.desc = {egress_port, 3'(priority_index), 3'(port), 1'b1, 1'b1, 9'd256, 2'd0};
    return entry;
  endfunction

  initial begin
    void'($value$plusargs("slice=%d", slice));
    for (int priority_index = 0; priority_index < PRIORITIES; priority_index++) begin
      if (LOSSLESS_RESET[priority_index]) begin
        for (int port = 0; port < PORTS_PER_SLICE; port++) begin
          phase_cells[0].push_back(make_cell(port, priority_index));
        end
      end
    end
    repeat (BURST) begin
      phase_cells[1].push_back(make_cell(BURST_PORT, BURST_PRIORITY));
    end
  end

  // The one XOFF bit that phase 2 may raise
  int burst_bit;
  bit burst_xoff_allowed = 0;
  bit burst_xoff_seen = 0;

  assign burst_bit = (slice * PORTS_PER_SLICE + BURST_PORT) * PRIORITIES + BURST_PRIORITY;

  // Control outputs, and data under their valid
  int writes = 0;
  int reads = 0;
  int answers = 0;

  function automatic bit known(logic [1023:0] value);
    return !$isunknown(value);
  endfunction

  function automatic void check_answer(int lane, logic [DESC_WIDTH-1:0] answer);
    answers++;
    if (!known(answer)) begin
      fail($sformatf("unknown answer on lane %0d: %h", lane, answer));
      return;
    end
    if (lane != slice) begin
      fail($sformatf("answer on lane %0d", lane));
    end
    for (int index = 0; index < expected_answers.size(); index++) begin
      if (expected_answers[index] == answer) begin
        expected_answers.delete(index);
        return;
      end
    end
    fail($sformatf("answer %h matches no cell", answer));
  endfunction

  always @(negedge clk) begin
    if (rst_n !== 1'b1 && reset_edges >= KNOWN_AFTER_EDGES) begin
      if (buf_wr_valid !== '0 || buf_rd_valid !== '0 || deq_rsp_valid !== '0) begin
        fail($sformatf("valid not low in reset: wr %b rd %b rsp %b", buf_wr_valid, buf_rd_valid, deq_rsp_valid));
      end
      if (deq_req_ready !== '0) begin
        fail($sformatf("deq_req_ready %b in reset", deq_req_ready));
      end
      if (xoff !== '0 || deq_nonempty !== '0) begin
        fail("xoff or deq_nonempty not low in reset");
      end
    end
    if (rst_n === 1'b1) begin
      logic [SLICES*PORT_PRIORITIES-1:0] xoff_allowed;
      checked_cycles++;
      if (!known(buf_wr_valid) || !known(buf_rd_valid) || !known(deq_rsp_valid) || !known(deq_req_ready)) begin
        fail($sformatf("unknown control: wr %b rd %b rsp %b ready %b", buf_wr_valid, buf_rd_valid, deq_rsp_valid, deq_req_ready));
      end
      if (!known(xoff)) begin
        fail($sformatf("unknown xoff: %h", xoff));
      end
      if (!known(deq_nonempty)) begin
        fail($sformatf("unknown deq_nonempty: %h", deq_nonempty));
      end
      xoff_allowed = '0;
      xoff_allowed[burst_bit] = burst_xoff_allowed;
      if ((xoff & ~xoff_allowed) !== '0) begin
        fail($sformatf("unexpected xoff: %h", xoff));
      end
      if (xoff[burst_bit] === 1'b1) begin
        burst_xoff_seen = 1;
      end
      if (cycle == ACCEPT_CYCLE && deq_req_ready !== 4'hF) begin
        fail($sformatf("deq_req_ready %b in cycle %0d", deq_req_ready, ACCEPT_CYCLE));
      end

      for (int s = 0; s < SLICES; s++) begin
        if (buf_wr_valid[s] === 1'b1) begin
          if (!known(buf_wr_addr[s*ADDR_WIDTH +: ADDR_WIDTH])) begin
            fail($sformatf("unknown buf_wr_addr of slice %0d", s));
          end
          if (s != slice) begin
            fail($sformatf("buffer write on slice %0d", s));
          end
          writes++;
        end
        if (buf_rd_valid[s] === 1'b1) begin
          if (!known(buf_rd_addr[s*ADDR_WIDTH +: ADDR_WIDTH])) begin
            fail($sformatf("unknown buf_rd_addr of slice %0d", s));
          end
          if (s != slice) begin
            fail($sformatf("buffer read on slice %0d", s));
          end
          reads++;
        end
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (deq_rsp_valid[lane] === 1'b1) begin
          check_answer(lane, deq_rsp_desc[lane*DESC_WIDTH +: DESC_WIDTH]);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1 && reg_reset_edges >= KNOWN_AFTER_EDGES && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b in register reset", reg_ack));
    end
    if (reg_rst_n === 1'b1 && !known(reg_ack)) begin
      fail("unknown reg_ack");
    end
    if (reg_ack === 1'b1 && !known(reg_rdata)) begin
      fail($sformatf("unknown reg_rdata: %h", reg_rdata));
    end
  end

  // Register reads, with address and data unknown outside a request
  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    automatic int waited = 0;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for register %h", address));
    end
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // One cell per cycle, then one request per cell spread over the lanes, then every answer
  task automatic run_phase(input int phase);
    automatic int request = 0;
    automatic int target = answers + phase_cells[phase].size();
    foreach (phase_cells[phase][index]) begin
      ing_valid[slice] = 1'b1;
      ing_desc[slice*DESC_WIDTH +: DESC_WIDTH] = phase_cells[phase][index].desc;
      expected_answers.push_back({phase_cells[phase][index].queue, 2'b11, 9'd256,
                                  5'(slice * PORTS_PER_SLICE) + 5'(phase_cells[phase][index].desc[ING_PORT_MSB:ING_PORT_LSB])});
      @(negedge clk);
    end
    ing_valid = '0;
    ing_desc = 'x;

    repeat (40) @(negedge clk);
    while (request < phase_cells[phase].size() && cycle < LAST_CYCLE) begin
      automatic int lane = request % 4;
      if (deq_req_ready[lane] === 1'b1) begin
        deq_req_valid[lane] = 1'b1;
        deq_req_queue[lane*QUEUE_WIDTH +: QUEUE_WIDTH] = phase_cells[phase][request].queue;
        request++;
      end
      @(negedge clk);
      deq_req_valid = '0;
      deq_req_queue = 'x;
    end

    while (answers < target && cycle < LAST_CYCLE) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
  endtask

  // Later cells on ports with no open packet (Thika-QM interface, Descriptors): every port of the
  // slice under test sends the third and the last cell of a four-cell packet whose first cells
  // it never sent, or whose packet a core reset lost (Resets). Each must be dropped without a
  // buffer write and counted in DROP_CELLS. A port state that reset left unknown makes the
  // write enable unknown, and one that reset left open lets the cells be written.
  localparam logic [15:0] DROP_CELLS_WORD = 16'h02A;
  localparam int OPEN_PRIORITY = 1;
  bit first_read_done = 0;
  int lost_writes = 0;

  function automatic logic [DESC_WIDTH-1:0] packet_cell(int port, int priority_index, bit first, bit last);
    return {5'(slice * PORTS_PER_SLICE + port), 3'(priority_index), 3'(port), first, last, 9'd256, 2'd0};
  endfunction

  task automatic later_cells(input int priority_index, input string when);
    automatic int writes_before = writes;
    logic [31:0] data;
    for (int index = 0; index < 2 * PORTS_PER_SLICE; index++) begin
      ing_valid[slice] = 1'b1;
      ing_desc[slice*DESC_WIDTH +: DESC_WIDTH] = packet_cell(index / 2, priority_index, 1'b0, 1'(index % 2));
      @(negedge clk);
    end
    ing_valid = '0;
    ing_desc = 'x;
    repeat (20) @(negedge clk);
    if (writes != writes_before) begin
      fail($sformatf("%s: %0d of %0d later cells without an open packet were written", when, writes - writes_before,
                     2 * PORTS_PER_SLICE));
    end
    wait (first_read_done);
    register_read(16'(slice << 12) | DROP_CELLS_WORD, data);
    if (data !== 32'(2 * PORTS_PER_SLICE)) begin
      fail($sformatf("%s: DROP_CELLS of slice %0d reads %h after %0d later cells", when, slice, data,
                     2 * PORTS_PER_SLICE));
    end
  endtask

  // Packets left open across a core reset: every port of the slice under test sends the first
  // two cells of a four-cell packet, all admitted within the guarantee of 4, and rst_n then falls
  // for 20 cycles. The cells are never requested, and the reset loses them.
  task automatic open_packets_and_reset();
    automatic int writes_before = writes;
    for (int index = 0; index < 2 * PORTS_PER_SLICE; index++) begin
      ing_valid[slice] = 1'b1;
      ing_desc[slice*DESC_WIDTH +: DESC_WIDTH] = packet_cell(index % PORTS_PER_SLICE, OPEN_PRIORITY,
                                                             1'(index < PORTS_PER_SLICE), 1'b0);
      @(negedge clk);
    end
    ing_valid = '0;
    ing_desc = 'x;
    repeat (20) @(negedge clk);
    lost_writes = writes - writes_before;
    if (lost_writes != 2 * PORTS_PER_SLICE) begin
      fail($sformatf("%0d of the %0d cells that open packets before the core reset were written", lost_writes,
                     2 * PORTS_PER_SLICE));
    end
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    burst_xoff_allowed = 0;
    wait_cycle(ACCEPT_CYCLE);
  endtask

  // Stimulus. Descriptor and queue fields are unknown whenever their valid is low.
  initial begin
    logic [31:0] data;

    ing_valid = '0;
    ing_desc = 'x;
    deq_req_valid = '0;
    deq_req_queue = 'x;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    // Both resets asserted from the start, with every flop and SRAM word unknown
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;

    // Register read while the slices clear their counters
    fork
      begin
        register_read(16'(slice << 12) | 16'h028, data);
        if (data !== 32'(LOSSLESS_RESET)) begin
          fail($sformatf("LOSSLESS of slice %0d reads %h", slice, data));
        end
        first_read_done = 1;
      end
    join_none

    wait_cycle(ACCEPT_CYCLE);
    later_cells(BURST_PRIORITY, "after power-on");
    run_phase(0);

    burst_xoff_allowed = 1;
    run_phase(1);
    if (!burst_xoff_seen) begin
      fail($sformatf("xoff bit %0d never rose in a burst of %0d cells", burst_bit, BURST));
    end

    register_read(16'(slice << 12) | 16'h02C, data);
    $display("xcheck: FREE_POINTERS of slice %0d reads %0d", slice, data);
    repeat (20) @(negedge clk);

    // A core reset with packets open, their later cells, then one cell per lossless
    // port-priority again
    open_packets_and_reset();
    later_cells(OPEN_PRIORITY, "after a core reset");
    run_phase(0);
    repeat (20) @(negedge clk);

    // Totals. The cells that the core reset lost were written and never read.
    if (writes - lost_writes != answers || reads != answers || expected_answers.size() != 0) begin
      fail($sformatf("%0d buffer writes (%0d lost to the core reset), %0d reads, %0d answers, %0d cells unanswered",
                     writes, lost_writes, reads, answers, expected_answers.size()));
    end
    if (xoff !== '0 || deq_nonempty !== '0) begin
      fail("xoff or deq_nonempty not low after every cell was answered");
    end
    $display("xcheck: slice %0d, %0d cycles checked after reset, %0d cells written, read and answered, %0d written and lost to the core reset, %0d errors",
             slice, checked_cycles, answers, lost_writes, errors);
    if (errors != 0) begin
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    wait_cycle(LAST_CYCLE + 100);
    $fatal(1, "xcheck: no end by cycle %0d", LAST_CYCLE + 100);
  end

endmodule
