// Descriptor pin register of one slice
module qm_pin_ingress
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pin_valid,
  input  logic [DESC_WIDTH-1:0] pin_desc,

  output logic                  valid,
  output logic [DESC_WIDTH-1:0] desc
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc <= pin_desc;
  end

endmodule
