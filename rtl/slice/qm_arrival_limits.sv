// Per-priority shared limits and XOFF and XON levels from the pool's free count
module qm_arrival_limits
  import qm_pkg::*;
(
  input  logic                                  clk,
  input  logic [POOL_WIDTH-1:0]                 pool_free,
  input  logic [11:0]                           free_pointers,
  input  logic [11:0]                           shared_reserve,
  input  logic [PRIORITIES-1:0][2:0]            alpha,
  input  logic [PRIORITIES-1:0][15:0]           xoff_threshold,
  input  logic [PRIORITIES-1:0][15:0]           xon_threshold,
  output logic [PRIORITIES-1:0][POOL_WIDTH-1:0] shared_base,
  output logic [PRIORITIES-1:0][POOL_WIDTH-1:0] xoff_level,
  output logic [PRIORITIES-1:0][POOL_WIDTH-1:0] xon_level,
  output logic [PRIORITIES-1:0]                 xon_open
);

  // Port flop
  logic [POOL_WIDTH-1:0] pool_free_q;

  always_ff @(posedge clk) begin
    pool_free_q <= pool_free;
  end

  // Levels per priority, one stage each
  logic [PRIORITIES-1:0][15:0] gap;

  for (genvar r = 0; r < PRIORITIES; r++) begin : g_priority
    logic [POOL_WIDTH-1:0] shifted;
    logic [15:0]           xon_capped;

    assign shifted = pool_free_q >> alpha[r];
    assign xon_capped = (xon_threshold[r] > xoff_threshold[r]) ? xoff_threshold[r] : xon_threshold[r];

    always_ff @(posedge clk) begin
      shared_base[r] <= shifted;
      if ({2'b00, shifted} < xoff_threshold[r]) begin
        xoff_level[r] <= shifted;
      end else begin
        xoff_level[r] <= xoff_threshold[r][POOL_WIDTH-1:0];
      end
      gap[r] <= xoff_threshold[r] - xon_capped;
      if ({2'b00, xoff_level[r]} > gap[r]) begin
        xon_level[r] <= xoff_level[r] - gap[r][POOL_WIDTH-1:0];
      end else begin
        xon_level[r] <= '0;
      end

      // The threshold clears XOFF only while the slice has pointers for shared cells beyond
      // the gap, since shared admission closes at the reserve whatever the pool says.
      xon_open[r] <= {5'd0, free_pointers} > ({5'd0, shared_reserve} + {1'b0, gap[r]});
    end
  end

endmodule
