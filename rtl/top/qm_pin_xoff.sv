// XOFF pin register of one slice
module qm_pin_xoff
  import qm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [PORT_PRIORITIES-1:0] xoff,

  output logic [PORT_PRIORITIES-1:0] pin_xoff
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_xoff <= '0;
    end else begin
      pin_xoff <= xoff;
    end
  end

endmodule
