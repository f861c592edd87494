// Slice registers on the core-clock register bus
module qm_arrival_registers
  import qm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               cfg_req,
  input  logic                               cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]          cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]          cfg_wdata,
  output logic                               cfg_ack,
  output logic [CFG_DATA_WIDTH-1:0]          cfg_rdata,

  output logic [PRIORITIES-1:0][15:0]        guaranteed,
  output logic [PRIORITIES-1:0][2:0]         alpha,
  output logic [PRIORITIES-1:0][15:0]        xoff_threshold,
  output logic [PRIORITIES-1:0][15:0]        xon_threshold,
  output logic [PRIORITIES-1:0][15:0]        headroom,
  output logic [PRIORITIES-1:0]              lossless,
  output logic [11:0]                        shared_reserve,

  input  logic                               count_drop,
  input  logic                               count_truncated,
  input  logic [11:0]                        free_pointers,
  input  logic [PORT_PRIORITIES-1:0]         xoff_state,
  input  logic [PORT_PRIORITIES-1:0]         headroom_occupied
);

  // Word addresses
  localparam logic [11:0] ADDR_GUARANTEED = 12'h000;
  localparam logic [11:0] ADDR_ALPHA = 12'h008;
  localparam logic [11:0] ADDR_XOFF = 12'h010;
  localparam logic [11:0] ADDR_XON = 12'h018;
  localparam logic [11:0] ADDR_HEADROOM = 12'h020;
  localparam logic [11:0] ADDR_LOSSLESS = 12'h028;
  localparam logic [11:0] ADDR_SHARED_RESERVE = 12'h029;
  localparam logic [11:0] ADDR_DROP_CELLS = 12'h02A;
  localparam logic [11:0] ADDR_TRUNCATED = 12'h02B;
  localparam logic [11:0] ADDR_FREE_POINTERS = 12'h02C;
  localparam logic [11:0] ADDR_XOFF_STATE = 12'h030;
  localparam logic [11:0] ADDR_HEADROOM_OCCUPIED = 12'h032;

  // Request capture
  // The request flops load only on cfg_req, so the gated settings below see stable data
  // in the cycle after the request.
  logic                      request;
  logic                      request_write;
  logic [CFG_ADDR_WIDTH-1:0] request_address;
  logic [CFG_DATA_WIDTH-1:0] request_data;
  logic                      capture_clk;

  qm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge capture_clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // Write decode
  logic       write_strobe;
  logic       write_group;
  logic [2:0] write_index;

  assign write_strobe = request & request_write;
  assign write_group = write_strobe & (request_address[11:6] == 6'd0);
  assign write_index = request_address[2:0];

  // Settings per priority
  for (genvar r = 0; r < PRIORITIES; r++) begin : g_priority
    logic write_row;

    assign write_row = write_group & (write_index == 3'(r));

    qm_arrival_setting #(.WIDTH(16), .RESET_VALUE(16'd4)) u_guaranteed (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_row & (request_address[5:3] == ADDR_GUARANTEED[5:3])),
      .write_data   (request_data[15:0]),
      .value        (guaranteed[r])
    );

    qm_arrival_setting #(.WIDTH(3), .RESET_VALUE(3'd1)) u_alpha (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_row & (request_address[5:3] == ADDR_ALPHA[5:3])),
      .write_data   (request_data[2:0]),
      .value        (alpha[r])
    );

    qm_arrival_setting #(.WIDTH(16), .RESET_VALUE(16'd64)) u_xoff (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_row & (request_address[5:3] == ADDR_XOFF[5:3])),
      .write_data   (request_data[15:0]),
      .value        (xoff_threshold[r])
    );

    qm_arrival_setting #(.WIDTH(16), .RESET_VALUE(16'd48)) u_xon (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_row & (request_address[5:3] == ADDR_XON[5:3])),
      .write_data   (request_data[15:0]),
      .value        (xon_threshold[r])
    );

    qm_arrival_setting #(.WIDTH(16), .RESET_VALUE(16'd80)) u_headroom (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_row & (request_address[5:3] == ADDR_HEADROOM[5:3])),
      .write_data   (request_data[15:0]),
      .value        (headroom[r])
    );
  end

  // Slice-wide settings
  qm_arrival_setting #(.WIDTH(8), .RESET_VALUE(8'h18)) u_lossless (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_strobe & (request_address == ADDR_LOSSLESS)),
    .write_data   (request_data[7:0]),
    .value        (lossless)
  );

  qm_arrival_setting #(.WIDTH(12), .RESET_VALUE(12'd1608)) u_shared_reserve (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_strobe & (request_address == ADDR_SHARED_RESERVE)),
    .write_data   (request_data[11:0]),
    .value        (shared_reserve)
  );

  // Drop counters, saturating
  // A write clears the counter ahead of a count in the same cycle, which then ends at 1.
  logic [31:0] drop_cells;
  logic [31:0] truncated;
  logic        clear_drop_cells;
  logic        clear_truncated;

  assign clear_drop_cells = write_strobe & (request_address == ADDR_DROP_CELLS);
  assign clear_truncated = write_strobe & (request_address == ADDR_TRUNCATED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_cells <= '0;
      truncated <= '0;
    end else begin
      if (clear_drop_cells) begin
        drop_cells <= {31'd0, count_drop};
      end else if (count_drop && drop_cells != '1) begin
        drop_cells <= drop_cells + 32'd1;
      end
      if (clear_truncated) begin
        truncated <= {31'd0, count_truncated};
      end else if (count_truncated && truncated != '1) begin
        truncated <= truncated + 32'd1;
      end
    end
  end

  // Read mux
  logic [CFG_DATA_WIDTH-1:0] read_value;

  always_comb begin
    read_value = '0;
    if (request_address[11:6] == 6'd0) begin
      case (request_address[5:3])
        ADDR_GUARANTEED[5:3]: read_value = {16'd0, guaranteed[write_index]};
        ADDR_ALPHA[5:3]:      read_value = {29'd0, alpha[write_index]};
        ADDR_XOFF[5:3]:       read_value = {16'd0, xoff_threshold[write_index]};
        ADDR_XON[5:3]:        read_value = {16'd0, xon_threshold[write_index]};
        ADDR_HEADROOM[5:3]:   read_value = {16'd0, headroom[write_index]};
        default: begin
          case (request_address)
            ADDR_LOSSLESS:              read_value = {24'd0, lossless};
            ADDR_SHARED_RESERVE:        read_value = {20'd0, shared_reserve};
            ADDR_DROP_CELLS:            read_value = drop_cells;
            ADDR_TRUNCATED:             read_value = truncated;
            ADDR_FREE_POINTERS:         read_value = {20'd0, free_pointers};
            ADDR_XOFF_STATE:            read_value = xoff_state[31:0];
            ADDR_XOFF_STATE + 1:        read_value = xoff_state[63:32];
            ADDR_HEADROOM_OCCUPIED:     read_value = headroom_occupied[31:0];
            ADDR_HEADROOM_OCCUPIED + 1: read_value = headroom_occupied[63:32];
            default:                    read_value = '0;
          endcase
        end
      endcase
    end
  end

  // Answer, two cycles after the request
  // Read data is zero outside an answer, so the bus can be merged with a plain OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= request ? read_value : '0;
    end
  end

endmodule
