// Release side of the counter loop: releases B read-modify-write, both copies written, XON check.
// A released cell reads its port-priority's word of releases B, adds one to the count of the
// allowance it was charged to, and writes the new word to releases A and B two edges later.
// Two releases ahead of it are still unwritten at its read, so their words are forwarded.
// The XON check then compares the admitted counts of the flop copies with the new released counts.
module qm_arrival_counts_release
  import qm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Counter clear after reset
  input  logic                                  clearing,
  input  logic [5:0]                            clear_address,

  // Released cells from the link side
  input  logic                                  release_valid,
  input  logic [5:0]                            release_port_priority,
  input  logic [1:0]                            release_allowance,

  // Decision register of the counter loop, newer than the flop copies
  input  logic                                  decision_valid,
  input  logic [5:0]                            decision_port_priority,
  input  logic [COUNTER_WIDTH-1:0]              decision_shared,
  input  logic [COUNTER_WIDTH-1:0]              decision_headroom,

  // Flop copies of the admitted counts
  output logic [5:0]                            copy_address,
  input  logic [COUNTER_WIDTH-1:0]              copy_shared,
  input  logic [COUNTER_WIDTH-1:0]              copy_headroom,

  input  logic [PRIORITIES-1:0][POOL_WIDTH-1:0] xon_level,
  input  logic [PRIORITIES-1:0]                 xon_open,

  // Releases A write port
  output logic                                  write_enable,
  output logic [5:0]                            write_address,
  output logic [63:0]                           write_data,

  // Releases not yet in releases A, for the counter loop
  output logic                                  fetch_valid,
  output logic [5:0]                            fetch_port_priority,
  output logic [1:0]                            fetch_allowance,
  output logic                                  update_valid,
  output logic [5:0]                            update_port_priority,
  output logic [1:0]                            update_allowance,

  // XON check, one per release
  output logic                                  check_valid,
  output logic [5:0]                            check_port_priority,
  output logic                                  check_xon,
  output logic                                  check_headroom_empty,

  output logic                                  pool_release
);

  localparam int WORD = 3 * COUNTER_WIDTH;

  // Fetch stage: releases B samples the address
  logic            fetch_hit_newer;
  logic            fetch_hit_older;
  logic [63:0]     released_read;

  // Update stage: new released word
  logic [WORD-1:0]          update_word;
  logic [COUNTER_WIDTH-1:0] update_shared_admitted;
  logic [COUNTER_WIDTH-1:0] update_headroom_admitted;

  // Written stage: word written at the last edge
  logic            written_valid;
  logic [5:0]      written_port_priority;
  logic [WORD-1:0] written_word;

  qm_rf_64x64 u_releases_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (release_valid),
    .read_address  (release_port_priority),
    .read_data     (released_read),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      pool_release <= 1'b0;
    end else begin
      fetch_valid <= release_valid;
      pool_release <= release_valid & (release_allowance == 2'd2);
    end
    fetch_port_priority <= release_port_priority;
    fetch_allowance <= release_allowance;
    fetch_hit_newer <= fetch_valid & (fetch_port_priority == release_port_priority);
    fetch_hit_older <= update_valid & (update_port_priority == release_port_priority);
  end

  // Forward and count
  // Long path: releases B read data through the forwarding mux and a 16-bit increment.
  logic [WORD-1:0] released_base;
  logic [WORD-1:0] released_next;

  always_comb begin
    if (fetch_hit_newer) begin
      released_base = update_word;
    end else if (fetch_hit_older) begin
      released_base = written_word;
    end else begin
      released_base = released_read[WORD-1:0];
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_allowance
    logic [COUNTER_WIDTH-1:0] field;

    assign field = released_base[a*COUNTER_WIDTH +: COUNTER_WIDTH];
    assign released_next[a*COUNTER_WIDTH +: COUNTER_WIDTH] =
      field + COUNTER_WIDTH'(fetch_allowance == 2'(a + 1));
  end

  // Admitted counts for the check, from the copies or the decision register
  logic fetch_decision_hit;

  assign copy_address = fetch_port_priority;
  assign fetch_decision_hit = decision_valid & (decision_port_priority == fetch_port_priority);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= fetch_valid;
    end
    update_port_priority <= fetch_port_priority;
    update_allowance <= fetch_allowance;
    update_word <= released_next;
    update_shared_admitted <= fetch_decision_hit ? decision_shared : copy_shared;
    update_headroom_admitted <= fetch_decision_hit ? decision_headroom : copy_headroom;
  end

  // Both copies written, or cleared after reset
  always_comb begin
    if (clearing) begin
      write_enable = 1'b1;
      write_address = clear_address;
      write_data = '0;
    end else begin
      write_enable = update_valid & (update_allowance != 2'd0);
      write_address = update_port_priority;
      write_data = {{(64 - WORD){1'b0}}, update_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= update_valid;
    end
    written_port_priority <= update_port_priority;
    written_word <= update_word;
  end

  // XON check
  // The decision register holds the one admission that the update stage has not seen.
  // The headroom-empty term is what the later revision adds to the XON condition, so this
  // path starts from flops and keeps its slack.
  logic                     update_decision_hit;
  logic [COUNTER_WIDTH-1:0] shared_admitted;
  logic [COUNTER_WIDTH-1:0] headroom_admitted;
  logic [COUNTER_WIDTH-1:0] shared_usage;
  logic [COUNTER_WIDTH-1:0] headroom_usage;
  logic [POOL_WIDTH-1:0]    level;

  assign update_decision_hit = decision_valid & (decision_port_priority == update_port_priority);
  assign shared_admitted = update_decision_hit ? decision_shared : update_shared_admitted;
  assign headroom_admitted = update_decision_hit ? decision_headroom : update_headroom_admitted;
  assign shared_usage = shared_admitted - update_word[COUNTER_WIDTH +: COUNTER_WIDTH];
  assign headroom_usage = headroom_admitted - update_word[2*COUNTER_WIDTH +: COUNTER_WIDTH];
  assign level = xon_level[update_port_priority[2:0]];

  assign check_valid = update_valid;
  assign check_port_priority = update_port_priority;
  // With no shared or headroom cell left, nothing would come to repeat the compare, so XOFF
  // clears whatever the level.
  assign check_xon = (xon_open[update_port_priority[2:0]] & (shared_usage < {2'b00, level}))
                   | ((shared_usage == '0) & (headroom_usage == '0));
  assign check_headroom_empty = (headroom_usage == '0);

  // Invariants
  // Usage never exceeds the pointer space, so a wrapped (negative) usage is an underflow.
  assert property (@(posedge clk) disable iff (!rst_n)
    update_valid |-> (shared_usage <= COUNTER_WIDTH'(POINTER_SPACE)) && (headroom_usage <= COUNTER_WIDTH'(POINTER_SPACE)));

  assert property (@(posedge clk) disable iff (!rst_n)
    fetch_valid && fetch_hit_newer |-> update_valid && (update_port_priority == fetch_port_priority));

  assert property (@(posedge clk) disable iff (!rst_n)
    fetch_valid && fetch_hit_older |-> written_valid && (written_port_priority == fetch_port_priority));

  assert property (@(posedge clk) disable iff (!rst_n)
    clearing |-> !release_valid);

endmodule
