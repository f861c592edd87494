// The egress engine counts the cells of every queue and turns the scheduler's
// dequeue requests into release commands to the slices. Requests wait in four
// lane buffers until their queue has fewer than four pending, and each slice's
// arbiter then picks one requesting queue per cycle. The slices' answers go
// out on the lane of their slice and end the release, so one queue can get
// a new command every seven cycles.
module qm_egress
  import qm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [EGRESS_SCAN_CHAINS-1:0] scan_in,
  output logic [EGRESS_SCAN_CHAINS-1:0] scan_out,

  // Egress scheduler, lane l in bits of lane l
  input  logic [3:0]                    deq_req_valid,
  input  logic [4*QUEUE_WIDTH-1:0]      deq_req_queue,
  output logic [3:0]                    deq_req_ready,
  output logic [3:0]                    deq_rsp_valid,
  output logic [4*DESC_WIDTH-1:0]       deq_rsp_desc,
  output logic [QUEUES-1:0]             deq_nonempty,

  // From the slices, slice s in bits of slice s
  input  logic [3:0]                    enq_valid,
  input  logic [4*QUEUE_WIDTH-1:0]      enq_queue,
  input  logic [3:0]                    avail_valid,
  input  logic [4*QUEUE_WIDTH-1:0]      avail_queue,
  input  logic [3:0]                    rsp_valid,
  input  logic [4*DESC_WIDTH-1:0]       rsp_desc,
  input  logic [3:0]                    rsp_head_present,
  input  logic [3:0]                    rel_credit,

  // To the slices
  output logic [3:0]                    rel_valid,
  output logic [4*QUEUE_WIDTH-1:0]      rel_queue,

  // Register bus
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]     cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]     cfg_wdata,
  output logic                          cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0]     cfg_rdata
);

  // Reset synchronizer
  logic rst_n_sync;

  qm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Ready after reset. The synchronizer releases after edge 1, so the
  // counter holds 76 after edge 77. The lane ready flops then load at edge 78
  // and the top's pin flop shows ready from cycle 80.
  localparam int STARTUP_LAST = 76;

  logic [6:0] startup;
  logic       ready_enable;

  assign ready_enable = startup == 7'(STARTUP_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      startup <= '0;
    end else if (!ready_enable) begin
      startup <= startup + 7'd1;
    end
  end

  // Slice input flops
  logic [3:0]                   enq_valid_q;
  logic [4*QUEUE_WIDTH-1:0]     enq_queue_q;
  logic [3:0]                   avail_valid_q;
  logic [4*QUEUE_WIDTH-1:0]     avail_queue_q;
  logic [3:0]                   rsp_valid_q;
  logic [4*DESC_WIDTH-1:0]      rsp_desc_q;
  logic [3:0]                   rsp_head_present_q;
  logic [3:0]                   rel_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      enq_valid_q   <= '0;
      avail_valid_q <= '0;
      rsp_valid_q   <= '0;
      rel_credit_q  <= '0;
    end else begin
      enq_valid_q   <= enq_valid;
      avail_valid_q <= avail_valid;
      rsp_valid_q   <= rsp_valid;
      rel_credit_q  <= rel_credit;
    end
    enq_queue_q        <= enq_queue;
    avail_queue_q      <= avail_queue;
    rsp_desc_q         <= rsp_desc;
    rsp_head_present_q <= rsp_head_present;
  end

  // Answers leave on the lane of their slice
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      deq_rsp_valid <= '0;
    end else begin
      deq_rsp_valid <= rsp_valid_q;
    end
    deq_rsp_desc <= rsp_desc_q;
  end

  logic [4*QUEUE_WIDTH-1:0] answer_queue;
  logic [3:0]               answer_last;

  for (genvar s = 0; s < 4; s++) begin : g_answer
    assign answer_queue[QUEUE_WIDTH*s +: QUEUE_WIDTH] = rsp_desc_q[DESC_WIDTH*s+RSP_QUEUE_LSB +: QUEUE_WIDTH];
    assign answer_last[s] = rsp_desc_q[DESC_WIDTH*s+RSP_LAST];
  end

  // Request lanes
  logic [3:0]               accept_valid;
  logic [4*QUEUE_WIDTH-1:0] accept_queue;
  logic [3:0]               head_valid;
  logic [4*QUEUE_WIDTH-1:0] head_queue;
  logic [3:0]               head_take;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    qm_egress_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n_sync),
      .ready_enable (ready_enable),
      .req_valid    (deq_req_valid[l]),
      .req_queue    (deq_req_queue[QUEUE_WIDTH*l +: QUEUE_WIDTH]),
      .req_ready    (deq_req_ready[l]),
      .accept_valid (accept_valid[l]),
      .accept_queue (accept_queue[QUEUE_WIDTH*l +: QUEUE_WIDTH]),
      .head_valid   (head_valid[l]),
      .head_queue   (head_queue[QUEUE_WIDTH*l +: QUEUE_WIDTH]),
      .head_take    (head_take[l])
    );
  end

  // Cell counts
  logic [QUEUE_WIDTH-1:0] read_queue;
  logic [14:0]            read_count;
  logic [2:0]             read_pending;

  qm_egress_count u_count (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .enq_valid    (enq_valid_q),
    .enq_queue    (enq_queue_q),
    .accept_valid (accept_valid),
    .accept_queue (accept_queue),
    .nonempty     (deq_nonempty),
    .read_queue   (read_queue),
    .read_count   (read_count)
  );

  // Release state
  logic [3:0][QUEUES-1:0] grant;
  logic [3:0][QUEUES-1:0] request;

  qm_egress_queue_array u_queues (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_queue          (head_queue),
    .head_take           (head_take),
    .answer_valid        (rsp_valid_q),
    .answer_queue        (answer_queue),
    .answer_last         (answer_last),
    .answer_head_present (rsp_head_present_q),
    .avail_valid         (avail_valid_q),
    .avail_queue         (avail_queue_q),
    .grant               (grant),
    .request             (request),
    .read_queue          (read_queue),
    .read_pending        (read_pending)
  );

  // Release arbiters, one per slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    qm_egress_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .request       (request[s]),
      .credit_return (rel_credit_q[s]),
      .grant         (grant[s]),
      .rel_valid     (rel_valid[s]),
      .rel_queue     (rel_queue[QUEUE_WIDTH*s +: QUEUE_WIDTH])
    );
  end

  // Registers
  qm_egress_registers u_registers (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .read_queue   (read_queue),
    .read_count   (read_count),
    .read_pending (read_pending)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
