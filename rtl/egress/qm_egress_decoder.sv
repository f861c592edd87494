// One-hot decode of a queue number, predecoded by nibble
module qm_egress_decoder
  import qm_pkg::*;
(
  input  logic                   valid,
  input  logic [QUEUE_WIDTH-1:0] queue,
  output logic [QUEUES-1:0]      match
);

  logic [15:0] high;
  logic [15:0] low;

  for (genvar i = 0; i < 16; i++) begin : g_nibble
    assign high[i] = valid & (queue[7:4] == 4'(i));
    assign low[i] = queue[3:0] == 4'(i);
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign match[q] = high[q / 16] & low[q % 16];
  end

endmodule
