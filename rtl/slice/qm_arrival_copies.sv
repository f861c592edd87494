// Flop copies of the shared and headroom admitted counts, for the XON check
module qm_arrival_copies
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [5:0]               write_address,
  input  logic [COUNTER_WIDTH-1:0] write_shared,
  input  logic [COUNTER_WIDTH-1:0] write_headroom,
  input  logic [5:0]               read_address,
  output logic [COUNTER_WIDTH-1:0] read_shared,
  output logic [COUNTER_WIDTH-1:0] read_headroom
);

  logic [PORT_PRIORITIES-1:0][COUNTER_WIDTH-1:0] shared_admitted;
  logic [PORT_PRIORITIES-1:0][COUNTER_WIDTH-1:0] headroom_admitted;

  // No reset: the counter clear writes every entry after reset
  always_ff @(posedge clk) begin
    if (write_enable) begin
      shared_admitted[write_address] <= write_shared;
      headroom_admitted[write_address] <= write_headroom;
    end
  end

  assign read_shared = shared_admitted[read_address];
  assign read_headroom = headroom_admitted[read_address];

endmodule
