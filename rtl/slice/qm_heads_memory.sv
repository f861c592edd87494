// Sub-queue heads of one slice and the arrival head write buffer
//
// The heads memory holds four 16-bit head pointers to a word and has one write
// port. The release pipeline writes the next head directly. A head written by
// an arrival goes to memory in the same cycle when the port is free, and
// otherwise waits in an eight-entry buffer that drains in cycles without a
// release write. The release head read searches the buffer and retires the
// entry it finds, and the release pipeline stalls while six or more entries
// wait.
module qm_heads_memory
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Release read, head pointer in the cycle after the address
  input  logic                     read_valid,
  input  logic [QUEUE_WIDTH-1:0]   read_queue,
  output logic [POINTER_WIDTH-1:0] head_pointer,

  // Release write of the next head
  input  logic                     write_valid,
  input  logic [QUEUE_WIDTH-1:0]   write_queue,
  input  logic [POINTER_WIDTH-1:0] write_pointer,

  // Arrival head write
  input  logic                     push_valid,
  input  logic [QUEUE_WIDTH-1:0]   push_queue,
  input  logic [POINTER_WIDTH-1:0] push_pointer,

  output logic                     stall
);

  // The stall takes effect two cycles later, when the stalled release would
  // have written, so the buffer holds two entries beyond the stall level.
  // The entry count must be a power of two.
  localparam int ENTRIES = 8;
  localparam int STALL_LEVEL = 6;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  logic [ENTRIES-1:0][QUEUE_WIDTH-1:0]   entry_queue;
  logic [ENTRIES-1:0][POINTER_WIDTH-1:0] entry_pointer;
  logic [ENTRIES-1:0]                    entry_live;
  logic [INDEX_WIDTH-1:0]                buffer_head;
  logic [INDEX_WIDTH:0]                  buffer_count;
  logic                                  head_live;
  logic                                  drain;
  logic                                  leave;
  logic [INDEX_WIDTH-1:0]                push_index;
  logic [ENTRIES-1:0]                    retire;

  // A retired entry leaves without a memory write
  logic direct;
  logic enter;

  assign head_live = entry_live[buffer_head];
  assign drain = (buffer_count != '0) & head_live & ~write_valid;
  assign leave = drain | ((buffer_count != '0) & ~head_live);
  assign direct = push_valid & ~write_valid & ~drain;
  assign enter = push_valid & ~direct;
  assign push_index = buffer_head + buffer_count[INDEX_WIDTH-1:0];
  assign stall = buffer_count >= (INDEX_WIDTH+1)'(STALL_LEVEL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head <= buffer_head + INDEX_WIDTH'(leave);
      buffer_count <= buffer_count + (INDEX_WIDTH+1)'(enter) - (INDEX_WIDTH+1)'(leave);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_live <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (enter & (push_index == INDEX_WIDTH'(index))) begin
          entry_live[index] <= 1'b1;
        end else if (retire[index] | (leave & (buffer_head == INDEX_WIDTH'(index)))) begin
          entry_live[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      entry_queue[push_index] <= push_queue;
      entry_pointer[push_index] <= push_pointer;
    end
  end

  // Memory write: release, then buffer, then a new arrival head
  logic [QUEUE_WIDTH-1:0]   memory_queue;
  logic [POINTER_WIDTH-1:0] memory_pointer;
  logic [63:0]              memory_data;
  logic [63:0]              memory_mask;

  always_comb begin
    if (write_valid) begin
      memory_queue = write_queue;
      memory_pointer = write_pointer;
    end else if (drain) begin
      memory_queue = entry_queue[buffer_head];
      memory_pointer = entry_pointer[buffer_head];
    end else begin
      memory_queue = push_queue;
      memory_pointer = push_pointer;
    end
  end
  assign memory_data = {4{5'd0, memory_pointer}};
  assign memory_mask = 64'hffff << {memory_queue[1:0], 4'd0};

  // Buffer search
  // The release that finds its head here writes the next head itself, so the
  // entry is retired. Left in place it would later overwrite that newer head.
  logic                     search_hit;
  logic [POINTER_WIDTH-1:0] search_pointer;

  always_comb begin
    search_hit = 1'b0;
    search_pointer = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      retire[index] = read_valid & entry_live[index] & (entry_queue[index] == read_queue);
      if (retire[index]) begin
        search_hit = 1'b1;
        search_pointer = entry_pointer[index];
      end
    end
  end

  logic                     found;
  logic [POINTER_WIDTH-1:0] found_pointer;
  logic [1:0]               read_slot;
  logic [63:0]              read_data;

  always_ff @(posedge clk) begin
    found <= search_hit;
    found_pointer <= search_pointer;
    read_slot <= read_queue[1:0];
  end

  qm_rf_64x64 u_heads (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid),
    .read_address  (read_queue[7:2]),
    .read_data     (read_data),
    .write_enable  (write_valid | drain | direct),
    .write_address (memory_queue[7:2]),
    .write_data    (memory_data),
    .write_mask    (memory_mask)
  );

  assign head_pointer = found ? found_pointer : read_data[{read_slot, 4'd0} +: POINTER_WIDTH];

  // Invariants
  logic duplicate_push;

  always_comb begin
    duplicate_push = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_live[index] & (entry_queue[index] == push_queue)) begin
        duplicate_push = 1'b1;
      end
    end
  end

  one_entry_per_queue: assert property (@(posedge clk) disable iff (!rst_n)
    push_valid |-> !duplicate_push);

  one_hit_per_search: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(retire));

  // A live entry leaves the buffer only by a memory write of its own
  one_heads_write: assert property (@(posedge clk) disable iff (!rst_n)
    (write_valid & head_live & (buffer_count != '0)) |=> (buffer_head == $past(buffer_head)));

  buffer_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    (buffer_count + (INDEX_WIDTH+1)'(enter) - (INDEX_WIDTH+1)'(leave)) <= (INDEX_WIDTH+1)'(ENTRIES));

  no_head_race: assert property (@(posedge clk) disable iff (!rst_n)
    (write_valid & push_valid) |-> (write_queue != push_queue));

endmodule
