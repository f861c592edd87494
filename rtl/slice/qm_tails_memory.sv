// Sub-queue tails of one slice, read and written by the arrival pipeline
module qm_tails_memory
  import qm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Read, tail in the cycle after the address
  input  logic                   read_valid,
  input  logic [QUEUE_WIDTH-1:0] read_queue,
  output logic [11:0]            tail,

  input  logic                   write_valid,
  input  logic [QUEUE_WIDTH-1:0] write_queue,
  input  logic [11:0]            write_value
);

  // A write at the edge of the read is not seen by the read, so it is
  // forwarded to the next arrival of the same sub-queue.
  logic        forward;
  logic [11:0] forward_value;
  logic [1:0]  read_slot;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= read_valid & write_valid & (write_queue == read_queue);
    end
  end

  always_ff @(posedge clk) begin
    forward_value <= write_value;
    read_slot <= read_queue[1:0];
  end

  qm_rf_64x64 u_tails (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid),
    .read_address  (read_queue[7:2]),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_queue[7:2]),
    .write_data    ({4{4'd0, write_value}}),
    .write_mask    (64'hffff << {write_queue[1:0], 4'd0})
  );

  assign tail = forward ? forward_value : read_data[{read_slot, 4'd0} +: 12];

endmodule
