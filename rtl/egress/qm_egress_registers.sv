// Egress register port: QUEUE_STATE reads, answered two cycles after the request
module qm_egress_registers
  import qm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic                      cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata,

  output logic [QUEUE_WIDTH-1:0]    read_queue,
  input  logic [14:0]               read_count,
  input  logic [2:0]                read_pending
);

  // Input flops
  logic                      request_q;
  logic                      write_q;
  logic [CFG_ADDR_WIDTH-1:0] address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
    write_q   <= cfg_write;
    address_q <= cfg_addr;
  end

  // Words 0x000 to 0x0FF, read only
  logic queue_state_read;

  assign read_queue = address_q[QUEUE_WIDTH-1:0];
  assign queue_state_read = request_q & ~write_q & (address_q[CFG_ADDR_WIDTH-1:QUEUE_WIDTH] == '0);

  // Output flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= request_q;
      cfg_rdata <= queue_state_read ? CFG_DATA_WIDTH'({read_pending, read_count}) : '0;
    end
  end

endmodule
