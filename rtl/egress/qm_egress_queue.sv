// Release state of one queue and its registered release request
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

  // Release commands issued this cycle, one bit per slice
  input  logic [3:0] grant,

  output logic [3:0] request,
  output logic [2:0] pending
);

  logic       in_packet;
  logic [1:0] last_slice;
  logic [3:0] head_present;
  logic       outstanding;
  logic       eligible;
  logic [1:0] candidate;

  // Lane takes, lane order, at most four pending
  logic [2:0] room;
  logic [2:0] earlier [4];
  logic [2:0] take_count;

  assign room = 3'd4 - pending;

  always_comb begin
    earlier[0] = 3'd0;
    for (int l = 1; l < 4; l++) begin
      earlier[l] = earlier[l-1] + 3'(lane_match[l-1]);
    end
    take_count = 3'd0;
    for (int l = 0; l < 4; l++) begin
      lane_take[l] = lane_match[l] & (earlier[l] < room);
      take_count = take_count + 3'(lane_take[l]);
    end
  end

  // Answer, then availability from the same slice
  logic       answered;
  logic       answer_is_last;
  logic [1:0] answer_slice;

  assign answered = |answer_match;
  assign answer_is_last = |(answer_match & answer_last);

  always_comb begin
    answer_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (answer_match[s]) begin
        answer_slice = 2'(s);
      end
    end
  end

  logic [2:0] pending_next;
  logic       in_packet_next;
  logic [1:0] last_slice_next;
  logic [3:0] head_present_next;
  logic       outstanding_next;

  assign pending_next = pending + take_count - 3'(answered);
  assign in_packet_next = answered ? ~answer_is_last : in_packet;
  assign last_slice_next = answered ? answer_slice : last_slice;
  assign outstanding_next = (outstanding & ~answered) | (|grant);

  for (genvar s = 0; s < 4; s++) begin : g_head
    assign head_present_next[s] = avail_match[s]
                                | (answer_match[s] ? answer_head_present[s] : head_present[s]);
  end

  // Candidate slice: the packet's own slice, else round robin after the last
  logic [1:0] candidate_next;
  logic       candidate_ready;

  always_comb begin
    candidate_next = last_slice_next;
    candidate_ready = head_present_next[last_slice_next];
    if (!in_packet_next) begin
      candidate_ready = |head_present_next;
      for (int k = 4; k >= 1; k--) begin
        if (head_present_next[2'(last_slice_next + 2'(k))]) begin
          candidate_next = 2'(last_slice_next + 2'(k));
        end
      end
    end
  end

  // Gated state
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      pending      <= 3'd0;
      in_packet    <= 1'b0;
      last_slice   <= 2'd3;
      head_present <= 4'd0;
    end else begin
      pending      <= pending_next;
      in_packet    <= in_packet_next;
      last_slice   <= last_slice_next;
      head_present <= head_present_next;
    end
  end

  // Free-running state, since a grant lands late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      eligible    <= 1'b0;
      candidate   <= 2'd0;
    end else begin
      outstanding <= outstanding_next;
      eligible    <= candidate_ready & (pending_next != 3'd0) & ~outstanding_next;
      candidate   <= candidate_next;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_request
    assign request[s] = eligible & (candidate == 2'(s));
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) pending <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n) !(outstanding && (|grant)));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(answer_match));
  assert property (@(posedge clk) disable iff (!rst_n) answered |-> outstanding && pending != 3'd0);

endmodule
