// Ingress pipeline model: packet sources per port, MAC pause, directed cells
module qm_tb_ingress
  import qm_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [255:0]  xoff,
  output logic [3:0]    ing_valid,
  output logic [95:0]   ing_desc
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ROUND_TRIP = 256;

  // Knobs per slice and port
  bit random_enable = 0;
  bit stop_packets = 0;
  int load_percent[SLICES];
  bit port_enable[SLICES][PORTS];
  bit [7:0] priority_mask[SLICES][PORTS];
  bit [31:0] egress_mask[SLICES][PORTS];
  int min_bytes[SLICES][PORTS];
  int max_bytes[SLICES][PORTS];
  int precedence[SLICES][PORTS];
  int port_gap[SLICES][PORTS];
  bit mac_enable = 0;
  int round_trip = 40;
  real drive_delay = 0.1;

  // Packet state per port
  bit in_packet[SLICES][PORTS];
  int packet_bytes[SLICES][PORTS];
  int cell_index[SLICES][PORTS];
  int packet_egress[SLICES][PORTS];
  int packet_priority[SLICES][PORTS];
  int packet_precedence[SLICES][PORTS];
  int last_sent[SLICES][PORTS];
  int next_port[SLICES];
  logic [23:0] directed[SLICES][$];
  bit directed_idle[SLICES][$];

  // Pause as the MACs see it, round_trip cycles after the pins
  logic [255:0] xoff_delayed[MAX_ROUND_TRIP];
  int history_index = 0;
  int now = 0;

  // Statistics
  int busy_cycles[SLICES];
  int cells_sent[SLICES];
  int packets_started[SLICES];

  initial begin
    ing_valid = '0;
    ing_desc = '0;
    for (int i = 0; i < MAX_ROUND_TRIP; i++) xoff_delayed[i] = '0;
    for (int s = 0; s < SLICES; s++) begin
      load_percent[s] = 0;
      next_port[s] = 0;
      busy_cycles[s] = 0;
      cells_sent[s] = 0;
      packets_started[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_enable[s][p] = 0;
        priority_mask[s][p] = 8'h01;
        egress_mask[s][p] = 32'hFFFF_FFFF;
        min_bytes[s][p] = 128;
        max_bytes[s][p] = 1500;
        precedence[s][p] = 0;
        port_gap[s][p] = 0;
        in_packet[s][p] = 0;
        last_sent[s][p] = -1000;
      end
    end
  end

  function automatic void send(int slice, logic [23:0] desc);
    directed[slice].push_back(desc);
    directed_idle[slice].push_back(0);
  endfunction

  function automatic void hold(int slice, int cycles);
    for (int i = 0; i < cycles; i++) begin
      directed[slice].push_back('0);
      directed_idle[slice].push_back(1);
    end
  endfunction

  function automatic bit directed_empty();
    for (int s = 0; s < SLICES; s++) if (directed[s].size() > 0) return 0;
    return 1;
  endfunction

  function automatic bit all_packets_closed();
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < PORTS; p++) if (in_packet[s][p]) return 0;
    return directed_empty();
  endfunction

  function automatic bit paused(int slice, int port, int priority_);
    if (!mac_enable) return 0;
    return xoff_delayed[(history_index + MAX_ROUND_TRIP - round_trip) % MAX_ROUND_TRIP][slice * 64 + port * 8 + priority_] === 1'b1;
  endfunction

  function automatic void configure_port(int slice, int port, bit [7:0] priorities, bit [31:0] egress_ports,
                                         int smallest, int largest, int gap);
    port_enable[slice][port] = 1;
    priority_mask[slice][port] = priorities;
    egress_mask[slice][port] = egress_ports;
    min_bytes[slice][port] = smallest;
    max_bytes[slice][port] = largest;
    port_gap[slice][port] = gap;
  endfunction

  function automatic int pick_bit(bit [31:0] mask, int width);
    int count;
    int choice;
    count = 0;
    for (int i = 0; i < width; i++) count += mask[i];
    if (count == 0) return -1;
    choice = $urandom % count;
    for (int i = 0; i < width; i++) begin
      if (mask[i]) begin
        if (choice == 0) return i;
        choice--;
      end
    end
    return -1;
  endfunction

  function automatic bit start_packet(int slice, int port);
    bit [7:0] open_priorities;
    int choice;
    open_priorities = 0;
    for (int r = 0; r < PRIORITIES; r++)
      if (priority_mask[slice][port][r] && !paused(slice, port, r)) open_priorities[r] = 1;
    choice = pick_bit({24'b0, open_priorities}, PRIORITIES);
    if (choice < 0) return 0;
    in_packet[slice][port] = 1;
    packet_priority[slice][port] = choice;
    packet_egress[slice][port] = pick_bit(egress_mask[slice][port], 32);
    packet_bytes[slice][port] = min_bytes[slice][port]
                                + ($urandom % (max_bytes[slice][port] - min_bytes[slice][port] + 1));
    packet_precedence[slice][port] = (precedence[slice][port] < 0) ? ($urandom % 4) : precedence[slice][port];
    cell_index[slice][port] = 0;
    packets_started[slice]++;
    return 1;
  endfunction

  function automatic logic [23:0] next_cell(int slice, int port);
    int cells;
    int index;
    bit last;
    cells = packet_cells(packet_bytes[slice][port]);
    index = cell_index[slice][port];
    last = (index == cells - 1);
    cell_index[slice][port] = index + 1;
    if (last) in_packet[slice][port] = 0;
    return ingress_descriptor(packet_egress[slice][port], packet_priority[slice][port], port,
                              index == 0, last, cell_bytes(packet_bytes[slice][port], index),
                              packet_precedence[slice][port]);
  endfunction

  function automatic bit port_can_send(int slice, int port);
    if (!port_enable[slice][port]) return 0;
    if (now - last_sent[slice][port] <= port_gap[slice][port]) return 0;
    if (in_packet[slice][port]) return 1;
    if (stop_packets) return 0;
    return start_packet(slice, port);
  endfunction

  function automatic void flush();
    for (int s = 0; s < SLICES; s++) begin
      directed[s].delete();
      directed_idle[s].delete();
      for (int p = 0; p < PORTS; p++) in_packet[s][p] = 0;
    end
  endfunction

  always @(posedge clk) begin
    history_index = (history_index + 1) % MAX_ROUND_TRIP;
    xoff_delayed[history_index] = xoff;
  end

  always @(negedge clk) begin
    #(drive_delay);
    now++;
    for (int s = 0; s < SLICES; s++) begin
      logic [23:0] desc;
      bit valid;
      valid = 0;
      desc = '0;
      if (directed[s].size() > 0) begin
        desc = directed[s].pop_front();
        valid = !directed_idle[s].pop_front();
      end else if (random_enable && rst_n === 1'b1 && ($urandom % 100) < load_percent[s]) begin
        for (int i = 0; i < PORTS; i++) begin
          int p;
          p = (next_port[s] + i) % PORTS;
          if (port_can_send(s, p)) begin
            desc = next_cell(s, p);
            valid = 1;
            last_sent[s][p] = now;
            next_port[s] = (p + 1) % PORTS;
            break;
          end
        end
      end
      ing_valid[s] = valid;
      ing_desc[24*s +: 24] = desc;
      if (valid) begin
        busy_cycles[s]++;
        cells_sent[s]++;
      end
    end
  end

endmodule
