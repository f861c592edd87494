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

endmodule
