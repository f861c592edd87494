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

  // Group enables
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  always_comb begin
    group_enable = {GROUPS{~rst_n}};
    for (int s = 0; s < 4; s++) begin
      if (enq_valid[s]) begin
        group_enable[enq_queue[QUEUE_WIDTH*s+4 +: 4]] = 1'b1;
      end
      if (accept_valid[s]) begin
        group_enable[accept_queue[QUEUE_WIDTH*s+4 +: 4]] = 1'b1;
      end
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

      always_comb begin
        enq_hits = '0;
        accept_hits = '0;
        for (int s = 0; s < 4; s++) begin
          if (enq_valid[s] && enq_queue[QUEUE_WIDTH*s +: QUEUE_WIDTH] == QUEUE_WIDTH'(Q)) begin
            enq_hits = enq_hits + 3'd1;
          end
          if (accept_valid[s] && accept_queue[QUEUE_WIDTH*s +: QUEUE_WIDTH] == QUEUE_WIDTH'(Q)) begin
            accept_hits = accept_hits + 3'd1;
          end
        end
      end

      // Count update, four cells in and four requests out
      logic signed [COUNT_WIDTH-1:0] count_q;

      always_ff @(posedge group_clk[g]) begin
        if (!rst_n) begin
          count_q <= '0;
        end else begin
          count_q <= count_q + COUNT_WIDTH'(enq_hits) - COUNT_WIDTH'(accept_hits);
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
