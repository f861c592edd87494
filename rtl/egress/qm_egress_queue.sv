// Release state of one queue
module qm_egress_queue (
  input  logic       clk,
  input  logic       group_clk,
  input  logic       rst_n,

  // Lane heads naming this queue
  input  logic [3:0] lane_match,
  output logic [3:0] lane_take,

  // Slice messages naming this queue, one bit per slice
  input  logic [3:0] answer_match,
  input  logic [3:0] answer_last,
  input  logic [3:0] answer_head_present,
  input  logic [3:0] avail_match,

  // Release command issued this cycle
  input  logic       granted,

  // Release request to the slice arbiters
  output logic       requesting,
  output logic [1:0] slice,

  output logic [2:0] pending
);

  logic       in_packet;
  logic [3:0] head_present;
  logic       outstanding;

  // One take per cycle, lowest lane first, while fewer than four are pending
  logic full;
  logic take;

  assign full = pending[2];
  assign take = |lane_match & ~full;

  always_comb begin
    lane_take = '0;
    for (int l = 3; l >= 0; l--) begin
      if (lane_match[l]) begin
        lane_take = 4'b0001 << l;
      end
    end
    if (full) begin
      lane_take = '0;
    end
  end

  // Answer, then availability from the same slice
  logic answered;
  logic answer_is_last;

  assign answered = |answer_match;
  assign answer_is_last = |(answer_match & answer_last);

  logic [2:0] pending_next;
  logic       in_packet_next;
  logic [3:0] head_present_next;
  logic       outstanding_next;

  assign pending_next = pending + 3'(take) - 3'(answered);
  assign in_packet_next = answered ? ~answer_is_last : in_packet;
  assign outstanding_next = (outstanding & ~answered) | granted;

  for (genvar s = 0; s < 4; s++) begin : g_head
    assign head_present_next[s] = avail_match[s]
                                | (answer_match[s] ? answer_head_present[s] : head_present[s]);
  end

  // The slice stays put inside a packet and while a release is in flight.
  // Otherwise it moves to the first slice with a head, starting one past
  // the slice that just ended a packet, so it also serves as the
  // round-robin pointer.
  logic       hold;
  logic [1:0] start;
  logic [1:0] slice_next;

  assign hold = in_packet_next | (outstanding & ~answered);
  assign start = slice + 2'(answered);

  always_comb begin
    slice_next = start;
    for (int k = 3; k >= 0; k--) begin
      if (head_present_next[2'(start + 2'(k))]) begin
        slice_next = 2'(start + 2'(k));
      end
    end
    if (hold) begin
      slice_next = slice;
    end
  end

  // Gated state
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      pending      <= 3'd0;
      in_packet    <= 1'b0;
      slice        <= 2'd0;
      head_present <= 4'd0;
    end else begin
      pending      <= pending_next;
      in_packet    <= in_packet_next;
      slice        <= slice_next;
      head_present <= head_present_next;
    end
  end

  // Free-running, since a grant lands late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Outside a packet the slice always points at a head if there is one
  assign requesting = head_present[slice] & (pending != 3'd0) & ~outstanding;

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) pending <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) !(outstanding && granted));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(answer_match));
  assert property (@(posedge clk) disable iff (!rst_n) answered |-> outstanding && pending != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) answered |-> answer_match[slice]);

endmodule
