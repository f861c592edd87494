// Register port pin registers, on reg_clk
module qm_pin_register (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Host side
  input  logic        pin_req,
  input  logic        pin_write,
  input  logic [15:0] pin_addr,
  input  logic [31:0] pin_wdata,
  output logic        pin_ack,
  output logic [31:0] pin_rdata,

  // Handshake side
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack_next,
  input  logic        rdata_load,
  input  logic [31:0] rdata_next
);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req <= 1'b0;
      pin_ack <= 1'b0;
    end else begin
      req <= pin_req;
      pin_ack <= ack_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    write <= pin_write;
    addr <= pin_addr;
    wdata <= pin_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pin_rdata <= '0;
    end else if (rdata_load) begin
      pin_rdata <= rdata_next;
    end
  end

endmodule
