// Link and release unit of one slice
//
// An arriving cell takes a pointer from the free list, drives the packet-buffer
// write and is linked into its sub-queue. A released cell is read through the
// heads and link memories, answered, and its pointer returned. Both pipelines
// meet in one decision stage. The release in that stage is ordered first, so
// when it finds no successor to the cell that the arrival would link to, the
// arrival becomes the sub-queue's head instead of writing the link.
module qm_slice_link
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               slice_id,

  // From the arrival unit
  input  logic                     arrival_valid,
  input  logic                     arrival_marker,
  input  logic [QUEUE_WIDTH-1:0]   arrival_queue,
  input  logic [2:0]               arrival_port,
  input  logic                     arrival_first,
  input  logic                     arrival_last,
  input  logic [8:0]               arrival_bytes,
  input  logic [1:0]               arrival_allowance,

  // To the arrival unit
  output logic [11:0]              free_pointers,
  output logic                     release_valid,
  output logic [5:0]               release_port_priority,
  output logic [1:0]               release_allowance,

  // Packet buffer
  output logic                     buf_wr_valid,
  output logic [ADDR_WIDTH-1:0]    buf_wr_addr,
  output logic                     buf_rd_valid,
  output logic [ADDR_WIDTH-1:0]    buf_rd_addr,

  // To the egress engine
  output logic                     enq_valid,
  output logic [QUEUE_WIDTH-1:0]   enq_queue,
  output logic                     avail_valid,
  output logic [QUEUE_WIDTH-1:0]   avail_queue,
  output logic                     rsp_valid,
  output logic [DESC_WIDTH-1:0]    rsp_desc,
  output logic                     rsp_head_present,
  output logic                     rel_credit,

  // From the egress engine
  input  logic                     rel_valid,
  input  logic [QUEUE_WIDTH-1:0]   rel_queue
);

  // Pointer allocation
  logic [POINTER_WIDTH-1:0] allocated_pointer;
  logic                     free_push;
  logic [POINTER_WIDTH-1:0] free_push_pointer;

  qm_free_list u_free_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pop           (arrival_valid),
    .pop_pointer   (allocated_pointer),
    .push          (free_push),
    .push_pointer  (free_push_pointer),
    .free_pointers (free_pointers)
  );

  // Arrival stage
  logic                     cell_valid;
  logic                     cell_first;
  logic                     cell_last;
  logic [QUEUE_WIDTH-1:0]   cell_queue;
  logic [2:0]               cell_port;
  logic [8:0]               cell_bytes;
  logic [1:0]               cell_allowance;
  logic [POINTER_WIDTH-1:0] cell_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      buf_wr_valid <= 1'b0;
    end else begin
      cell_valid <= arrival_valid;
      buf_wr_valid <= arrival_valid & ~arrival_marker;
    end
  end

  always_ff @(posedge clk) begin
    cell_first <= arrival_first;
    cell_last <= arrival_last;
    cell_queue <= arrival_queue;
    cell_port <= arrival_port;
    cell_bytes <= arrival_bytes;
    cell_allowance <= arrival_allowance;
    cell_pointer <= allocated_pointer;
    buf_wr_addr <= {slice_id, allocated_pointer};
  end

  // Tail of the arriving cell's sub-queue
  logic [11:0]              tail;
  logic                     tail_closed;
  logic [POINTER_WIDTH-1:0] tail_pointer;
  logic [2:0]               tail_port;
  logic                     tail_write;
  logic [11:0]              tail_value;

  qm_tails_memory u_tails (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (arrival_valid & arrival_first),
    .read_queue  (arrival_queue),
    .tail        (tail),
    .write_valid (tail_write),
    .write_queue (cell_queue),
    .write_value (tail_value)
  );

  assign tail_closed = tail[11];
  assign tail_pointer = tail[POINTER_WIDTH-1:0];
  assign tail_port = tail[2:0];

  // Release command buffer and head read
  logic                   command_valid;
  logic [QUEUE_WIDTH-1:0] command_queue;
  logic                   heads_stall;
  logic                   link_busy;
  logic                   issue;

  qm_release_buffer u_release_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rel_valid),
    .in_queue  (rel_queue),
    .out_valid (command_valid),
    .out_queue (command_queue),
    .take      (issue)
  );

  assign issue = command_valid & ~heads_stall & ~link_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_credit <= 1'b0;
    end else begin
      rel_credit <= issue;
    end
  end

  logic                     head_stage_valid;
  logic [QUEUE_WIDTH-1:0]   head_stage_queue;
  logic [POINTER_WIDTH-1:0] head_pointer;
  logic                     head_write;
  logic [POINTER_WIDTH-1:0] head_write_pointer;
  logic                     becomes_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stage_valid <= 1'b0;
    end else begin
      head_stage_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    head_stage_queue <= command_queue;
  end

  // Link read of the head cell
  logic                     link_stage_valid;
  logic [QUEUE_WIDTH-1:0]   link_stage_queue;
  logic [POINTER_WIDTH-1:0] link_stage_pointer;
  logic [15:0]              entry_cell;
  logic [11:0]              entry_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_stage_valid <= 1'b0;
    end else begin
      link_stage_valid <= head_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_stage_queue <= head_stage_queue;
    link_stage_pointer <= head_pointer;
  end

  // Entry fields
  logic [8:0]               entry_bytes;
  logic                     entry_first;
  logic                     entry_last;
  logic [1:0]               entry_allowance;
  logic [2:0]               entry_port;
  logic [POINTER_WIDTH-1:0] entry_next;
  logic                     entry_next_present;

  assign entry_bytes = entry_cell[8:0];
  assign entry_first = entry_cell[9];
  assign entry_last = entry_cell[10];
  assign entry_allowance = entry_cell[12:11];
  assign entry_port = entry_cell[15:13];
  assign entry_next = entry_link[POINTER_WIDTH-1:0];

  // A later cell is its port's previous cell until the next one is decided, so
  // the port state tells whether it has a next cell. A last cell keeps a valid
  // bit with its next-packet link.
  logic [PORTS_PER_SLICE-1:0] previous_match;

  assign entry_next_present = entry_last ? entry_link[11] : ~previous_match[entry_port];

  // Per-port link state
  logic [PORTS_PER_SLICE-1:0][POINTER_WIDTH-1:0] port_previous;
  logic [PORTS_PER_SLICE-1:0]                    port_waiting;
  logic [PORTS_PER_SLICE-1:0]                    port_successor_valid;
  logic [PORTS_PER_SLICE-1:0][POINTER_WIDTH-1:0] port_successor;
  logic [PORTS_PER_SLICE-1:0]                    port_open;

  logic [QUEUES-1:0]        queue_empty;

  always_comb begin
    for (int port = 0; port < PORTS_PER_SLICE; port++) begin
      previous_match[port] = port_previous[port] == link_stage_pointer;
    end
  end

  // Decision stage, release first
  logic                     release_open;
  logic                     release_empties;
  logic                     release_waits;
  logic [POINTER_WIDTH-1:0] previous;
  logic                     waiting;
  logic                     successor_valid;
  logic [POINTER_WIDTH-1:0] successor;
  logic                     same_queue;
  logic                     same_previous;
  logic                     link_write;
  logic [POINTER_WIDTH-1:0] link_target;
  logic                     hold_successor;

  assign release_open = link_stage_valid & ~entry_next_present;
  assign release_empties = release_open & entry_last;
  assign release_waits = release_open & ~entry_last;

  assign previous = port_previous[cell_port];
  assign waiting = port_waiting[cell_port];
  assign successor_valid = port_successor_valid[cell_port];
  assign successor = port_successor[cell_port];
  assign same_queue = link_stage_queue == cell_queue;
  assign same_previous = link_stage_pointer == previous;

  // Empty flag of the arriving cell's sub-queue, looked up a cycle ahead with
  // the two updates that the decision stage can make at the same edge
  logic cell_queue_empty;

  always_ff @(posedge clk) begin
    if (cell_valid & cell_first & (cell_queue == arrival_queue)) begin
      cell_queue_empty <= 1'b0;
    end else if (release_empties & (link_stage_queue == arrival_queue)) begin
      cell_queue_empty <= 1'b1;
    end else begin
      cell_queue_empty <= queue_empty[arrival_queue];
    end
  end

  always_comb begin
    if (cell_first) begin
      becomes_head = cell_valid & (cell_queue_empty | (release_empties & same_queue));
    end else begin
      becomes_head = cell_valid & (waiting | (release_waits & same_previous));
    end
  end

  assign link_write = cell_valid & ~becomes_head & (~cell_first | tail_closed);
  assign link_target = cell_first ? tail_pointer : previous;
  assign hold_successor = cell_valid & cell_first & ~becomes_head & ~tail_closed;

  // A last cell is the tail unless a later packet already waits on its port
  assign tail_write = cell_valid & (cell_first | (cell_last & ~successor_valid));
  assign tail_value = cell_last ? {1'b1, cell_pointer} : {1'b0, 8'd0, cell_port};

  // Link memory
  // Only a next-packet link carries the valid bit. The release of a last cell
  // clears it, so the pointer's next life starts without a link.
  logic successor_write;
  logic clear_write;

  assign successor_write = cell_valid & cell_last & successor_valid;
  assign clear_write = link_stage_valid & entry_last & entry_link[11];

  qm_link_memory u_link_memory (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cell_write        (cell_valid),
    .cell_pointer      (cell_pointer),
    .cell_value        ({cell_port, cell_allowance, cell_last, cell_first, cell_bytes}),
    .link_write        (link_write),
    .link_pointer      (link_target),
    .link_value        ({cell_first, cell_pointer}),
    .successor_write   (successor_write),
    .successor_pointer (cell_pointer),
    .successor_value   ({1'b1, successor}),
    .clear_write       (clear_write),
    .clear_pointer     (link_stage_pointer),
    .read_valid        (head_stage_valid),
    .read_pointer      (head_pointer),
    .read_cell         (entry_cell),
    .read_link         (entry_link),
    .busy              (link_busy)
  );

  // Heads memory
  assign head_write = link_stage_valid & entry_next_present;
  assign head_write_pointer = entry_next;

  qm_heads_memory u_heads (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_valid    (issue),
    .read_queue    (command_queue),
    .head_pointer  (head_pointer),
    .write_valid   (head_write),
    .write_queue   (link_stage_queue),
    .write_pointer (head_write_pointer),
    .push_valid    (becomes_head),
    .push_queue    (cell_queue),
    .push_pointer  (cell_pointer),
    .stall         (heads_stall)
  );

  // Port state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_waiting <= '0;
      port_successor_valid <= '0;
      port_open <= '0;
    end else begin
      for (int port = 0; port < PORTS_PER_SLICE; port++) begin
        if (cell_valid & (cell_port == 3'(port))) begin
          port_waiting[port] <= 1'b0;
          port_open[port] <= ~cell_last;
          if (cell_last) begin
            port_successor_valid[port] <= 1'b0;
          end
        end else if (release_waits & (entry_port == 3'(port))) begin
          port_waiting[port] <= 1'b1;
        end
        if (hold_successor & (tail_port == 3'(port))) begin
          port_successor_valid[port] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS_PER_SLICE; port++) begin
      if (cell_valid & (cell_port == 3'(port))) begin
        port_previous[port] <= cell_pointer;
      end
      if (hold_successor & (tail_port == 3'(port))) begin
        port_successor[port] <= cell_pointer;
      end
    end
  end

  // Sub-queue empty flags, the arrival wins over a release of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_empty <= '1;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (cell_valid & cell_first & (cell_queue == QUEUE_WIDTH'(queue))) begin
          queue_empty[queue] <= 1'b0;
        end else if (release_empties & (link_stage_queue == QUEUE_WIDTH'(queue))) begin
          queue_empty[queue] <= 1'b1;
        end
      end
    end
  end

  // Pointer return
  assign free_push = link_stage_valid;
  assign free_push_pointer = link_stage_pointer;

  // Messages, all loaded at the decision edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      avail_valid <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_head_present <= 1'b0;
      buf_rd_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      enq_valid <= cell_valid;
      avail_valid <= becomes_head;
      rsp_valid <= link_stage_valid;
      rsp_head_present <= link_stage_valid & entry_next_present;
      // A truncation marker holds no cell in the packet buffer. It is known by its zero bytes,
      // since it is charged to an allowance like any other cell.
      buf_rd_valid <= link_stage_valid & (entry_bytes != '0);
      release_valid <= link_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq_queue <= cell_queue;
    avail_queue <= cell_queue;
    rsp_desc <= {link_stage_queue, entry_first, entry_last, entry_bytes, slice_id, entry_port};
    buf_rd_addr <= {slice_id, link_stage_pointer};
    release_port_priority <= {entry_port, link_stage_queue[2:0]};
    release_allowance <= entry_allowance;
  end

  // Invariants
  // The previous cell of an open packet is in use unless its port waits, in
  // which case it was released and its pointer may be handed out again.
  logic allocated_in_use;

  always_comb begin
    allocated_in_use = 1'b0;
    for (int port = 0; port < PORTS_PER_SLICE; port++) begin
      if (port_open[port] & ~port_waiting[port] & (port_previous[port] == allocated_pointer)) begin
        allocated_in_use = 1'b1;
      end
    end
  end

  no_double_allocation: assert property (@(posedge clk) disable iff (!rst_n)
    arrival_valid |-> !allocated_in_use);

  release_of_queued_cell: assert property (@(posedge clk) disable iff (!rst_n)
    link_stage_valid |-> !queue_empty[link_stage_queue]);

  later_cell_of_open_packet: assert property (@(posedge clk) disable iff (!rst_n)
    (cell_valid & ~cell_first) |-> port_open[cell_port]);

  one_successor_per_port: assert property (@(posedge clk) disable iff (!rst_n)
    hold_successor |-> (!port_successor_valid[tail_port] & (tail_port != cell_port)));

  // The link buffer bound counts on seven held successors at most. The port
  // of the cell held most recently holds none, since its packet is the newest.
  logic [3:0] held_successors;

  always_comb begin
    held_successors = '0;
    for (int port = 0; port < PORTS_PER_SLICE; port++) begin
      held_successors = held_successors + {3'd0, port_successor_valid[port]};
    end
  end

  held_successors_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    held_successors <= 4'(PORTS_PER_SLICE - 1));

endmodule
