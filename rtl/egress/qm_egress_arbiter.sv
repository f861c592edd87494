// Release arbiter of one slice: round robin over 256 queues, credited commands
module qm_egress_arbiter
  import qm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [QUEUES-1:0]      request,
  input  logic                   credit_return,
  output logic [QUEUES-1:0]      grant,

  // Command flops
  output logic                   rel_valid,
  output logic [QUEUE_WIDTH-1:0] rel_queue
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = QUEUES / GROUP_SIZE;
  localparam int CREDIT_WIDTH = $clog2(RELEASE_CREDITS + 1);

  // First set bit strictly after the last winner, wrapping around
  function automatic logic [15:0] pick_after(input logic [15:0] candidates, input logic [3:0] last);
    logic [15:0] upper;
    logic [15:0] chosen;
    upper = candidates & (16'hFFFF << ({1'b0, last} + 5'd1));
    chosen = (upper != '0) ? upper : candidates;
    return chosen & (~chosen + 16'd1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // Credits
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_ok;
  logic                    issue;

  assign credit_ok = credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(RELEASE_CREDITS);
    end else begin
      credits <= credits - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit_return);
    end
  end

  // Two levels: a winner inside every group, then a winning group
  logic [3:0]  group_last;
  logic [3:0]  local_last [GROUPS];
  logic [15:0] local_pick [GROUPS];
  logic [3:0]  local_index [GROUPS];
  logic [15:0] group_active;
  logic [15:0] group_pick;
  logic [3:0]  group_index;
  logic [3:0]  winner_local;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_active[g] = credit_ok & (|request[GROUP_SIZE*g +: GROUP_SIZE]);
    assign local_pick[g] = pick_after(request[GROUP_SIZE*g +: GROUP_SIZE], local_last[g]);
    assign local_index[g] = encode(local_pick[g]);
    assign grant[GROUP_SIZE*g +: GROUP_SIZE] = local_pick[g] & {GROUP_SIZE{group_pick[g]}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_last[g] <= 4'hF;
      end else if (group_pick[g]) begin
        local_last[g] <= local_index[g];
      end
    end
  end

  assign group_pick = pick_after(group_active, group_last);
  assign group_index = encode(group_pick);
  assign issue = |group_active;

  always_comb begin
    winner_local = '0;
    for (int g = 0; g < GROUPS; g++) begin
      winner_local = winner_local | (local_index[g] & {4{group_pick[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_last <= 4'hF;
      rel_valid  <= 1'b0;
      rel_queue  <= '0;
    end else begin
      if (issue) begin
        group_last <= group_index;
      end
      rel_valid <= issue;
      rel_queue <= {group_index, winner_local};
    end
  end

  // Credits stay within the slice's buffer
  assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_WIDTH'(RELEASE_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n) !(issue && credits == '0));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n) issue == (|grant));

endmodule
