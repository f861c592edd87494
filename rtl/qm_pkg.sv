// Thika-QM shared sizes and message formats
package qm_pkg;

  // Sizes
  localparam int SLICES = 4;
  localparam int PORTS_PER_SLICE = 8;
  localparam int PRIORITIES = 8;
  localparam int EGRESS_PORTS = 32;
  localparam int QUEUES = EGRESS_PORTS * PRIORITIES;
  localparam int PORT_PRIORITIES = PORTS_PER_SLICE * PRIORITIES;
  localparam int POINTER_SPACE = 2048;
  localparam int POINTER_WIDTH = $clog2(POINTER_SPACE);
  localparam int ADDR_WIDTH = 13;
  localparam int COUNTER_WIDTH = 16;
  localparam int POOL_WIDTH = 14;
  localparam int DESC_WIDTH = 24;
  localparam int QUEUE_WIDTH = 8;

  // Scan chains per level
  localparam int SLICE_SCAN_CHAINS = 10;
  localparam int EGRESS_SCAN_CHAINS = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + EGRESS_SCAN_CHAINS
                                   + TOP_CORE_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;

  // Release command credits per slice
  localparam int RELEASE_CREDITS = 8;

  // Ingress descriptor fields
  localparam int ING_EGRESS_PORT_MSB = 23;
  localparam int ING_EGRESS_PORT_LSB = 19;
  localparam int ING_PRIORITY_MSB = 18;
  localparam int ING_PRIORITY_LSB = 16;
  localparam int ING_PORT_MSB = 15;
  localparam int ING_PORT_LSB = 13;
  localparam int ING_FIRST = 12;
  localparam int ING_LAST = 11;
  localparam int ING_BYTES_MSB = 10;
  localparam int ING_BYTES_LSB = 2;
  localparam int ING_PRECEDENCE_MSB = 1;
  localparam int ING_PRECEDENCE_LSB = 0;

  // Answer descriptor fields
  localparam int RSP_QUEUE_MSB = 23;
  localparam int RSP_QUEUE_LSB = 16;
  localparam int RSP_FIRST = 15;
  localparam int RSP_LAST = 14;
  localparam int RSP_BYTES_MSB = 13;
  localparam int RSP_BYTES_LSB = 5;
  localparam int RSP_PORT_MSB = 4;
  localparam int RSP_PORT_LSB = 0;

  // Register bus
  localparam int CFG_ADDR_WIDTH = 12;
  localparam int CFG_DATA_WIDTH = 32;

endpackage
