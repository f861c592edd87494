// Register port host on reg_clk, four-phase handshake
module qm_tb_register_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  // An access waits this long for its acknowledge, which covers a core reset
  localparam int ACK_TIMEOUT = 400;

  int errors = 0;
  int accesses = 0;
  bit busy = 0;
  bit abort = 0;
  int reset_cycles = 0;
  int idle_cycles = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR register port at %0t: %s", $realtime, message);
  endfunction

  // Handshake rules seen from the host
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 3 && reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is low");
    end else begin
      reset_cycles = 0;
      if (!reg_req && !busy && reg_ack === 1'b1) begin
        idle_cycles++;
        if (idle_cycles > 3) fail("reg_ack high with no request");
      end else begin
        idle_cycles = 0;
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
    end
  end

  // One access; completed stays low when reg_rst_n cuts it short
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 0;
    read_data = 'x;
    busy = 1;
    abort = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 && reg_rst_n === 1'b1) @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_rst_n !== 1'b1 || abort) begin
        @(negedge reg_clk);
        reg_req = 0;
        busy = 0;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
      @(negedge reg_clk);
      reg_req = 0;
      busy = 0;
      return;
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0 && reg_rst_n === 1'b1) fail($sformatf("acknowledge for address %h never fell", address));
    accesses++;
    completed = 1;
    busy = 0;
  endtask

endmodule
