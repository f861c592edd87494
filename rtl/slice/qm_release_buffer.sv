// Release command buffer of one slice, filled within the egress engine's credits
module qm_release_buffer
  import qm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [QUEUE_WIDTH-1:0] in_queue,
  output logic                   out_valid,
  output logic [QUEUE_WIDTH-1:0] out_queue,
  input  logic                   take
);

  logic [RELEASE_CREDITS-1:0][QUEUE_WIDTH-1:0] entry_queue;
  logic [2:0]                                  read_index;
  logic [2:0]                                  write_index;
  logic [3:0]                                  count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 3'd0;
      write_index <= 3'd0;
      count <= 4'd0;
    end else begin
      read_index <= read_index + {2'd0, take};
      write_index <= write_index + {2'd0, in_valid};
      count <= count + {3'd0, in_valid} - {3'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_queue[write_index] <= in_queue;
    end
  end

  assign out_valid = count != 4'd0;
  assign out_queue = entry_queue[read_index];

  // Invariants
  within_credits: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> ((count < 4'(RELEASE_CREDITS)) | take));

  take_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> out_valid);

endmodule
