// Shared-pool accountant and the top registers.
// Shared charges and releases of the four slices are registered, summed into the count of
// shared cells in use, and the free count is broadcast from a register. The broadcast is
// POOL_SIZE less the cells in use less a guard for the charges that are still on their way
// round the loop, and never below zero.
module qm_pool_accountant
  import qm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SLICES-1:0]         pool_charge,
  input  logic [SLICES-1:0]         pool_release,
  output logic [POOL_WIDTH-1:0]     pool_free,

  // Register bus
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_wdata,
  output logic                      cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata
);

  // Four slices, each at most one charge a cycle, over a loop of 8 cycles
  localparam int GUARD = 32;
  localparam logic [POOL_WIDTH-1:0] POOL_SIZE_RESET = 14'd1760;
  localparam logic [POOL_WIDTH-1:0] POOL_FREE_RESET = POOL_SIZE_RESET - POOL_WIDTH'(GUARD);

  // Register addresses
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_POOL_SIZE = 12'h000;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_POOL_USED = 12'h001;
  localparam logic [CFG_ADDR_WIDTH-1:0] ADDR_POOL_FREE = 12'h002;

  // Input registers
  logic [SLICES-1:0] charged;
  logic [SLICES-1:0] released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charged <= '0;
      released <= '0;
    end else begin
      charged <= pool_charge;
      released <= pool_release;
    end
  end

  // Cells in use
  logic [2:0]            charge_count;
  logic [2:0]            release_count;
  logic [POOL_WIDTH-1:0] used;

  always_comb begin
    charge_count = '0;
    release_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      charge_count = charge_count + 3'(charged[s]);
      release_count = release_count + 3'(released[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + POOL_WIDTH'(charge_count) - POOL_WIDTH'(release_count);
    end
  end

  // A release without its charge means a slice lost count
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, used} + (POOL_WIDTH + 1)'(charge_count) >= (POOL_WIDTH + 1)'(release_count));
    end
  end

  // Free count broadcast
  logic [POOL_WIDTH-1:0] pool_size;
  logic [POOL_WIDTH+1:0] free_count;

  assign free_count = {2'b00, pool_size} - {2'b00, used} - (POOL_WIDTH + 2)'(GUARD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_free <= POOL_FREE_RESET;
    end else if (free_count[POOL_WIDTH+1]) begin
      pool_free <= '0;
    end else begin
      pool_free <= free_count[POOL_WIDTH-1:0];
    end
  end

  // POOL_SIZE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_size <= POOL_SIZE_RESET;
    end else if (cfg_req && cfg_write && cfg_addr == ADDR_POOL_SIZE) begin
      pool_size <= cfg_wdata[POOL_WIDTH-1:0];
    end
  end

  // Register read, answered the cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_req;
      cfg_rdata <= '0;
      if (cfg_req) begin
        case (cfg_addr)
          ADDR_POOL_SIZE: cfg_rdata <= CFG_DATA_WIDTH'(pool_size);
          ADDR_POOL_USED: cfg_rdata <= CFG_DATA_WIDTH'(used);
          ADDR_POOL_FREE: cfg_rdata <= CFG_DATA_WIDTH'(pool_free);
          default: cfg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
