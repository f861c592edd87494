// Link memory of one slice
//
// A pointer's 32-bit entry is split over two groups of four two-port 128x64
// banks, four 16-bit slots to a word: bank pointer[1:0], slot pointer[3:2],
// word pointer[10:4]. The cell banks hold the cell part and take exactly one
// write per arrival, straight from the decision stage. The link banks hold the
// link part (next cell or next packet). Link writes pass a register stage and
// a 16-slot buffer, one slot per bank and cycle, merging writes to the same
// entry. The release read takes a link part still on its way from there.
module qm_link_memory
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Cell part of an arriving cell
  input  logic                     cell_write,
  input  logic [POINTER_WIDTH-1:0] cell_pointer,
  input  logic [15:0]              cell_value,

  // Link parts, at most three a cycle
  input  logic                     link_write,
  input  logic [POINTER_WIDTH-1:0] link_pointer,
  input  logic [11:0]              link_value,
  input  logic                     successor_write,
  input  logic [POINTER_WIDTH-1:0] successor_pointer,
  input  logic [11:0]              successor_value,
  input  logic                     clear_write,
  input  logic [POINTER_WIDTH-1:0] clear_pointer,

  // Release read, entry in the cycle after the address
  input  logic                     read_valid,
  input  logic [POINTER_WIDTH-1:0] read_pointer,
  output logic [15:0]              read_cell,
  output logic [11:0]              read_link,

  // Buffer filling up, the release pipeline holds back
  output logic                     busy
);

  localparam int GROUP_BANKS = 4;
  localparam int SLOTS = 16;
  localparam int BUSY_LEVEL = 6;
  localparam int WRITES = 3;

  // Most writes that can wait: the hold-back level less one, a second write
  // for each of the seven held successors, and a clear from each of the three
  // releases already past the hold-back point
  localparam int OWED_LIMIT = BUSY_LEVEL - 1 + (PORTS_PER_SLICE - 1) + 3;

  // Cell banks
  logic [GROUP_BANKS-1:0]       cell_bank_write;
  logic [GROUP_BANKS-1:0]       cell_bank_read;
  logic [GROUP_BANKS-1:0][63:0] cell_bank_data;

  for (genvar bank = 0; bank < GROUP_BANKS; bank++) begin : g_cell_bank
    assign cell_bank_write[bank] = cell_write & (cell_pointer[1:0] == 2'(bank));
    assign cell_bank_read[bank] = read_valid & (read_pointer[1:0] == 2'(bank));

    qm_rf_128x64 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (cell_bank_read[bank]),
      .read_address  (read_pointer[10:4]),
      .read_data     (cell_bank_data[bank]),
      .write_enable  (cell_bank_write[bank]),
      .write_address (cell_pointer[10:4]),
      .write_data    ({4{cell_value}}),
      .write_mask    (64'hffff << {cell_pointer[3:2], 4'd0})
    );
  end

  // Link buffer
  logic [SLOTS-1:0]                    slot_valid;
  logic [SLOTS-1:0][POINTER_WIDTH-1:0] slot_pointer;
  logic [SLOTS-1:0][11:0]              slot_value;

  logic [SLOTS-1:0] issue;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue[slot] = slot_valid[slot];
      for (int older = 0; older < slot; older++) begin
        if (slot_valid[older] & (slot_pointer[older][1:0] == slot_pointer[slot][1:0])) begin
          issue[slot] = 1'b0;
        end
      end
    end
  end

  // Clear pass after reset, one word per bank in each cycle that the bank
  // takes no buffer write. It runs well ahead of the counter that hands out
  // pointers, so a link part is always clear before its pointer is first used.
  logic [GROUP_BANKS-1:0][7:0] clear_word;

  logic [GROUP_BANKS-1:0]       link_bank_write;
  logic [GROUP_BANKS-1:0][6:0]  link_bank_address;
  logic [GROUP_BANKS-1:0][63:0] link_bank_write_data;
  logic [GROUP_BANKS-1:0][63:0] link_bank_mask;
  logic [GROUP_BANKS-1:0]       link_bank_clearing;
  logic [GROUP_BANKS-1:0]       link_bank_read;
  logic [GROUP_BANKS-1:0][63:0] link_bank_data;

  always_comb begin
    for (int bank = 0; bank < GROUP_BANKS; bank++) begin
      link_bank_write[bank] = 1'b0;
      link_bank_address[bank] = '0;
      link_bank_write_data[bank] = '0;
      link_bank_mask[bank] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (issue[slot] & (slot_pointer[slot][1:0] == 2'(bank))) begin
          link_bank_write[bank] = 1'b1;
          link_bank_address[bank] = link_bank_address[bank] | slot_pointer[slot][10:4];
          link_bank_write_data[bank] = link_bank_write_data[bank] | ({48'd0, 4'd0, slot_value[slot]} << {slot_pointer[slot][3:2], 4'd0});
          link_bank_mask[bank] = link_bank_mask[bank] | (64'hffff << {slot_pointer[slot][3:2], 4'd0});
        end
      end
      link_bank_clearing[bank] = ~link_bank_write[bank] & ~clear_word[bank][7];
      if (link_bank_clearing[bank]) begin
        link_bank_address[bank] = clear_word[bank][6:0];
        link_bank_mask[bank] = '1;
      end
      link_bank_read[bank] = read_valid & (read_pointer[1:0] == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_word <= '0;
    end else begin
      for (int bank = 0; bank < GROUP_BANKS; bank++) begin
        clear_word[bank] <= clear_word[bank] + {7'd0, link_bank_clearing[bank]};
      end
    end
  end

  // Last write of each bank
  // A read at the edge of a write to its word gets the old word, so the
  // release takes the link part from here when the write was its own entry.
  logic [GROUP_BANKS-1:0]                    written;
  logic [GROUP_BANKS-1:0][POINTER_WIDTH-1:0] written_pointer;
  logic [GROUP_BANKS-1:0][11:0]              written_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= link_bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < GROUP_BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (issue[slot] & (slot_pointer[slot][1:0] == 2'(bank))) begin
          written_pointer[bank] <= slot_pointer[slot];
          written_value[bank] <= slot_value[slot];
        end
      end
    end
  end

  for (genvar bank = 0; bank < GROUP_BANKS; bank++) begin : g_link_bank
    qm_rf_128x64 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (link_bank_read[bank]),
      .read_address  (read_pointer[10:4]),
      .read_data     (link_bank_data[bank]),
      .write_enable  (link_bank_write[bank] | link_bank_clearing[bank]),
      .write_address (link_bank_address[bank]),
      .write_data    (link_bank_write_data[bank]),
      .write_mask    (link_bank_mask[bank])
    );
  end

  // Link writes wait a cycle in registers, so the decision stage ends there
  logic [WRITES-1:0]                    request;
  logic [WRITES-1:0][POINTER_WIDTH-1:0] request_pointer;
  logic [WRITES-1:0][11:0]              request_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= {clear_write, successor_write, link_write};
    end
  end

  always_ff @(posedge clk) begin
    request_pointer <= {clear_pointer, successor_pointer, link_pointer};
    request_value <= {12'd0, successor_value, link_value};
  end

  // New link parts merge into a waiting slot of the same entry or take a free one
  // A slot that is written to its bank in the same cycle may still take a
  // merge. It then stays and writes the newer value later.
  logic [WRITES-1:0][SLOTS-1:0]         request_match;
  logic [WRITES-1:0][SLOTS-1:0]         request_slot;
  logic [WRITES-1:0]                    request_new;
  logic [WRITES-1:0][SLOTS-1:0]         free_slot;

  // The three lowest free slots, from the registers alone
  always_comb begin
    logic [SLOTS-1:0] free;
    free = ~slot_valid;
    for (int rank = 0; rank < WRITES; rank++) begin
      free_slot[rank] = free & ~(free - SLOTS'(1));
      free = free & ~free_slot[rank];
    end
  end

  always_comb begin
    for (int write = 0; write < WRITES; write++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        request_match[write][slot] = request[write] & slot_valid[slot]
                                   & (slot_pointer[slot] == request_pointer[write]);
      end
      request_new[write] = request[write] & ~(|request_match[write]);
    end
    request_slot[0] = request_new[0] ? free_slot[0] : '0;
    request_slot[1] = request_new[1] ? free_slot[{1'b0, request_new[0]}] : '0;
    case ({request_new[2], request_new[1], request_new[0]})
      3'b111:  request_slot[2] = free_slot[2];
      3'b110,
      3'b101:  request_slot[2] = free_slot[1];
      3'b100:  request_slot[2] = free_slot[0];
      default: request_slot[2] = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((|(request_match[0][slot] | request_slot[0][slot]))
            | (|(request_match[1][slot] | request_slot[1][slot]))
            | (|(request_match[2][slot] | request_slot[2][slot]))) begin
          slot_valid[slot] <= 1'b1;
        end else if (issue[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int write = 0; write < WRITES; write++) begin
        if (request_match[write][slot] | request_slot[write][slot]) begin
          slot_pointer[slot] <= request_pointer[write];
          slot_value[slot] <= request_value[write];
        end
      end
    end
  end

  logic [4:0] waiting_slots;

  always_comb begin
    waiting_slots = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      waiting_slots = waiting_slots + {4'd0, slot_valid[slot]};
    end
  end

  // Held successors are left out of the sum. Counting them stalled releases
  // for good in an incast, where each port holds the next port's packet.
  logic [5:0] owed;

  assign owed = {1'b0, waiting_slots} + {4'd0, request[0]} + {4'd0, request[1]} + {4'd0, request[2]};
  assign busy = owed >= 6'(BUSY_LEVEL);

  // Release read
  logic [POINTER_WIDTH-1:0] entry_pointer;
  logic [63:0]              cell_word;
  logic [63:0]              link_word;
  logic [SLOTS-1:0]         hit;
  logic [11:0]              hit_value;

  always_ff @(posedge clk) begin
    entry_pointer <= read_pointer;
  end

  assign cell_word = cell_bank_data[entry_pointer[1:0]];
  assign link_word = link_bank_data[entry_pointer[1:0]];

  always_comb begin
    hit_value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit[slot] = slot_valid[slot] & (slot_pointer[slot] == entry_pointer);
      hit_value = hit_value | (hit[slot] ? slot_value[slot] : 12'd0);
    end
  end

  logic [WRITES-1:0] staged_hit;
  logic [11:0]       staged_value;
  logic              written_hit;

  always_comb begin
    staged_value = '0;
    for (int write = 0; write < WRITES; write++) begin
      staged_hit[write] = request[write] & (request_pointer[write] == entry_pointer);
      staged_value = staged_value | (staged_hit[write] ? request_value[write] : 12'd0);
    end
  end

  assign written_hit = written[entry_pointer[1:0]] & (written_pointer[entry_pointer[1:0]] == entry_pointer);

  always_comb begin
    if (|staged_hit) begin
      read_link = staged_value;
    end else if (|hit) begin
      read_link = hit_value;
    end else if (written_hit) begin
      read_link = written_value[entry_pointer[1:0]];
    end else begin
      read_link = link_word[{entry_pointer[3:2], 4'd0} +: 12];
    end
  end

  assign read_cell = cell_word[{entry_pointer[3:2], 4'd0} +: 16];

  // Invariants
  logic [4:0] free_slots;
  logic [1:0] new_slots;

  assign free_slots = 5'(SLOTS) - waiting_slots;
  assign new_slots = {1'b0, request_new[0]} + {1'b0, request_new[1]} + {1'b0, request_new[2]};

  write_buffer_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    {3'd0, new_slots} <= free_slots);

  one_slot_per_entry: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(hit));

  distinct_link_writes: assert property (@(posedge clk) disable iff (!rst_n)
    !((link_write & successor_write & (link_pointer == successor_pointer))
      | (link_write & clear_write & (link_pointer == clear_pointer))
      | (successor_write & clear_write & (successor_pointer == clear_pointer))));

  owed_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    owed <= 6'(OWED_LIMIT));

  // The cell part is written well before a release can read it
  cell_written_before_read: assert property (@(posedge clk) disable iff (!rst_n)
    (cell_write & read_valid) |-> (cell_pointer != read_pointer));

  function automatic logic cleared(logic [POINTER_WIDTH-1:0] pointer);
    return clear_word[pointer[1:0]][7] | (clear_word[pointer[1:0]][6:0] > pointer[10:4]);
  endfunction

  clear_pass_ahead_of_links: assert property (@(posedge clk) disable iff (!rst_n)
    (link_write | successor_write)
      |-> ((~link_write | cleared(link_pointer)) & (~successor_write | cleared(successor_pointer))));

  clear_pass_ahead_of_reads: assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> cleared(read_pointer));

endmodule
