// Phase accumulator of one dechirp lane.
// A load turns the block's model into this lane's start values in two cycles and holds them as the next model
// until the lane's first symbol of that block takes them. Each later symbol steps theta by delta and delta by
// rho, so symbol s of the block is rotated by theta(s) = phi_b + s*f_b + s*s*(r >>> 17), all mod 2^40.
// The lane decides one cycle ahead whether the symbol of a cycle is a first one, so the recursion is a mux
// with a registered select in front of one adder.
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

  logic        [39:0]          block_phase;
  logic        [39:0]          block_freq;
  logic signed [RATE_BITS-1:0] block_rate;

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

  // The model crosses the die to every lane, so it is only registered in the first cycle and the start
  // values are summed in the second.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      block_phase <= '0;
      block_freq <= '0;
      block_rate <= '0;
    end else begin
      loading <= load;
      block_phase <= load_phase;
      block_freq <= load_freq;
      block_rate <= RATE_BITS'(signed'(load_rate) >>> 17);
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
      next_theta <= block_phase + 40'(LANE) * block_freq + 40'(LANE * LANE) * 40'(block_rate);
      next_delta <= 40'(LANES) * block_freq + 40'(2 * LANE * LANES + LANES * LANES) * 40'(block_rate);
      next_rho <= RHO_BITS'(2 * LANES * LANES) * RHO_BITS'(block_rate);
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
