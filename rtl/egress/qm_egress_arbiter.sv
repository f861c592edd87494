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

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    return bits & (~bits + 16'd1);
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

  // Round robin after the last winner. The search order is the rest of the
  // last winner's group, the groups after it, the groups before it, and
  // finally the start of the last winner's group, so only that one group
  // needs a masked pick.
  logic [3:0]  last_group;
  logic [15:0] last_group_select;
  logic [3:0]  last_local;
  logic [15:0] group_any;
  logic [15:0] first_pick [GROUPS];
  logic [15:0] last_group_request;
  logic [15:0] upper_request;
  logic [15:0] upper_pick;
  logic        upper_any;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |request[GROUP_SIZE*g +: GROUP_SIZE];
    assign first_pick[g] = lowest(request[GROUP_SIZE*g +: GROUP_SIZE]);
  end

  always_comb begin
    last_group_request = '0;
    for (int g = 0; g < GROUPS; g++) begin
      last_group_request = last_group_request
                         | (request[GROUP_SIZE*g +: GROUP_SIZE] & {GROUP_SIZE{last_group_select[g]}});
    end
  end

  assign upper_request = last_group_request & (16'hFFFF << ({1'b0, last_local} + 5'd1));
  assign upper_pick = lowest(upper_request);
  assign upper_any = |upper_request;

  // Winning group, searched from the group after the last one
  logic [15:0] later_groups;
  logic [15:0] group_order;
  logic [15:0] group_pick;
  logic [3:0]  group_index;
  logic        take_upper;

  assign later_groups = group_any & (16'hFFFF << ({1'b0, last_group} + 5'd1));
  assign group_order = (later_groups != '0) ? later_groups : group_any;
  assign take_upper = upper_any;
  assign group_pick = take_upper ? (16'd1 << last_group) : lowest(group_order);
  assign group_index = encode(group_pick);
  assign issue = credit_ok & (|group_any);

  // Winning queue
  logic [15:0] local_pick;
  logic [3:0]  local_index;

  always_comb begin
    local_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      local_pick = local_pick | (first_pick[g] & {16{group_pick[g]}});
    end
    if (take_upper) begin
      local_pick = upper_pick;
    end
  end

  assign local_index = encode(local_pick);

  for (genvar g = 0; g < GROUPS; g++) begin : g_grant
    assign grant[GROUP_SIZE*g +: GROUP_SIZE] = local_pick & {GROUP_SIZE{issue & group_pick[g]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group        <= 4'hF;
      last_group_select <= 16'h8000;
      last_local        <= 4'hF;
      rel_valid  <= 1'b0;
      rel_queue  <= '0;
    end else begin
      if (issue) begin
        last_group        <= group_index;
        last_group_select <= group_pick;
        last_local        <= local_index;
      end
      rel_valid <= issue;
      rel_queue <= {group_index, local_index};
    end
  end

  // Credits stay within the slice's buffer
  assert property (@(posedge clk) disable iff (!rst_n)
    credits + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(issue) <= CREDIT_WIDTH'(RELEASE_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n) !(issue && credits == '0));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n) issue == (|grant));

endmodule
