module thika_qm
  import qm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out,

  // Ingress pipeline, slice s in bits of slice s
  input  logic [SLICES-1:0]             ing_valid,
  input  logic [SLICES*DESC_WIDTH-1:0]  ing_desc,

  // Packet buffer
  output logic [SLICES-1:0]             buf_wr_valid,
  output logic [SLICES*ADDR_WIDTH-1:0]  buf_wr_addr,
  output logic [SLICES-1:0]             buf_rd_valid,
  output logic [SLICES*ADDR_WIDTH-1:0]  buf_rd_addr,

  // Egress scheduler, lane l in bits of lane l
  input  logic [3:0]                    deq_req_valid,
  input  logic [4*QUEUE_WIDTH-1:0]      deq_req_queue,
  output logic [3:0]                    deq_req_ready,
  output logic [3:0]                    deq_rsp_valid,
  output logic [4*DESC_WIDTH-1:0]       deq_rsp_desc,
  output logic [QUEUES-1:0]             deq_nonempty,

  // MACs, bit = global ingress port * 8 + priority
  output logic [SLICES*PORT_PRIORITIES-1:0] xoff,

  // Register port
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata
);

  localparam int DATA = CFG_DATA_WIDTH;

  // Resets
  logic core_rst_n;
  logic register_rst_n;

  qm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  qm_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (register_rst_n)
  );

  // Slice ports
  logic [SLICES-1:0]                 slice_ing_valid;
  logic [SLICES*DESC_WIDTH-1:0]      slice_ing_desc;
  logic [SLICES-1:0]                 slice_buf_wr_valid;
  logic [SLICES*ADDR_WIDTH-1:0]      slice_buf_wr_addr;
  logic [SLICES-1:0]                 slice_buf_rd_valid;
  logic [SLICES*ADDR_WIDTH-1:0]      slice_buf_rd_addr;
  logic [SLICES*PORT_PRIORITIES-1:0] slice_xoff;
  logic [SLICES-1:0]                 pool_charge;
  logic [SLICES-1:0]                 pool_release;
  logic [POOL_WIDTH-1:0]             pool_free;

  // Crossbar
  logic [SLICES-1:0]                 enq_valid;
  logic [SLICES*QUEUE_WIDTH-1:0]     enq_queue;
  logic [SLICES-1:0]                 avail_valid;
  logic [SLICES*QUEUE_WIDTH-1:0]     avail_queue;
  logic [SLICES-1:0]                 rsp_valid;
  logic [SLICES*DESC_WIDTH-1:0]      rsp_desc;
  logic [SLICES-1:0]                 rsp_head_present;
  logic [SLICES-1:0]                 rel_credit;
  logic [SLICES-1:0]                 rel_valid;
  logic [SLICES*QUEUE_WIDTH-1:0]     rel_queue;

  // Egress engine scheduler ports
  logic [3:0]                        engine_req_valid;
  logic [4*QUEUE_WIDTH-1:0]          engine_req_queue;
  logic [3:0]                        engine_req_ready;
  logic [3:0]                        engine_rsp_valid;
  logic [4*DESC_WIDTH-1:0]           engine_rsp_desc;
  logic [QUEUES-1:0]                 engine_nonempty;

  // Register bus, targets 0 to 3 slices, 4 egress engine, 5 top
  logic [5:0]                        cfg_req;
  logic                              cfg_write;
  logic [CFG_ADDR_WIDTH-1:0]         cfg_addr;
  logic [DATA-1:0]                   cfg_wdata;
  logic [5:0]                        cfg_ack;
  logic [6*DATA-1:0]                 cfg_rdata;

  // Slice 0
  qm_pin_ingress u_pin_ingress0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .pin_valid (ing_valid[0]),
    .pin_desc  (ing_desc[0*DESC_WIDTH +: DESC_WIDTH]),
    .valid     (slice_ing_valid[0]),
    .desc      (slice_ing_desc[0*DESC_WIDTH +: DESC_WIDTH])
  );

  qm_slice u_slice0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id         (2'd0),
    .ing_valid        (slice_ing_valid[0]),
    .ing_desc         (slice_ing_desc[0*DESC_WIDTH +: DESC_WIDTH]),
    .buf_wr_valid     (slice_buf_wr_valid[0]),
    .buf_wr_addr      (slice_buf_wr_addr[0*ADDR_WIDTH +: ADDR_WIDTH]),
    .buf_rd_valid     (slice_buf_rd_valid[0]),
    .buf_rd_addr      (slice_buf_rd_addr[0*ADDR_WIDTH +: ADDR_WIDTH]),
    .xoff             (slice_xoff[0*PORT_PRIORITIES +: PORT_PRIORITIES]),
    .pool_free        (pool_free),
    .pool_charge      (pool_charge[0]),
    .pool_release     (pool_release[0]),
    .enq_valid        (enq_valid[0]),
    .enq_queue        (enq_queue[0*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .avail_valid      (avail_valid[0]),
    .avail_queue      (avail_queue[0*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_desc         (rsp_desc[0*DESC_WIDTH +: DESC_WIDTH]),
    .rsp_head_present (rsp_head_present[0]),
    .rel_credit       (rel_credit[0]),
    .rel_valid        (rel_valid[0]),
    .rel_queue        (rel_queue[0*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .cfg_req          (cfg_req[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0*DATA +: DATA])
  );

  qm_pin_buffer u_pin_buffer0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (slice_buf_wr_valid[0]),
    .wr_addr      (slice_buf_wr_addr[0*ADDR_WIDTH +: ADDR_WIDTH]),
    .rd_valid     (slice_buf_rd_valid[0]),
    .rd_addr      (slice_buf_rd_addr[0*ADDR_WIDTH +: ADDR_WIDTH]),
    .pin_wr_valid (buf_wr_valid[0]),
    .pin_wr_addr  (buf_wr_addr[0*ADDR_WIDTH +: ADDR_WIDTH]),
    .pin_rd_valid (buf_rd_valid[0]),
    .pin_rd_addr  (buf_rd_addr[0*ADDR_WIDTH +: ADDR_WIDTH])
  );

  qm_pin_xoff u_pin_xoff0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .xoff     (slice_xoff[0*PORT_PRIORITIES +: PORT_PRIORITIES]),
    .pin_xoff (xoff[0*PORT_PRIORITIES +: PORT_PRIORITIES])
  );

  // Slice 1
  qm_pin_ingress u_pin_ingress1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .pin_valid (ing_valid[1]),
    .pin_desc  (ing_desc[1*DESC_WIDTH +: DESC_WIDTH]),
    .valid     (slice_ing_valid[1]),
    .desc      (slice_ing_desc[1*DESC_WIDTH +: DESC_WIDTH])
  );

  qm_slice u_slice1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id         (2'd1),
    .ing_valid        (slice_ing_valid[1]),
    .ing_desc         (slice_ing_desc[1*DESC_WIDTH +: DESC_WIDTH]),
    .buf_wr_valid     (slice_buf_wr_valid[1]),
    .buf_wr_addr      (slice_buf_wr_addr[1*ADDR_WIDTH +: ADDR_WIDTH]),
    .buf_rd_valid     (slice_buf_rd_valid[1]),
    .buf_rd_addr      (slice_buf_rd_addr[1*ADDR_WIDTH +: ADDR_WIDTH]),
    .xoff             (slice_xoff[1*PORT_PRIORITIES +: PORT_PRIORITIES]),
    .pool_free        (pool_free),
    .pool_charge      (pool_charge[1]),
    .pool_release     (pool_release[1]),
    .enq_valid        (enq_valid[1]),
    .enq_queue        (enq_queue[1*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .avail_valid      (avail_valid[1]),
    .avail_queue      (avail_queue[1*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_desc         (rsp_desc[1*DESC_WIDTH +: DESC_WIDTH]),
    .rsp_head_present (rsp_head_present[1]),
    .rel_credit       (rel_credit[1]),
    .rel_valid        (rel_valid[1]),
    .rel_queue        (rel_queue[1*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .cfg_req          (cfg_req[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1*DATA +: DATA])
  );

  qm_pin_buffer u_pin_buffer1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (slice_buf_wr_valid[1]),
    .wr_addr      (slice_buf_wr_addr[1*ADDR_WIDTH +: ADDR_WIDTH]),
    .rd_valid     (slice_buf_rd_valid[1]),
    .rd_addr      (slice_buf_rd_addr[1*ADDR_WIDTH +: ADDR_WIDTH]),
    .pin_wr_valid (buf_wr_valid[1]),
    .pin_wr_addr  (buf_wr_addr[1*ADDR_WIDTH +: ADDR_WIDTH]),
    .pin_rd_valid (buf_rd_valid[1]),
    .pin_rd_addr  (buf_rd_addr[1*ADDR_WIDTH +: ADDR_WIDTH])
  );

  qm_pin_xoff u_pin_xoff1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .xoff     (slice_xoff[1*PORT_PRIORITIES +: PORT_PRIORITIES]),
    .pin_xoff (xoff[1*PORT_PRIORITIES +: PORT_PRIORITIES])
  );

  // Slice 2
  qm_pin_ingress u_pin_ingress2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .pin_valid (ing_valid[2]),
    .pin_desc  (ing_desc[2*DESC_WIDTH +: DESC_WIDTH]),
    .valid     (slice_ing_valid[2]),
    .desc      (slice_ing_desc[2*DESC_WIDTH +: DESC_WIDTH])
  );

  qm_slice u_slice2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id         (2'd2),
    .ing_valid        (slice_ing_valid[2]),
    .ing_desc         (slice_ing_desc[2*DESC_WIDTH +: DESC_WIDTH]),
    .buf_wr_valid     (slice_buf_wr_valid[2]),
    .buf_wr_addr      (slice_buf_wr_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .buf_rd_valid     (slice_buf_rd_valid[2]),
    .buf_rd_addr      (slice_buf_rd_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .xoff             (slice_xoff[2*PORT_PRIORITIES +: PORT_PRIORITIES]),
    .pool_free        (pool_free),
    .pool_charge      (pool_charge[2]),
    .pool_release     (pool_release[2]),
    .enq_valid        (enq_valid[2]),
    .enq_queue        (enq_queue[2*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .avail_valid      (avail_valid[2]),
    .avail_queue      (avail_queue[2*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_desc         (rsp_desc[2*DESC_WIDTH +: DESC_WIDTH]),
    .rsp_head_present (rsp_head_present[2]),
    .rel_credit       (rel_credit[2]),
    .rel_valid        (rel_valid[2]),
    .rel_queue        (rel_queue[2*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .cfg_req          (cfg_req[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[2]),
    .cfg_rdata        (cfg_rdata[2*DATA +: DATA])
  );

  qm_pin_buffer u_pin_buffer2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (slice_buf_wr_valid[2]),
    .wr_addr      (slice_buf_wr_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .rd_valid     (slice_buf_rd_valid[2]),
    .rd_addr      (slice_buf_rd_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .pin_wr_valid (buf_wr_valid[2]),
    .pin_wr_addr  (buf_wr_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .pin_rd_valid (buf_rd_valid[2]),
    .pin_rd_addr  (buf_rd_addr[2*ADDR_WIDTH +: ADDR_WIDTH])
  );

  qm_pin_xoff u_pin_xoff2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .xoff     (slice_xoff[2*PORT_PRIORITIES +: PORT_PRIORITIES]),
    .pin_xoff (xoff[2*PORT_PRIORITIES +: PORT_PRIORITIES])
  );

  // Slice 3
  qm_pin_ingress u_pin_ingress3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .pin_valid (ing_valid[3]),
    .pin_desc  (ing_desc[3*DESC_WIDTH +: DESC_WIDTH]),
    .valid     (slice_ing_valid[3]),
    .desc      (slice_ing_desc[3*DESC_WIDTH +: DESC_WIDTH])
  );

  qm_slice u_slice3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id         (2'd3),
    .ing_valid        (slice_ing_valid[3]),
    .ing_desc         (slice_ing_desc[3*DESC_WIDTH +: DESC_WIDTH]),
    .buf_wr_valid     (slice_buf_wr_valid[3]),
    .buf_wr_addr      (slice_buf_wr_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .buf_rd_valid     (slice_buf_rd_valid[3]),
    .buf_rd_addr      (slice_buf_rd_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .xoff             (slice_xoff[3*PORT_PRIORITIES +: PORT_PRIORITIES]),
    .pool_free        (pool_free),
    .pool_charge      (pool_charge[3]),
    .pool_release     (pool_release[3]),
    .enq_valid        (enq_valid[3]),
    .enq_queue        (enq_queue[3*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .avail_valid      (avail_valid[3]),
    .avail_queue      (avail_queue[3*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_desc         (rsp_desc[3*DESC_WIDTH +: DESC_WIDTH]),
    .rsp_head_present (rsp_head_present[3]),
    .rel_credit       (rel_credit[3]),
    .rel_valid        (rel_valid[3]),
    .rel_queue        (rel_queue[3*QUEUE_WIDTH +: QUEUE_WIDTH]),
    .cfg_req          (cfg_req[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[3]),
    .cfg_rdata        (cfg_rdata[3*DATA +: DATA])
  );

  qm_pin_buffer u_pin_buffer3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (slice_buf_wr_valid[3]),
    .wr_addr      (slice_buf_wr_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .rd_valid     (slice_buf_rd_valid[3]),
    .rd_addr      (slice_buf_rd_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .pin_wr_valid (buf_wr_valid[3]),
    .pin_wr_addr  (buf_wr_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .pin_rd_valid (buf_rd_valid[3]),
    .pin_rd_addr  (buf_rd_addr[3*ADDR_WIDTH +: ADDR_WIDTH])
  );

  qm_pin_xoff u_pin_xoff3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .xoff     (slice_xoff[3*PORT_PRIORITIES +: PORT_PRIORITIES]),
    .pin_xoff (xoff[3*PORT_PRIORITIES +: PORT_PRIORITIES])
  );

  // Egress engine
  qm_pin_egress u_pin_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pin_req_valid (deq_req_valid),
    .pin_req_queue (deq_req_queue),
    .pin_req_ready (deq_req_ready),
    .pin_rsp_valid (deq_rsp_valid),
    .pin_rsp_desc  (deq_rsp_desc),
    .pin_nonempty  (deq_nonempty),
    .req_valid     (engine_req_valid),
    .req_queue     (engine_req_queue),
    .req_ready     (engine_req_ready),
    .rsp_valid     (engine_rsp_valid),
    .rsp_desc      (engine_rsp_desc),
    .nonempty      (engine_nonempty)
  );

  // Crossbar without a top stage, since both partitions register these ports
  qm_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[SLICES*SLICE_SCAN_CHAINS +: EGRESS_SCAN_CHAINS]),
    .scan_out         (scan_out[SLICES*SLICE_SCAN_CHAINS +: EGRESS_SCAN_CHAINS]),
    .deq_req_valid    (engine_req_valid),
    .deq_req_queue    (engine_req_queue),
    .deq_req_ready    (engine_req_ready),
    .deq_rsp_valid    (engine_rsp_valid),
    .deq_rsp_desc     (engine_rsp_desc),
    .deq_nonempty     (engine_nonempty),
    .enq_valid        (enq_valid),
    .enq_queue        (enq_queue),
    .avail_valid      (avail_valid),
    .avail_queue      (avail_queue),
    .rsp_valid        (rsp_valid),
    .rsp_desc         (rsp_desc),
    .rsp_head_present (rsp_head_present),
    .rel_credit       (rel_credit),
    .rel_valid        (rel_valid),
    .rel_queue        (rel_queue),
    .cfg_req          (cfg_req[4]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[4]),
    .cfg_rdata        (cfg_rdata[4*DATA +: DATA])
  );

  // Shared-pool accountant and top registers
  qm_pool_accountant u_pool (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pool_charge  (pool_charge),
    .pool_release (pool_release),
    .pool_free    (pool_free),
    .cfg_req      (cfg_req[5]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[5]),
    .cfg_rdata    (cfg_rdata[5*DATA +: DATA])
  );

  // Register port, reg_clk side
  logic        host_req;
  logic        host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack_next;
  logic        host_rdata_load;
  logic        core_request;
  logic        core_done;
  logic [31:0] core_read_data;

  qm_pin_register u_pin_register (
    .reg_clk    (reg_clk),
    .reg_rst_n  (register_rst_n),
    .pin_req    (reg_req),
    .pin_write  (reg_write),
    .pin_addr   (reg_addr),
    .pin_wdata  (reg_wdata),
    .pin_ack    (reg_ack),
    .pin_rdata  (reg_rdata),
    .req        (host_req),
    .write      (host_write),
    .addr       (host_addr),
    .wdata      (host_wdata),
    .ack_next   (host_ack_next),
    .rdata_load (host_rdata_load),
    .rdata_next (core_read_data)
  );

  qm_reg_handshake u_reg_handshake (
    .reg_clk      (reg_clk),
    .reg_rst_n    (register_rst_n),
    .host_req     (host_req),
    .host_ack     (reg_ack),
    .ack_next     (host_ack_next),
    .rdata_load   (host_rdata_load),
    .core_request (core_request),
    .core_done    (core_done)
  );

  // Register port, core side
  qm_reg_bus u_reg_bus (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_request  (core_request),
    .request_write (host_write),
    .request_addr  (host_addr),
    .request_wdata (host_wdata),
    .core_done     (core_done),
    .read_data     (core_read_data),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // Top chains are stitched in the layout
  assign scan_out[TOP_SCAN_CHAINS-1 -: TOP_CORE_SCAN_CHAINS + TOP_REG_SCAN_CHAINS] = '0;

endmodule
