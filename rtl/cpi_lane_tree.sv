// Lane tree: joins the lanes' sums of one block into the block sum.
// Each lane's sum is captured on its done pulse, which is also the wire stage from the lane into the middle
// band. When every lane has delivered, the captured sums are added in one cycle and the flags are cleared.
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

  logic [LANES-1:0]       captured;
  logic                   complete;
  logic [LANES-1:0][24:0] held_i;
  logic [LANES-1:0][24:0] held_q;
  logic                   sum_clk;
  logic [27:0]            total_i;
  logic [27:0]            total_q;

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

  // sum of the captured lanes
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int l = 0; l < LANES; l++) begin
      total_i = total_i + 28'(signed'(held_i[l]));
      total_q = total_q + 28'(signed'(held_q[l]));
    end
  end

  cpi_clock_gate u_sum_gate (
    .clk(clk),
    .enable(complete),
    .scan_mode(scan_mode),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= complete;
    end
  end

endmodule
