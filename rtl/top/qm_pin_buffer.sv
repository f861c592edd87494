// Packet-buffer address pin register of one slice
module qm_pin_buffer
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wr_valid,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic                  rd_valid,
  input  logic [ADDR_WIDTH-1:0] rd_addr,

  output logic                  pin_wr_valid,
  output logic [ADDR_WIDTH-1:0] pin_wr_addr,
  output logic                  pin_rd_valid,
  output logic [ADDR_WIDTH-1:0] pin_rd_addr
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_wr_valid <= 1'b0;
      pin_rd_valid <= 1'b0;
    end else begin
      pin_wr_valid <= wr_valid;
      pin_rd_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_wr_addr <= wr_addr;
    pin_rd_addr <= rd_addr;
  end

endmodule
