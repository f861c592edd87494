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

endmodule
