// Egress scheduler model on the four dequeue lanes
module qm_tb_scheduler
  import qm_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  deq_req_valid,
  output logic [31:0] deq_req_queue,
  input  logic [3:0]  deq_req_ready,
  input  int          linked_known [QUEUES],
  input  int          accepted [QUEUES],
  input  int          answered [QUEUES]
);
  timeunit 1ns;
  timeprecision 1ps;

  // Knobs
  bit auto_enable = 0;
  bit [3:0] lane_mask = 4'hF;
  int lane_percent = 100;
  int max_outstanding = MAX_PENDING;
  bit queue_allowed[QUEUES];
  real drive_delay = 0.1;

  // Lane state
  bit holding[LANES];
  int held_queue[LANES];
  int directed[LANES][$];
  int round_robin = 0;
  int first_lane = 0;
  int accepted_count[LANES];
  int presented[QUEUES];
  int held_cycles[LANES];
  int longest_wait[LANES];

  initial begin
    deq_req_valid = '0;
    deq_req_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      queue_allowed[q] = 1;
      presented[q] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      holding[l] = 0;
      accepted_count[l] = 0;
      held_cycles[l] = 0;
      longest_wait[l] = 0;
    end
  end

  function automatic void request(int lane, int queue);
    directed[lane].push_back(queue);
  endfunction

  function automatic bit idle();
    for (int l = 0; l < LANES; l++) if (holding[l] || directed[l].size() > 0) return 0;
    return 1;
  endfunction

  function automatic void allow_only(int first_queue, int count);
    for (int q = 0; q < QUEUES; q++) queue_allowed[q] = (q >= first_queue && q < first_queue + count);
  endfunction

  function automatic void allow_all();
    for (int q = 0; q < QUEUES; q++) queue_allowed[q] = 1;
  endfunction

  function automatic int pick_queue();
    int q;
    for (int i = 0; i < QUEUES; i++) begin
      q = (round_robin + i) % QUEUES;
      if (!queue_allowed[q]) continue;
      if (linked_known[q] - accepted[q] - presented[q] <= 0) continue;
      if (accepted[q] - answered[q] + presented[q] >= max_outstanding) continue;
      round_robin = (q + 1) % QUEUES;
      return q;
    end
    return -1;
  endfunction

  function automatic void clear_waits();
    for (int l = 0; l < LANES; l++) longest_wait[l] = 0;
  endfunction

  // Acceptance at the edge, and how long each request waited for it
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (holding[l] && deq_req_valid[l]) begin
        held_cycles[l]++;
        if (held_cycles[l] > longest_wait[l]) longest_wait[l] = held_cycles[l];
      end
      if (holding[l] && deq_req_valid[l] && deq_req_ready[l] === 1'b1) begin
        holding[l] = 0;
        held_cycles[l] = 0;
        presented[held_queue[l]]--;
        accepted_count[l]++;
      end
    end
  end

  // New requests for the next edge
  always @(negedge clk) begin
    #(drive_delay);
    if (rst_n !== 1'b1) begin
      for (int l = 0; l < LANES; l++) begin
        if (holding[l]) presented[held_queue[l]]--;
        holding[l] = 0;
        held_cycles[l] = 0;
        directed[l].delete();
      end
    end else begin
      // Lanes take turns at picking first, so that every lane carries requests
      first_lane = (first_lane + 1) % LANES;
      for (int i = 0; i < LANES; i++) begin
        int l;
        l = (first_lane + i) % LANES;
        if (holding[l]) continue;
        if (directed[l].size() > 0) begin
          held_queue[l] = directed[l].pop_front();
          holding[l] = 1;
          presented[held_queue[l]]++;
        end else if (auto_enable && lane_mask[l] && ($urandom % 100) < lane_percent) begin
          int q;
          q = pick_queue();
          if (q >= 0) begin
            held_queue[l] = q;
            holding[l] = 1;
            presented[q]++;
          end
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      deq_req_valid[l] = holding[l];
      deq_req_queue[8*l +: 8] = holding[l] ? held_queue[l][7:0] : 8'h00;
    end
  end

endmodule
