// Lane tree: joins the lanes' sums of one block into the block sum.
// Each lane's sum is captured on its done pulse, which is also the wire stage from the lane towards the
// middle band. The banks sit in two rows, south (lanes 0 to LANES/2 - 1) and north, so once every lane has
// delivered we add each row's captures in one cycle and the two row sums in the next.
module cpi_lane_tree
  import cpi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,
  input  logic                         clear,
  input  logic [LANES-1:0]             lane_done,
  input  logic [LANES-1:0][24:0]       lane_sum_i,
  input  logic [LANES-1:0][24:0]       lane_sum_q,
  output logic                         sum_valid,
  output logic [27:0]                  sum_i,
  output logic [27:0]                  sum_q
);

  localparam int ROW_LANES = LANES / 2;
  localparam int ROW_BITS = LANE_SUM_BITS + $clog2(ROW_LANES);

  logic [LANES-1:0]                   captured;
  logic                               complete;
  logic [LANES-1:0][24:0]             held_i;
  logic [LANES-1:0][24:0]             held_q;
  logic [1:0][ROW_BITS-1:0]           row_total_i;
  logic [1:0][ROW_BITS-1:0]           row_total_q;
  logic                               row_clk;
  logic [1:0][ROW_BITS-1:0]           row_i;
  logic [1:0][ROW_BITS-1:0]           row_q;
  logic                               row_valid;
  logic                               sum_clk;

  assign complete = &captured;

  // A done in the cycle of a clear or of a sum is kept, since it belongs to the next block. A late done of a
  // dropped block can outlive the clear, but its lane delivers again before the last lane of the next block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= lane_done | (captured & ~{LANES{complete | clear}});
    end
  end

  // captures
  for (genvar l = 0; l < LANES; l++) begin : g_capture
    logic capture_clk;

    cpi_clock_gate u_capture_gate (
      .clk(clk),
      .enable(lane_done[l]),
      .scan_mode(scan_mode),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_i[l] <= '0;
        held_q[l] <= '0;
      end else begin
        held_i[l] <= lane_sum_i[l];
        held_q[l] <= lane_sum_q[l];
      end
    end
  end

  // row sums
  always_comb begin
    row_total_i = '0;
    row_total_q = '0;
    for (int l = 0; l < LANES; l++) begin
      row_total_i[l / ROW_LANES] += ROW_BITS'(signed'(held_i[l]));
      row_total_q[l / ROW_LANES] += ROW_BITS'(signed'(held_q[l]));
    end
  end

  cpi_clock_gate u_row_gate (
    .clk(clk),
    .enable(complete),
    .scan_mode(scan_mode),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_i <= '0;
      row_q <= '0;
    end else begin
      row_i <= row_total_i;
      row_q <= row_total_q;
    end
  end

  // block sum
  cpi_clock_gate u_sum_gate (
    .clk(clk),
    .enable(row_valid),
    .scan_mode(scan_mode),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= 28'(signed'(row_i[0])) + 28'(signed'(row_i[1]));
      sum_q <= 28'(signed'(row_q[0])) + 28'(signed'(row_q[1]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      row_valid <= complete;
      sum_valid <= row_valid;
    end
  end

endmodule
