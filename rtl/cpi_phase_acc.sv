// Phase accumulator of one dechirp lane.
// A load turns the block's model into this lane's start values in two cycles and holds them as the next model
// until the lane's first symbol of that block takes them. Each later symbol steps theta by delta and delta by
// rho, so symbol s of the block is rotated by theta(s) = phi_b + s*f_b + s*s*(r >>> 17), all mod 2^40.
module cpi_phase_acc
  import cpi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        load,
  input  logic [39:0] load_phase,
  input  logic [39:0] load_freq,
  input  logic [39:0] load_rate,
  input  logic        first,
  input  logic        step,
  output logic        loading,
  output logic        pending,
  output logic [9:0]  phase
);

  // r >>> 17 has 23 significant bits, so rho = 2*LANES^2*(r >>> 17) fits in RHO_BITS
  localparam int RATE_BITS = MODEL_BITS - 17;
  localparam int RHO_BITS = RATE_BITS + $clog2(2 * LANES * LANES);

  logic signed [RATE_BITS-1:0] rate_step;
  logic        [39:0]          phase_start;
  logic        [39:0]          lane_freq;
  logic        [39:0]          block_freq;
  logic signed [RATE_BITS-1:0] load_rate_step;

  logic                        next_clk;
  logic        [39:0]          next_theta;
  logic        [39:0]          next_delta;
  logic signed [RHO_BITS-1:0]  next_rho;

  logic                        step_clk;
  logic        [39:0]          theta;
  logic        [39:0]          delta;
  logic signed [RHO_BITS-1:0]  rho;

  logic        [39:0]          theta_base;
  logic        [39:0]          delta_base;
  logic signed [RHO_BITS-1:0]  rho_base;

  // Start values, factored as theta0 = phi_b + LANE*(f_b + LANE*r2) and
  // delta0 = LANES*(f_b + (2*LANE + LANES)*r2), with the inner sums in the first cycle.
  assign rate_step = RATE_BITS'(signed'(load_rate) >>> 17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      phase_start <= '0;
      lane_freq <= '0;
      block_freq <= '0;
      load_rate_step <= '0;
    end else begin
      loading <= load;
      phase_start <= load_phase;
      lane_freq <= load_freq + 40'(LANE) * 40'(rate_step);
      block_freq <= load_freq + 40'(2 * LANE + LANES) * 40'(rate_step);
      load_rate_step <= rate_step;
    end
  end

  // next model
  cpi_clock_gate u_next_gate (
    .clk(clk),
    .enable(loading),
    .scan_mode(scan_mode),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_theta <= '0;
      next_delta <= '0;
      next_rho <= '0;
    end else begin
      next_theta <= phase_start + 40'(LANE) * lane_freq;
      next_delta <= 40'(LANES) * block_freq;
      next_rho <= RHO_BITS'(2 * LANES * LANES) * RHO_BITS'(load_rate_step);
    end
  end

  // A load that lands with the first symbol of the previous block is for the block after it, so the load
  // keeps the model pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (loading) begin
      pending <= 1'b1;
    end else if (step && first) begin
      pending <= 1'b0;
    end
  end

  // recursion
  assign theta_base = first ? next_theta : theta;
  assign delta_base = first ? next_delta : delta;
  assign rho_base = first ? next_rho : rho;

  cpi_clock_gate u_step_gate (
    .clk(clk),
    .enable(step),
    .scan_mode(scan_mode),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      delta <= '0;
      rho <= '0;
    end else begin
      theta <= theta_base + delta_base;
      delta <= delta_base + 40'(rho_base);
      rho <= rho_base;
    end
  end

  assign phase = theta_base[39:30];

endmodule
