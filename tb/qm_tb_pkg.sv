// Testbench sizes, descriptor formats and register map
package qm_tb_pkg;

  // Sizes
  localparam int SLICES = 4;
  localparam int PORTS = 8;
  localparam int PRIORITIES = 8;
  localparam int LANES = 4;
  localparam int QUEUES = 256;
  localparam int PORT_PRIORITIES = 64;
  localparam int POINTERS = 2048;
  localparam int PORT_RESERVE = 8;
  localparam int POOL_GUARD = 32;
  localparam int MAX_PENDING = 4;

  // Interface timing
  localparam int WRITE_DELAY = 6;
  localparam int XOFF_DELAY = 6;
  localparam int NONEMPTY_CELL_DELAY = 12;
  localparam int NONEMPTY_REQUEST_DELAY = 6;
  localparam int RESET_OUTPUT_DELAY = 3;
  localparam int FIRST_ACCEPTING_CYCLE = 80;
  localparam int RELEASE_INTERVAL = 9;

  // Slice register words
  localparam int REG_GUARANTEED = 'h000;
  localparam int REG_ALPHA = 'h008;
  localparam int REG_XOFF = 'h010;
  localparam int REG_XON = 'h018;
  localparam int REG_HEADROOM = 'h020;
  localparam int REG_LOSSLESS = 'h028;
  localparam int REG_SHARED_RESERVE = 'h029;
  localparam int REG_DROP_CELLS = 'h02A;
  localparam int REG_TRUNCATED = 'h02B;
  localparam int REG_FREE_POINTERS = 'h02C;
  localparam int REG_SPARE = 'h02D;
  localparam int REG_XOFF_STATE = 'h030;
  localparam int REG_HEADROOM_OCCUPIED = 'h032;

  // Egress and top register words
  localparam int REG_QUEUE_STATE = 'h000;
  localparam int REG_POOL_SIZE = 'h000;
  localparam int REG_POOL_USED = 'h001;
  localparam int REG_POOL_FREE = 'h002;

  // Partition select
  localparam int PART_EGRESS = 4;
  localparam int PART_TOP = 5;

  // Reset values
  localparam int RESET_GUARANTEED = 4;
  localparam int RESET_ALPHA = 1;
  localparam int RESET_XOFF = 64;
  localparam int RESET_XON = 48;
  localparam int RESET_HEADROOM = 80;
  localparam int RESET_LOSSLESS = 'h18;
  localparam int RESET_SHARED_RESERVE = 1608;
  localparam int RESET_POOL_SIZE = 1760;

  // Allowance masks of a charged cell
  localparam int CHARGE_G = 1;
  localparam int CHARGE_S = 2;
  localparam int CHARGE_H = 4;

  function automatic logic [15:0] slice_address(int slice, int word);
    return {slice[3:0], word[11:0]};
  endfunction

  function automatic logic [15:0] egress_address(int word);
    return {4'(PART_EGRESS), word[11:0]};
  endfunction

  function automatic logic [15:0] top_address(int word);
    return {4'(PART_TOP), word[11:0]};
  endfunction

  // Ingress descriptor
  function automatic logic [23:0] ingress_descriptor(int egress_port, int priority_, int port,
                                                     bit first, bit last, int bytes, int precedence);
    logic [23:0] desc;
    desc[23:19] = egress_port[4:0];
    desc[18:16] = priority_[2:0];
    desc[15:13] = port[2:0];
    desc[12] = first;
    desc[11] = last;
    desc[10:2] = bytes[8:0];
    desc[1:0] = precedence[1:0];
    return desc;
  endfunction

  function automatic int desc_egress_port(logic [23:0] desc);
    return int'(desc[23:19]);
  endfunction

  function automatic int desc_priority(logic [23:0] desc);
    return int'(desc[18:16]);
  endfunction

  function automatic int desc_port(logic [23:0] desc);
    return int'(desc[15:13]);
  endfunction

  function automatic bit desc_first(logic [23:0] desc);
    return desc[12];
  endfunction

  function automatic bit desc_last(logic [23:0] desc);
    return desc[11];
  endfunction

  function automatic int desc_bytes(logic [23:0] desc);
    return int'(desc[10:2]);
  endfunction

  function automatic int desc_precedence(logic [23:0] desc);
    return int'(desc[1:0]);
  endfunction

  function automatic int desc_queue(logic [23:0] desc);
    return int'(desc[23:19]) * PRIORITIES + int'(desc[18:16]);
  endfunction

  // Answer descriptor
  function automatic logic [23:0] answer_descriptor(int queue, bit first, bit last, int bytes,
                                                    int global_port);
    logic [23:0] desc;
    desc[23:16] = queue[7:0];
    desc[15] = first;
    desc[14] = last;
    desc[13:5] = bytes[8:0];
    desc[4:0] = global_port[4:0];
    return desc;
  endfunction

  // Pool free count and shared limit
  function automatic int pool_free(int pool_size, int used);
    int free_count;
    free_count = pool_size - used - POOL_GUARD;
    return (free_count < 0) ? 0 : free_count;
  endfunction

  function automatic int shared_limit(int free_count, int alpha, int precedence);
    if (precedence >= 3) return 0;
    return (free_count >> alpha) >> precedence;
  endfunction

  // Packet of a given length in bytes as cell byte counts
  function automatic int packet_cells(int packet_bytes);
    return (packet_bytes + 255) / 256;
  endfunction

  function automatic int cell_bytes(int packet_bytes, int index);
    int cells;
    cells = packet_cells(packet_bytes);
    if (index < cells - 1) return 256;
    return packet_bytes - 256 * (cells - 1);
  endfunction

endpackage
