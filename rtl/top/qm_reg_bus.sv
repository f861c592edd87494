// Register port, core side.
// When the synchronized request is seen, we capture the held address and data and send the
// selected target a one-cycle cfg_req in the next cycle. Its cfg_ack completes the access,
// and an address outside the map completes at once and reads zero. The read data is held
// and done stays high until the request falls.
module qm_reg_bus
  import qm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // reg_clk side, data held while core_request is high
  input  logic                        core_request,
  input  logic                        request_write,
  input  logic [15:0]                 request_addr,
  input  logic [31:0]                 request_wdata,
  output logic                        core_done,
  output logic [31:0]                 read_data,

  // Register bus: targets 0 to 3 slices, 4 egress engine, 5 top
  output logic [5:0]                  cfg_req,
  output logic                        cfg_write,
  output logic [CFG_ADDR_WIDTH-1:0]   cfg_addr,
  output logic [CFG_DATA_WIDTH-1:0]   cfg_wdata,
  input  logic [5:0]                  cfg_ack,
  input  logic [6*CFG_DATA_WIDTH-1:0] cfg_rdata
);

  // Request into clk
  logic request_sync;

  qm_sync u_request_sync (
    .clk      (clk),
    .data_in  (core_request),
    .data_out (request_sync)
  );

  // Access state
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   capture;
  logic   complete;

  assign capture = (state == IDLE) & request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          state <= BUSY;
        end
        BUSY: begin
          if (complete) begin
            state <= DONE;
          end
        end
        // A register port reset keeps the request low for two reg_clk cycles or more, far
        // longer than an access, so a request that falls while busy is still seen low here.
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= (state == BUSY && complete) || (state == DONE && request_sync);
    end
  end

  // Request capture, on a gated clock that opens only when a request is seen
  logic       capture_clk;
  logic [5:0] target;
  logic [5:0] target_next;

  always_comb begin
    target_next = '0;
    if (request_addr[15:12] < 4'd6) begin
      target_next[request_addr[14:12]] = 1'b1;
    end
  end

  qm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    target <= target_next;
    cfg_write <= request_write;
    cfg_addr <= request_addr[CFG_ADDR_WIDTH-1:0];
    cfg_wdata <= request_wdata;
  end

  // Request pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
    end else if (state == ISSUE) begin
      cfg_req <= target;
    end else begin
      cfg_req <= '0;
    end
  end

  // Answer gather
  logic [5:0]  ack_selected;
  logic [31:0] answer;

  assign ack_selected = cfg_ack & target;
  assign complete = (target == '0) | (|ack_selected);

  always_comb begin
    answer = '0;
    for (int i = 0; i < 6; i++) begin
      answer = answer | ({CFG_DATA_WIDTH{ack_selected[i]}} & cfg_rdata[i*CFG_DATA_WIDTH +: CFG_DATA_WIDTH]);
    end
  end

  // Read data hold, stable while done is high so that reg_clk can take it
  logic answer_clk;

  qm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (state == BUSY && complete),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    read_data <= answer;
  end

endmodule
