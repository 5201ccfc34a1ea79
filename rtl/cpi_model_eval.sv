// Evaluates the phase model at a time offset tau, one evaluation per cycle in four register stages:
// partial products of r*tau, then f + h and f(tau), partial products of tau*(f + h), then phi(tau). Each
// multiplier is split at bit 14 of tau, and the next stage adds its two partial products together with f or
// phi in one three-input adder. Adding f pre-shifted by 17 (or 16) before the shift is exact, because those
// low bits of f<<17 are zero. Only tau and the results travel down the pipeline: phi, f and r must hold from
// in_valid until out_valid, which they do because every caller changes them only between runs.
module cpi_model_eval
  import cpi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [MODEL_BITS-1:0] in_phase,
  input  logic [MODEL_BITS-1:0] in_freq,
  input  logic [MODEL_BITS-1:0] in_rate,
  input  logic [TAU_BITS-1:0]   in_tau,
  output logic                  out_valid,
  output logic [MODEL_BITS-1:0] out_phase,
  output logic [MODEL_BITS-1:0] out_freq
);

  localparam int LOW_BITS = 14;
  localparam int HIGH_BITS = TAU_BITS - LOW_BITS;
  localparam int RT_BITS = MODEL_BITS + 17;
  localparam int HIGH_KEEP = MODEL_BITS - LOW_BITS;

  logic [EVAL_STAGES-1:1] valid;

  // stage 1, partial products of r*tau
  logic signed [MODEL_BITS+LOW_BITS:0]    rt_low_product;
  logic signed [MODEL_BITS+HIGH_BITS-1:0] rt_high_product;
  logic signed [MODEL_BITS+LOW_BITS:0]    rt_low;
  logic        [RT_BITS-LOW_BITS-1:0]     rt_high;
  logic        [TAU_BITS-1:0]             tau_1;

  assign rt_low_product = $signed(in_rate) * $signed({1'b0, in_tau[LOW_BITS-1:0]});
  assign rt_high_product = $signed(in_rate) * $signed(in_tau[TAU_BITS-1:LOW_BITS]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_low <= '0;
      rt_high <= '0;
      tau_1 <= '0;
    end else begin
      rt_low <= rt_low_product;
      rt_high <= rt_high_product[RT_BITS-LOW_BITS-1:0];
      tau_1 <= in_tau;
    end
  end

  // stage 2, f + (r*tau >>> 17) and f + (r*tau >>> 16)
  logic [RT_BITS-1:0]    rt_freq_h;
  logic [RT_BITS-2:0]    rt_freq_t;
  logic [MODEL_BITS-1:0] freq_h;
  logic [MODEL_BITS-1:0] freq_2;
  logic [TAU_BITS-1:0]   tau_2;

  assign rt_freq_h = RT_BITS'(rt_low) + {rt_high, LOW_BITS'(0)} + {in_freq, 17'b0};
  assign rt_freq_t = (RT_BITS - 1)'(rt_low) + {rt_high[RT_BITS-LOW_BITS-2:0], LOW_BITS'(0)} + {in_freq, 16'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_h <= '0;
      freq_2 <= '0;
      tau_2 <= '0;
    end else begin
      freq_h <= rt_freq_h[RT_BITS-1:17];
      freq_2 <= rt_freq_t[RT_BITS-2:16];
      tau_2 <= tau_1;
    end
  end

  // stage 3, partial products of tau*(f + h), modulo 2^40
  logic [MODEL_BITS+LOW_BITS-1:0]      pt_low_product;
  logic signed [HIGH_KEEP+HIGH_BITS:0] pt_high_product;
  logic [MODEL_BITS-1:0]               pt_low;
  logic [HIGH_KEEP-1:0]                pt_high;
  logic [MODEL_BITS-1:0]               freq_3;

  assign pt_low_product = freq_h * tau_2[LOW_BITS-1:0];
  assign pt_high_product = $signed({1'b0, freq_h[HIGH_KEEP-1:0]}) * $signed(tau_2[TAU_BITS-1:LOW_BITS]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_low <= '0;
      pt_high <= '0;
      freq_3 <= '0;
    end else begin
      pt_low <= pt_low_product[MODEL_BITS-1:0];
      pt_high <= pt_high_product[HIGH_KEEP-1:0];
      freq_3 <= freq_2;
    end
  end

  // stage 4, phi + tau*(f + h)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_phase <= '0;
      out_freq <= '0;
    end else begin
      out_phase <= in_phase + pt_low + {pt_high, LOW_BITS'(0)};
      out_freq <= freq_3;
    end
  end

  // valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[EVAL_STAGES-2:1], in_valid};
      out_valid <= valid[EVAL_STAGES-1];
    end
  end

endmodule
