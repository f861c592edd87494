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

endmodule
