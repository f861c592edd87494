// Arrival side of a slice: admission, the counter loop, XOFF and XON, and the slice registers.
// A descriptor is registered at edge c+1, the admissions and releases A words of its
// port-priority are read at edge c+2, and the decision loads at edge c+3 together with the
// arrival message to the link side and the XOFF flops. The new admitted word is written at
// edge c+4, so the two cells behind a cell take its word by forwarding, and releases not yet in
// releases A are counted into the compare offsets.
module qm_slice_arrival
  import qm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       ing_valid,
  input  logic [DESC_WIDTH-1:0]      ing_desc,

  output logic [PORT_PRIORITIES-1:0] xoff,

  input  logic [POOL_WIDTH-1:0]      pool_free,
  output logic                       pool_charge,
  output logic                       pool_release,

  output logic                       arrival_valid,
  output logic                       arrival_marker,
  output logic [QUEUE_WIDTH-1:0]     arrival_queue,
  output logic [2:0]                 arrival_port,
  output logic                       arrival_first,
  output logic                       arrival_last,
  output logic [8:0]                 arrival_bytes,
  output logic [1:0]                 arrival_allowance,

  input  logic [11:0]                free_pointers,
  input  logic                       release_valid,
  input  logic [5:0]                 release_port_priority,
  input  logic [1:0]                 release_allowance,

  input  logic                       cfg_req,
  input  logic                       cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]  cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]  cfg_wdata,
  output logic                       cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0]  cfg_rdata
);

  localparam int WORD = 3 * COUNTER_WIDTH;
  localparam int G = 0;
  localparam int S = 1;
  localparam int H = 2;

  localparam logic [1:0] ALLOWANCE_NONE = 2'd0;
  localparam logic [1:0] ALLOWANCE_GUARANTEED = 2'd1;
  localparam logic [1:0] ALLOWANCE_SHARED = 2'd2;
  localparam logic [1:0] ALLOWANCE_HEADROOM = 2'd3;

  localparam logic [1:0] PACKET_IDLE = 2'd0;
  localparam logic [1:0] PACKET_OPEN = 2'd1;
  localparam logic [1:0] PACKET_DROPPING = 2'd2;

  // Edge 2 is the first edge out of reset. The clear writes word n at edge n + 2, and the
  // input flop takes its first descriptor at edge 81, which the top pins saw in cycle 80.
  localparam logic [6:0] ACCEPT_COUNT = 7'd79;

  // Registers
  logic [PRIORITIES-1:0][15:0] guaranteed;
  logic [PRIORITIES-1:0][2:0]  alpha;
  logic [PRIORITIES-1:0][15:0] xoff_threshold;
  logic [PRIORITIES-1:0][15:0] xon_threshold;
  logic [PRIORITIES-1:0][15:0] headroom;
  logic [PRIORITIES-1:0]       lossless;
  logic [11:0]                 shared_reserve;
  logic                        decision_drop;
  logic                        decision_truncate;
  logic [PORT_PRIORITIES-1:0]  headroom_occupied;

  qm_arrival_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .guaranteed        (guaranteed),
    .alpha             (alpha),
    .xoff_threshold    (xoff_threshold),
    .xon_threshold     (xon_threshold),
    .headroom          (headroom),
    .lossless          (lossless),
    .shared_reserve    (shared_reserve),
    .count_drop        (decision_drop),
    .count_truncated   (decision_truncate),
    .free_pointers     (free_pointers),
    .xoff_state        (xoff),
    .headroom_occupied (headroom_occupied)
  );

  // Limits per priority
  logic [PRIORITIES-1:0][POOL_WIDTH-1:0] shared_base;
  logic [PRIORITIES-1:0][POOL_WIDTH-1:0] xoff_level;
  logic [PRIORITIES-1:0][POOL_WIDTH-1:0] xon_level;
  logic [PRIORITIES-1:0]                 xon_open;

  qm_arrival_limits u_limits (
    .clk            (clk),
    .pool_free      (pool_free),
    .free_pointers  (free_pointers),
    .shared_reserve (shared_reserve),
    .alpha          (alpha),
    .xoff_threshold (xoff_threshold),
    .xon_threshold  (xon_threshold),
    .shared_base    (shared_base),
    .xoff_level     (xoff_level),
    .xon_level      (xon_level),
    .xon_open       (xon_open)
  );

  // Startup: counter clear, then ingress accept
  logic [6:0] startup_count;
  logic       clearing;
  logic       accepting;
  logic [5:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (startup_count != ACCEPT_COUNT) begin
      startup_count <= startup_count + 7'd1;
    end
  end

  assign clearing = ~startup_count[6];
  assign clear_address = startup_count[5:0];
  assign accepting = (startup_count == ACCEPT_COUNT);

  // Input flop
  logic                  in_valid;
  logic [DESC_WIDTH-1:0] in_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ing_valid & accepting;
    end
    in_desc <= ing_desc;
  end

  logic [2:0] in_port;
  logic       in_first;

  assign in_port = in_desc[ING_PORT_MSB:ING_PORT_LSB];
  assign in_first = in_desc[ING_FIRST];

  // Packet header per port
  // Queue and precedence come from a packet's first cell. They load as the first cell leaves
  // the input flop, so a later cell right behind it already finds them.
  logic [PORTS_PER_SLICE-1:0][QUEUE_WIDTH-1:0] header_queue;
  logic [PORTS_PER_SLICE-1:0][1:0]             header_precedence;

  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : g_header
    logic                   header_clk;
    logic [QUEUE_WIDTH-1:0] queue;
    logic [1:0]             precedence;

    qm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid & in_first & (in_port == 3'(p))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      if (!rst_n) begin
        queue <= '0;
        precedence <= '0;
      end else begin
        queue <= in_desc[ING_EGRESS_PORT_MSB:ING_PRIORITY_LSB];
        precedence <= in_desc[ING_PRECEDENCE_MSB:ING_PRECEDENCE_LSB];
      end
    end

    assign header_queue[p] = queue;
    assign header_precedence[p] = precedence;
  end

  logic [QUEUE_WIDTH-1:0] in_queue;
  logic [1:0]             in_packet_precedence;
  logic [2:0]             in_priority;
  logic [5:0]             in_port_priority;

  assign in_queue = in_first ? in_desc[ING_EGRESS_PORT_MSB:ING_PRIORITY_LSB] : header_queue[in_port];
  assign in_packet_precedence = in_first ? in_desc[ING_PRECEDENCE_MSB:ING_PRECEDENCE_LSB]
                                         : header_precedence[in_port];
  assign in_priority = in_queue[2:0];
  assign in_port_priority = {in_port, in_priority};

  // Counter memories, read at edge c+2
  logic [63:0] admitted_read;
  logic [63:0] released_read;
  logic        admitted_write_enable;
  logic [5:0]  admitted_write_address;
  logic [63:0] admitted_write_data;
  logic        released_write_enable;
  logic [5:0]  released_write_address;
  logic [63:0] released_write_data;

  qm_rf_64x64 u_admissions (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (in_valid),
    .read_address  (in_port_priority),
    .read_data     (admitted_read),
    .write_enable  (admitted_write_enable),
    .write_address (admitted_write_address),
    .write_data    (admitted_write_data),
    .write_mask    ({64{1'b1}})
  );

  qm_rf_64x64 u_releases_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (in_valid),
    .read_address  (in_port_priority),
    .read_data     (released_read),
    .write_enable  (released_write_enable),
    .write_address (released_write_address),
    .write_data    (released_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Release side
  logic [5:0]         copy_address;
  logic [15:0]        copy_shared;
  logic [15:0]        copy_headroom;
  logic               fetch_valid;
  logic [5:0]         fetch_port_priority;
  logic [1:0]         fetch_allowance;
  logic               update_valid;
  logic [5:0]         update_port_priority;
  logic [1:0]         update_allowance;
  logic               check_valid;
  logic [5:0]         check_port_priority;
  logic               check_xon;
  logic               check_headroom_empty;
  logic               decision_valid;
  logic [5:0]         decision_port_priority;
  logic [WORD-1:0]    decision_word;

  qm_arrival_counts_release u_release (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .clearing               (clearing),
    .clear_address          (clear_address),
    .release_valid          (release_valid),
    .release_port_priority  (release_port_priority),
    .release_allowance      (release_allowance),
    .decision_valid         (decision_valid),
    .decision_port_priority (decision_port_priority),
    .decision_shared        (decision_word[S*COUNTER_WIDTH +: COUNTER_WIDTH]),
    .decision_headroom      (decision_word[H*COUNTER_WIDTH +: COUNTER_WIDTH]),
    .copy_address           (copy_address),
    .copy_shared            (copy_shared),
    .copy_headroom          (copy_headroom),
    .xon_level              (xon_level),
    .xon_open               (xon_open),
    .write_enable           (released_write_enable),
    .write_address          (released_write_address),
    .write_data             (released_write_data),
    .fetch_valid            (fetch_valid),
    .fetch_port_priority    (fetch_port_priority),
    .fetch_allowance        (fetch_allowance),
    .update_valid           (update_valid),
    .update_port_priority   (update_port_priority),
    .update_allowance       (update_allowance),
    .check_valid            (check_valid),
    .check_port_priority    (check_port_priority),
    .check_xon              (check_xon),
    .check_headroom_empty   (check_headroom_empty),
    .pool_release           (pool_release)
  );

  // Limits of the cell's priority
  logic                  in_lossless;
  logic [1:0]            in_precedence;
  logic [POOL_WIDTH-1:0] in_shared_limit;
  logic [15:0]           in_guaranteed_limit;
  logic [15:0]           in_headroom_limit;
  logic [POOL_WIDTH-1:0] in_xoff_limit;

  assign in_lossless = lossless[in_priority];
  assign in_precedence = in_lossless ? 2'd0 : in_packet_precedence;
  assign in_shared_limit = (in_precedence == 2'd3) ? '0 : (shared_base[in_priority] >> in_precedence);
  assign in_xoff_limit = xoff_level[in_priority];

  // Limits above 2^15 act as 2^15, which no usage can reach, so that the compares below
  // can take the sign of a 16-bit difference.
  assign in_guaranteed_limit = guaranteed[in_priority][15] ? 16'h8000 : guaranteed[in_priority];
  assign in_headroom_limit = headroom[in_priority][15] ? 16'h8000 : headroom[in_priority];

  // Releases in flight
  // A release is in releases A from the edge after its write. The three newest releases at
  // this stage (update, fetch, and the one at the input) will be missing from the word read at
  // edge c+2, so they are counted here, per allowance, and the release at the input in the
  // decision cycle is added there.
  logic [2:0][1:0] in_pending;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic update_match;
      logic fetch_match;
      logic input_match;

      update_match = update_valid && (update_port_priority == in_port_priority)
                                  && (update_allowance == 2'(a + 1));
      fetch_match = fetch_valid && (fetch_port_priority == in_port_priority)
                                && (fetch_allowance == 2'(a + 1));
      input_match = release_valid && (release_port_priority == in_port_priority)
                                  && (release_allowance == 2'(a + 1));
      in_pending[a] = {1'b0, update_match} + {1'b0, fetch_match} + {1'b0, input_match};
    end
  end

  // Compare offsets
  // Each compare "usage below limit" becomes the sign of admitted - released + offset, with
  // offset = -(limit + pending). Usage is at most the pointer space and every limit at most
  // 2^15, so the 16-bit difference cannot wrap.
  logic [15:0] in_offset_guaranteed;
  logic [15:0] in_offset_shared;
  logic [15:0] in_offset_headroom;
  logic [15:0] in_offset_xoff;
  logic [15:0] in_offset_xoff_less_one;
  logic [15:0] in_offset_zero;

  // Long path: header mux, priority select and the offset adders.
  assign in_offset_guaranteed = -(in_guaranteed_limit + 16'(in_pending[G]));
  assign in_offset_shared = -(16'(in_shared_limit) + 16'(in_pending[S]));
  assign in_offset_headroom = -(in_headroom_limit + 16'(in_pending[H]));
  assign in_offset_xoff = -(16'(in_xoff_limit) + 16'(in_pending[S]));
  assign in_offset_xoff_less_one = in_offset_xoff + 16'd1;
  assign in_offset_zero = ~16'(in_pending[S]);

  // Lookup stage (edge c+2)
  logic                   lookup_valid;
  logic [2:0]             lookup_port;
  logic [5:0]             lookup_port_priority;
  logic                   lookup_first;
  logic                   lookup_last;
  logic [8:0]             lookup_bytes;
  logic [QUEUE_WIDTH-1:0] lookup_queue;
  logic                   lookup_lossless;
  logic                   lookup_hit_newer;
  logic                   lookup_hit_older;
  logic [15:0]            lookup_offset_guaranteed;
  logic [15:0]            lookup_offset_shared;
  logic [15:0]            lookup_offset_headroom;
  logic [15:0]            lookup_offset_xoff;
  logic [15:0]            lookup_offset_xoff_less_one;
  logic [15:0]            lookup_offset_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
    lookup_port <= in_port;
    lookup_port_priority <= in_port_priority;
    lookup_first <= in_first;
    lookup_last <= in_desc[ING_LAST];
    lookup_bytes <= in_desc[ING_BYTES_MSB:ING_BYTES_LSB];
    lookup_queue <= in_queue;
    lookup_lossless <= in_lossless;
    lookup_hit_newer <= lookup_valid & (lookup_port_priority == in_port_priority);
    lookup_hit_older <= decision_valid & (decision_port_priority == in_port_priority);
    lookup_offset_guaranteed <= in_offset_guaranteed;
    lookup_offset_shared <= in_offset_shared;
    lookup_offset_headroom <= in_offset_headroom;
    lookup_offset_xoff <= in_offset_xoff;
    lookup_offset_xoff_less_one <= in_offset_xoff_less_one;
    lookup_offset_zero <= in_offset_zero;
  end

  // Decision (edge c+3)
  // Long path: SRAM clock to output, forwarding mux, a three-input add for each compare,
  // the allowance order and the XOFF set, into the decision register and the XOFF flops.
  logic [WORD-1:0] written_word;
  logic [WORD-1:0] admitted;
  logic [WORD-1:0] released;

  always_comb begin
    if (lookup_hit_newer) begin
      admitted = decision_word;
    end else if (lookup_hit_older) begin
      admitted = written_word;
    end else begin
      admitted = admitted_read[WORD-1:0];
    end
  end

  assign released = released_read[WORD-1:0];

  // Release at the input in this cycle
  logic [2:0] same_cycle;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      same_cycle[a] = release_valid & (release_port_priority == lookup_port_priority)
                                    & (release_allowance == 2'(a + 1));
    end
  end

  function automatic logic below(input logic [15:0] admitted_count, input logic [15:0] released_count,
                                 input logic [15:0] offset, input logic released_now);
    logic [15:0] difference;
    difference = admitted_count + ~released_count + offset + {15'd0, ~released_now};
    return difference[15];
  endfunction

  logic [15:0] admitted_guaranteed;
  logic [15:0] admitted_shared;
  logic [15:0] admitted_headroom;
  logic [15:0] released_guaranteed;
  logic [15:0] released_shared;
  logic [15:0] released_headroom;

  assign admitted_guaranteed = admitted[G*COUNTER_WIDTH +: COUNTER_WIDTH];
  assign admitted_shared = admitted[S*COUNTER_WIDTH +: COUNTER_WIDTH];
  assign admitted_headroom = admitted[H*COUNTER_WIDTH +: COUNTER_WIDTH];
  assign released_guaranteed = released[G*COUNTER_WIDTH +: COUNTER_WIDTH];
  assign released_shared = released[S*COUNTER_WIDTH +: COUNTER_WIDTH];
  assign released_headroom = released[H*COUNTER_WIDTH +: COUNTER_WIDTH];

  logic guaranteed_below;
  logic shared_below;
  logic headroom_below;
  logic shared_below_xoff;
  logic shared_below_xoff_less_one;
  logic shared_zero;

  assign guaranteed_below = below(admitted_guaranteed, released_guaranteed,
                                  lookup_offset_guaranteed, same_cycle[G]);
  assign shared_below = below(admitted_shared, released_shared, lookup_offset_shared, same_cycle[S]);
  assign headroom_below = below(admitted_headroom, released_headroom,
                                lookup_offset_headroom, same_cycle[H]);
  assign shared_below_xoff = below(admitted_shared, released_shared, lookup_offset_xoff, same_cycle[S]);
  assign shared_below_xoff_less_one = below(admitted_shared, released_shared,
                                            lookup_offset_xoff_less_one, same_cycle[S]);
  assign shared_zero = below(admitted_shared, released_shared, lookup_offset_zero, same_cycle[S]);

  // Packet state of the port
  logic [PORTS_PER_SLICE-1:0][1:0] packet_state;
  logic [1:0]                      state;
  logic                            checked;
  logic                            dropped_unchecked;

  assign state = packet_state[lookup_port];
  assign checked = lookup_valid & (lookup_first | (state == PACKET_OPEN));
  assign dropped_unchecked = lookup_valid & ~lookup_first & (state != PACKET_OPEN);

  // Pointers, less the arrival that the link side takes at the next edge
  logic [11:0] pointers_available;
  logic        pointers_ok;
  logic        reserve_ok;

  assign pointers_available = free_pointers - {11'd0, arrival_valid};
  assign pointers_ok = (pointers_available > 12'd8);
  assign reserve_ok = (pointers_available > shared_reserve);

  // Allowance in order
  logic take_guaranteed;
  logic take_shared;
  logic take_headroom;
  logic admit;
  logic fail;
  logic truncate;
  logic drop;

  assign take_guaranteed = checked & pointers_ok & guaranteed_below;
  assign take_shared = checked & pointers_ok & ~guaranteed_below & shared_below & reserve_ok;
  assign take_headroom = checked & pointers_ok & ~guaranteed_below & ~(shared_below & reserve_ok)
                       & lookup_lossless & headroom_below;
  assign admit = take_guaranteed | take_shared | take_headroom;
  assign fail = checked & ~admit;
  assign truncate = fail & ~lookup_first;
  assign drop = dropped_unchecked | (fail & lookup_first);

  // XOFF set, on shared usage after the charge
  logic shared_at_level;
  logic shared_positive;
  logic xoff_set;

  assign shared_at_level = take_shared ? ~shared_below_xoff_less_one : ~shared_below_xoff;
  assign shared_positive = take_shared | ~shared_zero;
  assign xoff_set = checked & lookup_lossless & (take_headroom | (shared_at_level & shared_positive));

  // New admitted word
  logic [WORD-1:0] next_word;

  // A truncated cell is charged to G past its limit, so that ending cells left in the queues
  // hold allowance and cannot eat into the pointers kept for other port-priorities.
  assign next_word[G*COUNTER_WIDTH +: COUNTER_WIDTH] = admitted_guaranteed + 16'(take_guaranteed | truncate);
  assign next_word[S*COUNTER_WIDTH +: COUNTER_WIDTH] = admitted_shared + 16'(take_shared);
  assign next_word[H*COUNTER_WIDTH +: COUNTER_WIDTH] = admitted_headroom + 16'(take_headroom);

  // Packet state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_state <= '0;
    end else if (lookup_valid) begin
      if (lookup_last) begin
        packet_state[lookup_port] <= PACKET_IDLE;
      end else if (checked) begin
        packet_state[lookup_port] <= admit ? PACKET_OPEN : PACKET_DROPPING;
      end
    end
  end

  // Decision register, also the arrival message
  logic decision_charged;
  logic decision_copy_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_charged <= 1'b0;
      decision_copy_write <= 1'b0;
      decision_drop <= 1'b0;
      decision_truncate <= 1'b0;
      arrival_valid <= 1'b0;
      pool_charge <= 1'b0;
    end else begin
      decision_valid <= lookup_valid;
      decision_charged <= admit | truncate;
      decision_copy_write <= take_shared | take_headroom;
      decision_drop <= drop;
      decision_truncate <= truncate;
      arrival_valid <= admit | truncate;
      pool_charge <= take_shared;
    end
    decision_port_priority <= lookup_port_priority;
    decision_word <= next_word;
    arrival_marker <= truncate;
    arrival_queue <= lookup_queue;
    arrival_port <= lookup_port;
    arrival_first <= lookup_first;
    arrival_last <= lookup_last | truncate;
    arrival_bytes <= truncate ? 9'd0 : lookup_bytes;
    if (take_guaranteed || truncate) begin
      arrival_allowance <= ALLOWANCE_GUARANTEED;
    end else if (take_shared) begin
      arrival_allowance <= ALLOWANCE_SHARED;
    end else if (take_headroom) begin
      arrival_allowance <= ALLOWANCE_HEADROOM;
    end else begin
      arrival_allowance <= ALLOWANCE_NONE;
    end
  end

  // Admissions write (edge c+4), or the clear after reset
  always_comb begin
    if (clearing) begin
      admitted_write_enable = 1'b1;
      admitted_write_address = clear_address;
      admitted_write_data = '0;
    end else begin
      admitted_write_enable = decision_charged;
      admitted_write_address = decision_port_priority;
      admitted_write_data = {{(64 - WORD){1'b0}}, decision_word};
    end
  end

  qm_arrival_copies u_copies (
    .clk            (clk),
    .write_enable   (clearing | decision_copy_write),
    .write_address  (admitted_write_address),
    .write_shared   (admitted_write_data[S*COUNTER_WIDTH +: COUNTER_WIDTH]),
    .write_headroom (admitted_write_data[H*COUNTER_WIDTH +: COUNTER_WIDTH]),
    .read_address   (copy_address),
    .read_shared    (copy_shared),
    .read_headroom  (copy_headroom)
  );

  // Written stage, the word that the read at the last edge missed
  logic       written_valid;
  logic [5:0] written_port_priority;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= decision_valid;
    end
    written_port_priority <= decision_port_priority;
    written_word <= decision_word;
  end

  // XOFF and headroom-occupied flags
  // An arrival's set wins over a release's clear in the same cycle. Bits of lossy priorities
  // are held low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xoff <= '0;
      headroom_occupied <= '0;
    end else begin
      for (int i = 0; i < PORT_PRIORITIES; i++) begin
        xoff[i] <= lossless[i % PRIORITIES]
                 & ((xoff_set & (lookup_port_priority == 6'(i)))
                    | (xoff[i] & ~(check_valid & check_xon & (check_port_priority == 6'(i)))));
        headroom_occupied[i] <= (take_headroom & (lookup_port_priority == 6'(i)))
                              | (headroom_occupied[i]
                                 & ~(check_valid & check_headroom_empty & (check_port_priority == 6'(i))));
      end
    end
  end

  // Invariants
  logic [15:0] shared_usage;

  assign shared_usage = admitted_shared - released_shared - 16'(same_cycle[S]) + lookup_offset_zero + 16'd1;

  assert property (@(posedge clk) disable iff (!rst_n)
    lookup_valid |-> shared_usage <= 16'(POINTER_SPACE));

  assert property (@(posedge clk) disable iff (!rst_n)
    lookup_valid && lookup_hit_newer |-> decision_valid && (decision_port_priority == lookup_port_priority));

  assert property (@(posedge clk) disable iff (!rst_n)
    lookup_valid && lookup_hit_older |-> written_valid && (written_port_priority == lookup_port_priority));

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({take_guaranteed, take_shared, take_headroom}) && !(admit && drop) && !(truncate && drop));

  assert property (@(posedge clk) disable iff (!rst_n)
    truncate |-> pointers_available != '0);

  assert property (@(posedge clk) disable iff (!rst_n)
    clearing |-> !in_valid && !lookup_valid && !decision_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    arrival_valid |-> free_pointers != '0);

endmodule
