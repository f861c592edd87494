module qm_slice
  import qm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                   slice_id,

  // Ingress descriptors
  input  logic                         ing_valid,
  input  logic [DESC_WIDTH-1:0]        ing_desc,

  // Packet buffer
  output logic                         buf_wr_valid,
  output logic [ADDR_WIDTH-1:0]        buf_wr_addr,
  output logic                         buf_rd_valid,
  output logic [ADDR_WIDTH-1:0]        buf_rd_addr,

  // Priority flow control, bit = local port * 8 + priority
  output logic [PORT_PRIORITIES-1:0]   xoff,

  // Shared-pool accountant
  input  logic [POOL_WIDTH-1:0]        pool_free,
  output logic                         pool_charge,
  output logic                         pool_release,

  // To the egress engine
  output logic                         enq_valid,
  output logic [QUEUE_WIDTH-1:0]       enq_queue,
  output logic                         avail_valid,
  output logic [QUEUE_WIDTH-1:0]       avail_queue,
  output logic                         rsp_valid,
  output logic [DESC_WIDTH-1:0]        rsp_desc,
  output logic                         rsp_head_present,
  output logic                         rel_credit,

  // From the egress engine
  input  logic                         rel_valid,
  input  logic [QUEUE_WIDTH-1:0]       rel_queue,

  // Register bus
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]    cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]    cfg_wdata,
  output logic                         cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0]    cfg_rdata
);

  // Reset synchronizer
  logic rst_n_sync;

  qm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Arrival to link
  logic                   arrival_valid;
  logic                   arrival_marker;
  logic [QUEUE_WIDTH-1:0] arrival_queue;
  logic [2:0]             arrival_port;
  logic                   arrival_first;
  logic                   arrival_last;
  logic [8:0]             arrival_bytes;
  logic [1:0]             arrival_allowance;

  // Link to counters
  logic [11:0]            free_pointers;
  logic                   release_valid;
  logic [5:0]             release_port_priority;
  logic [1:0]             release_allowance;

  qm_slice_arrival u_arrival (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .scan_en               (scan_en),
    .ing_valid             (ing_valid),
    .ing_desc              (ing_desc),
    .xoff                  (xoff),
    .pool_free             (pool_free),
    .pool_charge           (pool_charge),
    .pool_release          (pool_release),
    .arrival_valid         (arrival_valid),
    .arrival_marker        (arrival_marker),
    .arrival_queue         (arrival_queue),
    .arrival_port          (arrival_port),
    .arrival_first         (arrival_first),
    .arrival_last          (arrival_last),
    .arrival_bytes         (arrival_bytes),
    .arrival_allowance     (arrival_allowance),
    .free_pointers         (free_pointers),
    .release_valid         (release_valid),
    .release_port_priority (release_port_priority),
    .release_allowance     (release_allowance),
    .cfg_req               (cfg_req),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata)
  );

  qm_slice_link u_link (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .scan_en               (scan_en),
    .slice_id              (slice_id),
    .arrival_valid         (arrival_valid),
    .arrival_marker        (arrival_marker),
    .arrival_queue         (arrival_queue),
    .arrival_port          (arrival_port),
    .arrival_first         (arrival_first),
    .arrival_last          (arrival_last),
    .arrival_bytes         (arrival_bytes),
    .arrival_allowance     (arrival_allowance),
    .free_pointers         (free_pointers),
    .release_valid         (release_valid),
    .release_port_priority (release_port_priority),
    .release_allowance     (release_allowance),
    .buf_wr_valid          (buf_wr_valid),
    .buf_wr_addr           (buf_wr_addr),
    .buf_rd_valid          (buf_rd_valid),
    .buf_rd_addr           (buf_rd_addr),
    .enq_valid             (enq_valid),
    .enq_queue             (enq_queue),
    .avail_valid           (avail_valid),
    .avail_queue           (avail_queue),
    .rsp_valid             (rsp_valid),
    .rsp_desc              (rsp_desc),
    .rsp_head_present      (rsp_head_present),
    .rel_credit            (rel_credit),
    .rel_valid             (rel_valid),
    .rel_queue             (rel_queue)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
