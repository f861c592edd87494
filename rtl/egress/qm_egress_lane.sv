// Dequeue request lane: input flop, request buffer and registered ready
module qm_egress_lane
  import qm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_enable,

  // Port side
  input  logic                   req_valid,
  input  logic [QUEUE_WIDTH-1:0] req_queue,
  output logic                   req_ready,

  // Request in the input flop, counted against its queue
  output logic                   accept_valid,
  output logic [QUEUE_WIDTH-1:0] accept_queue,

  // Buffer head
  output logic                   head_valid,
  output logic [QUEUE_WIDTH-1:0] head_queue,
  input  logic                   head_take
);

  // Two entries for a request per cycle plus the four that can be in flight
  // around the loop: our ready flop, the top's ready and request pin flops,
  // and our input flop.
  localparam int DEPTH = 6;
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);

  // Input flop
  logic                   input_valid;
  logic [QUEUE_WIDTH-1:0] input_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid;
    end
    input_queue <= req_queue;
  end

  // Ready and its history
  logic ready_q;
  logic ready_d1;
  logic ready_d2;
  logic ready_d3;
  logic ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
      ready_d3 <= 1'b0;
    end else begin
      ready_q  <= ready_next;
      ready_d1 <= ready_q;
      ready_d2 <= ready_d1;
      ready_d3 <= ready_d2;
    end
  end

  assign req_ready = ready_q;

  // The request now in the input flop met the pins three ready values ago.
  // Qualifying it here keeps a request that the pins did not accept out of
  // the buffer, whether or not the top's pin flop already masks it.
  assign accept_valid = input_valid & ready_d3;
  assign accept_queue = input_queue;

  // Buffer
  logic [QUEUE_WIDTH-1:0] entries [DEPTH];
  logic [FILL_WIDTH-1:0]  fill;
  logic [FILL_WIDTH-1:0]  fill_after_take;
  logic                   take;

  assign take = head_take & head_valid;
  assign fill_after_take = fill - FILL_WIDTH'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill_after_take + FILL_WIDTH'(accept_valid);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [QUEUE_WIDTH-1:0] shifted;

    if (i < DEPTH - 1) begin : g_inner
      assign shifted = take ? entries[i+1] : entries[i];
    end else begin : g_last
      assign shifted = entries[i];
    end

    always_ff @(posedge clk) begin
      if (accept_valid && fill_after_take == FILL_WIDTH'(i)) begin
        entries[i] <= accept_queue;
      end else begin
        entries[i] <= shifted;
      end
    end
  end

  assign head_valid = fill != '0;
  assign head_queue = entries[0];

  // Ready counts every request that may still arrive, and no take, so it
  // never waits on this cycle's queue state.
  logic [FILL_WIDTH:0] committed;

  assign committed = (FILL_WIDTH+1)'(fill)
                   + (FILL_WIDTH+1)'(accept_valid)
                   + (FILL_WIDTH+1)'(ready_q)
                   + (FILL_WIDTH+1)'(ready_d1)
                   + (FILL_WIDTH+1)'(ready_d2);
  assign ready_next = ready_enable & (committed < (FILL_WIDTH+1)'(DEPTH));

  // Buffer never overflows
  assert property (@(posedge clk) disable iff (!rst_n)
    !(accept_valid && fill_after_take == FILL_WIDTH'(DEPTH)));

endmodule
