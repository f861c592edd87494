// Release state of all queues, with lane takes and slice messages decoded per queue
module qm_egress_queue_array
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Lane heads
  input  logic [3:0]               head_valid,
  input  logic [4*QUEUE_WIDTH-1:0] head_queue,
  output logic [3:0]               head_take,

  // Answers and availability, slice s in bits of slice s
  input  logic [3:0]               answer_valid,
  input  logic [4*QUEUE_WIDTH-1:0] answer_queue,
  input  logic [3:0]               answer_last,
  input  logic [3:0]               answer_head_present,
  input  logic [3:0]               avail_valid,
  input  logic [4*QUEUE_WIDTH-1:0] avail_queue,

  // Per slice arbiters
  input  logic [3:0][QUEUES-1:0]   grant,
  output logic [3:0][QUEUES-1:0]   request,

  // Register read
  input  logic [QUEUE_WIDTH-1:0]   read_queue,
  output logic [2:0]               read_pending
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = QUEUES / GROUP_SIZE;

  // Group enables
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  always_comb begin
    group_enable = {GROUPS{~rst_n}};
    for (int s = 0; s < 4; s++) begin
      if (head_valid[s]) begin
        group_enable[head_queue[QUEUE_WIDTH*s+4 +: 4]] = 1'b1;
      end
      if (answer_valid[s]) begin
        group_enable[answer_queue[QUEUE_WIDTH*s+4 +: 4]] = 1'b1;
      end
      if (avail_valid[s]) begin
        group_enable[avail_queue[QUEUE_WIDTH*s+4 +: 4]] = 1'b1;
      end
    end
  end

  // Decoders
  logic [QUEUES-1:0] lane_decode [4];
  logic [QUEUES-1:0] answer_decode [4];
  logic [QUEUES-1:0] avail_decode [4];

  for (genvar s = 0; s < 4; s++) begin : g_decode
    qm_egress_decoder u_lane (
      .valid (head_valid[s]),
      .queue (head_queue[QUEUE_WIDTH*s +: QUEUE_WIDTH]),
      .match (lane_decode[s])
    );

    qm_egress_decoder u_answer (
      .valid (answer_valid[s]),
      .queue (answer_queue[QUEUE_WIDTH*s +: QUEUE_WIDTH]),
      .match (answer_decode[s])
    );

    qm_egress_decoder u_avail (
      .valid (avail_valid[s]),
      .queue (avail_queue[QUEUE_WIDTH*s +: QUEUE_WIDTH]),
      .match (avail_decode[s])
    );
  end

  logic [3:0] take [QUEUES];
  logic [2:0] pending [QUEUES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    qm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_queue
      localparam int Q = g * GROUP_SIZE + i;

      logic [3:0] lane_match;
      logic [3:0] answer_match;
      logic [3:0] avail_match;
      logic       granted;
      logic       requesting;
      logic [1:0] slice;

      for (genvar s = 0; s < 4; s++) begin : g_slice
        assign lane_match[s] = lane_decode[s][Q];
        assign answer_match[s] = answer_decode[s][Q];
        assign avail_match[s] = avail_decode[s][Q];
        assign request[s][Q] = requesting & (slice == 2'(s));
      end

      assign granted = grant[0][Q] | grant[1][Q] | grant[2][Q] | grant[3][Q];

      qm_egress_queue u_queue (
        .clk                 (clk),
        .group_clk           (group_clk[g]),
        .rst_n               (rst_n),
        .lane_match          (lane_match),
        .lane_take           (take[Q]),
        .answer_match        (answer_match),
        .answer_last         (answer_last),
        .answer_head_present (answer_head_present),
        .avail_match         (avail_match),
        .granted             (granted),
        .requesting          (requesting),
        .slice               (slice),
        .pending             (pending[Q])
      );
    end
  end

  // A lane's head leaves its buffer when its queue took it
  always_comb begin
    head_take = '0;
    for (int q = 0; q < QUEUES; q++) begin
      head_take = head_take | take[q];
    end
  end

  assign read_pending = pending[read_queue];

endmodule
