// Egress scheduler pin registers
module qm_pin_egress
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Scheduler side
  input  logic [3:0]               pin_req_valid,
  input  logic [4*QUEUE_WIDTH-1:0] pin_req_queue,
  output logic [3:0]               pin_req_ready,
  output logic [3:0]               pin_rsp_valid,
  output logic [4*DESC_WIDTH-1:0]  pin_rsp_desc,
  output logic [QUEUES-1:0]        pin_nonempty,

  // Egress engine side
  output logic [3:0]               req_valid,
  output logic [4*QUEUE_WIDTH-1:0] req_queue,
  input  logic [3:0]               req_ready,
  input  logic [3:0]               rsp_valid,
  input  logic [4*DESC_WIDTH-1:0]  rsp_desc,
  input  logic [QUEUES-1:0]        nonempty
);

  // A request counts only where the pins showed ready, so the engine sees accepted requests alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      pin_req_ready <= '0;
      pin_rsp_valid <= '0;
      pin_nonempty <= '0;
    end else begin
      req_valid <= pin_req_valid & pin_req_ready;
      pin_req_ready <= req_ready;
      pin_rsp_valid <= rsp_valid;
      pin_nonempty <= nonempty;
    end
  end

  always_ff @(posedge clk) begin
    req_queue <= pin_req_queue;
    pin_rsp_desc <= rsp_desc;
  end

endmodule
