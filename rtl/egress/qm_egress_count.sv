// Signed cell count per queue and the registered nonempty vector
module qm_egress_count
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Linked cells, one per slice
  input  logic [3:0]               enq_valid,
  input  logic [4*QUEUE_WIDTH-1:0] enq_queue,

  // Accepted requests, one per lane
  input  logic [3:0]               accept_valid,
  input  logic [4*QUEUE_WIDTH-1:0] accept_queue,

  output logic [QUEUES-1:0]        nonempty,

  // Register read
  input  logic [QUEUE_WIDTH-1:0]   read_queue,
  output logic [14:0]              read_count
);

  localparam int COUNT_WIDTH = 15;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = QUEUES / GROUP_SIZE;

  logic signed [COUNT_WIDTH-1:0] count [QUEUES];

  // Predecoded events, cells in 0 to 3 and requests in 4 to 7. The extra
  // stage takes the decode out of the count update, which is the longest
  // path of the partition.
  logic [7:0]                   event_valid;
  logic [8*QUEUE_WIDTH-1:0]     event_queue;
  logic [7:0][GROUPS-1:0]       event_group;
  logic [7:0][GROUP_SIZE-1:0]   event_member;

  assign event_valid = {accept_valid, enq_valid};
  assign event_queue = {accept_queue, enq_queue};

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      for (int i = 0; i < 16; i++) begin
        if (!rst_n) begin
          event_group[e][i] <= 1'b0;
        end else begin
          event_group[e][i] <= event_valid[e] & (event_queue[QUEUE_WIDTH*e+4 +: 4] == 4'(i));
        end
        event_member[e][i] <= event_queue[QUEUE_WIDTH*e +: 4] == 4'(i);
      end
    end
  end

  // Group enables
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  always_comb begin
    group_enable = {GROUPS{~rst_n}};
    for (int e = 0; e < 8; e++) begin
      group_enable = group_enable | event_group[e];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    qm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_queue
      localparam int Q = g * GROUP_SIZE + i;

      logic [2:0] enq_hits;
      logic [2:0] accept_hits;
      logic [3:0] delta;

      always_comb begin
        enq_hits = '0;
        accept_hits = '0;
        for (int s = 0; s < 4; s++) begin
          enq_hits = enq_hits + 3'(event_group[s][g] & event_member[s][i]);
          accept_hits = accept_hits + 3'(event_group[s+4][g] & event_member[s+4][i]);
        end
      end

      // Count update, four cells in and four requests out
      logic signed [COUNT_WIDTH-1:0] count_q;

      assign delta = {1'b0, enq_hits} - {1'b0, accept_hits};

      always_ff @(posedge group_clk[g]) begin
        if (!rst_n) begin
          count_q <= '0;
        end else begin
          count_q <= count_q + {{(COUNT_WIDTH-4){delta[3]}}, delta};
        end
      end

      assign count[Q] = count_q;

      // Output flop
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          nonempty[Q] <= 1'b0;
        end else begin
          nonempty[Q] <= count[Q] > 0;
        end
      end
    end
  end

  assign read_count = count[read_queue];

endmodule
