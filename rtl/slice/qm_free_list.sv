// Free pointer list of one slice
//
// Freed pointers are kept four to a 64-bit word in two single-port 256x64
// memories, consecutive words in alternate memories. A gather register packs
// returned pointers into words and an eight-slot pop ring holds up to two words
// read ahead, so one pointer can be taken and one returned in every cycle.
// After reset the pointers 0 to 2047 come from a counter, so the memories need
// no initialization pass.
module qm_free_list
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     pop,
  output logic [POINTER_WIDTH-1:0] pop_pointer,
  input  logic                     push,
  input  logic [POINTER_WIDTH-1:0] push_pointer,
  output logic [11:0]              free_pointers
);

  localparam int WORD_SLOTS = 4;
  localparam int RING_SLOTS = 8;

  // Pointers not handed out since reset
  logic [POINTER_WIDTH:0]   fresh_pointer;
  logic                     fresh;

  // Pop ring
  logic [POINTER_WIDTH-1:0] ring_slot [RING_SLOTS];
  logic [2:0]               ring_head;
  logic [3:0]               ring_count;

  // Gather register, the fourth pointer completes a word
  logic [POINTER_WIDTH-1:0] gather_slot [WORD_SLOTS-1];
  logic [1:0]               gather_count;

  // Stored words
  logic [8:0]               read_word;
  logic [8:0]               write_word;
  logic [9:0]               stored_words;
  logic                     read_pending;
  logic                     read_pending_macro;

  logic [11:0]              free_count;

  // Pop source
  logic                     take_ring;
  logic                     take_gather;

  assign fresh = ~fresh_pointer[POINTER_WIDTH];
  assign take_ring = pop & ~fresh & (ring_count != 4'd0);
  assign take_gather = pop & ~fresh & (ring_count == 4'd0);

  always_comb begin
    if (fresh) begin
      pop_pointer = fresh_pointer[POINTER_WIDTH-1:0];
    end else if (ring_count != 4'd0) begin
      pop_pointer = ring_slot[ring_head];
    end else begin
      case (gather_count)
        2'd3:    pop_pointer = gather_slot[2];
        2'd2:    pop_pointer = gather_slot[1];
        default: pop_pointer = gather_slot[0];
      endcase
    end
  end

  // Word completion
  logic                             complete;
  logic                             bypass;
  logic                             store;
  logic [WORD_SLOTS*POINTER_WIDTH-1:0] gather_word;

  assign complete = push & ~take_gather & (gather_count == 2'd3);
  assign gather_word = {push_pointer, gather_slot[2], gather_slot[1], gather_slot[0]};

  // A completed word goes straight to the ring when nothing is stored ahead of it
  assign bypass = complete & (stored_words == 10'd0) & ~read_pending & (ring_count <= 4'd4);
  assign store = complete & ~bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_count <= 2'd0;
    end else if (push & take_gather) begin
      gather_count <= gather_count;
    end else if (complete) begin
      gather_count <= 2'd0;
    end else if (push) begin
      gather_count <= gather_count + 2'd1;
    end else if (take_gather) begin
      gather_count <= gather_count - 2'd1;
    end
  end

  // The pushed pointer replaces a popped one in its slot
  always_ff @(posedge clk) begin
    if (push & take_gather) begin
      gather_slot[gather_count - 2'd1] <= push_pointer;
    end else if (push & ~complete) begin
      gather_slot[gather_count] <= push_pointer;
    end
  end

  // Memory access, a write wins over a read of the same macro
  logic       read_request;
  logic       read_go;
  logic [1:0] macro_enable;
  logic [1:0] macro_write;
  logic [7:0] macro_address [2];
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data [2];

  assign read_request = (stored_words != 10'd0) & ~read_pending & (ring_count <= 4'd4);
  assign read_go = read_request & ~(store & (write_word[0] == read_word[0]));

  always_comb begin
    for (int slot = 0; slot < WORD_SLOTS; slot++) begin
      macro_write_data[slot*16 +: 16] = {5'd0, gather_word[slot*POINTER_WIDTH +: POINTER_WIDTH]};
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    assign macro_write[macro] = store & (write_word[0] == macro[0]);
    assign macro_enable[macro] = macro_write[macro] | (read_go & (read_word[0] == macro[0]));
    assign macro_address[macro] = macro_write[macro] ? write_word[8:1] : read_word[8:1];

    qm_ram_256x64 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (macro_enable[macro]),
      .write_enable (macro_write[macro]),
      .address      (macro_address[macro]),
      .write_data   (macro_write_data),
      .read_data    (macro_read_data[macro])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 9'd0;
      write_word <= 9'd0;
      stored_words <= 10'd0;
      read_pending <= 1'b0;
      read_pending_macro <= 1'b0;
    end else begin
      read_word <= read_word + {8'd0, read_go};
      write_word <= write_word + {8'd0, store};
      stored_words <= stored_words + {9'd0, store} - {9'd0, read_go};
      read_pending <= read_go;
      read_pending_macro <= read_word[0];
    end
  end

  // Ring load, from memory or from the gather register
  logic                             load;
  logic [WORD_SLOTS*POINTER_WIDTH-1:0] load_word;
  logic [63:0]                      read_data;

  assign read_data = macro_read_data[read_pending_macro];
  assign load = read_pending | bypass;

  always_comb begin
    if (read_pending) begin
      for (int slot = 0; slot < WORD_SLOTS; slot++) begin
        load_word[slot*POINTER_WIDTH +: POINTER_WIDTH] = read_data[slot*16 +: POINTER_WIDTH];
      end
    end else begin
      load_word = gather_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head <= 3'd0;
      ring_count <= 4'd0;
    end else begin
      ring_head <= ring_head + {2'd0, take_ring};
      ring_count <= ring_count - {3'd0, take_ring} + (load ? 4'd4 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int slot = 0; slot < WORD_SLOTS; slot++) begin
        ring_slot[3'(ring_head + ring_count[2:0] + 3'(slot))] <= load_word[slot*POINTER_WIDTH +: POINTER_WIDTH];
      end
    end
  end

  // Counter phase and free count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_pointer <= '0;
      free_count <= 12'd2048;
    end else begin
      fresh_pointer <= fresh_pointer + {{POINTER_WIDTH{1'b0}}, pop & fresh};
      free_count <= free_count - {11'd0, pop} + {11'd0, push};
    end
  end

  assign free_pointers = free_count;

  // Invariants
  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> (free_count != 12'd0));

  pop_has_source: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> (fresh | (ring_count != 4'd0) | (gather_count != 2'd0)));

  ring_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    load |-> (ring_count <= 4'd4));

  store_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    store |-> (stored_words < 10'd512));

  free_count_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    free_count <= 12'd2048);

endmodule
