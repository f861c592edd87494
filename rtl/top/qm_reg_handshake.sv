// Register port, reg_clk side of the handshake into the core.
// A host request raises core_request, which the core takes through a synchronizer along
// with the held address and data. When the core's done arrives we acknowledge the host and
// drop core_request in the same edge, so that a core reset after the acknowledge cannot
// repeat the access. The next request waits until the core has dropped done again.
module qm_reg_handshake (
  input  logic reg_clk,
  input  logic reg_rst_n,

  // Pin registers
  input  logic host_req,
  input  logic host_ack,
  output logic ack_next,
  output logic rdata_load,

  // Core side
  output logic core_request,
  input  logic core_done
);

  // Done into reg_clk
  logic done_sync;

  qm_sync u_done_sync (
    .clk      (reg_clk),
    .data_in  (core_done),
    .data_out (done_sync)
  );

  // Request level
  logic start;
  logic finish;

  assign start = host_req & ~host_ack & ~core_request & ~done_sync;
  assign finish = core_request & done_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      core_request <= 1'b0;
    end else if (start) begin
      core_request <= 1'b1;
    end else if (finish) begin
      core_request <= 1'b0;
    end
  end

  // Acknowledge and read data capture
  assign ack_next = finish | (host_ack & host_req);
  assign rdata_load = finish;

endmodule
