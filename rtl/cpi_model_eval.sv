// Evaluates the phase model at a time offset tau, one evaluation per cycle in five register stages.
// Both products are built as carry-save trees: the rows of r*tau are reduced in stage 1, joined with f and
// taken to two rows in stage 2, and added to f + h in stage 3; tau*(f + h) takes radix-4 Booth rows, which
// stage 4 reduces together with phi to six rows and stage 5 to two, which it adds. f(tau) is derived from
// f + h as 2*(f + h) - f plus bit 16 of r*tau. tau travels down the pipeline. phi, f and r are registered in
// stage 1 and must hold from in_valid until out_valid, which they do because every caller changes them only
// between runs.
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

  // r*tau is needed modulo 2^57, because h = (r*tau) >>> 17 is used modulo 2^40
  localparam int RT_BITS = MODEL_BITS + 17;
  localparam int TREE_ROWS = TAU_BITS + 1;
  localparam int TREE_OUT = 9;
  localparam int PHASE_OUT = 6;
  localparam int SIGN = TAU_BITS - 1;
  localparam int DIGITS = (TAU_BITS + 1) / 2;
  localparam int HALF = MODEL_BITS / 2;

  typedef logic [RT_BITS-1:0] row_t;
  typedef row_t [TREE_ROWS-1:0] rows_t;

  // Carry-save reduction: each layer turns every group of three rows into a sum row and a carry row.
  function automatic rows_t compress(rows_t rows, int count, int layers);
    rows_t level;
    rows_t next;
    int n;
    int k;
    level = rows;
    n = count;
    for (int layer = 0; layer < layers; layer++) begin
      next = '0;
      k = 0;
      for (int j = 0; j + 2 < n; j += 3) begin
        next[k] = level[j] ^ level[j+1] ^ level[j+2];
        next[k+1] = ((level[j] & level[j+1]) | (level[j] & level[j+2]) | (level[j+1] & level[j+2])) << 1;
        k += 2;
      end
      for (int j = n - n % 3; j < n; j++) begin
        next[k] = level[j];
        k++;
      end
      level = next;
      n = k;
    end
    return level;
  endfunction

  // Rows of a signed product a*tau modulo 2^RT_BITS: one shifted copy of a per bit of tau. The sign bit of tau
  // weighs -2^26, so its row is the complement and the +1 of the negation is a row of its own.
  function automatic rows_t product_rows(row_t multiplicand, logic [TAU_BITS-1:0] tau);
    rows_t rows;
    rows = '0;
    for (int j = 0; j < SIGN; j++) begin
      rows[j] = tau[j] ? multiplicand << j : '0;
    end
    rows[SIGN] = tau[SIGN] ? ~multiplicand << SIGN : '0;
    rows[SIGN+1] = row_t'(tau[SIGN]) << SIGN;
    return rows;
  endfunction

  logic [EVAL_STAGES-1:1] valid;

  // stage 1, rows of r*tau
  rows_t                 rate_rows;
  rows_t                 rate_tree;
  row_t [TREE_OUT-1:0]   rate_sum_1;
  logic [TAU_BITS-1:0]   tau_1;
  logic [MODEL_BITS-1:0] phase_1;
  logic [MODEL_BITS-1:0] freq_1;

  assign rate_rows = product_rows(row_t'(signed'(in_rate)), in_tau);
  assign rate_tree = compress(rate_rows, TREE_ROWS, 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_sum_1 <= '0;
      tau_1 <= '0;
      phase_1 <= '0;
      freq_1 <= '0;
    end else begin
      rate_sum_1 <= rate_tree[TREE_OUT-1:0];
      tau_1 <= in_tau;
      phase_1 <= in_phase;
      freq_1 <= in_freq;
    end
  end

  // Stage 2, two rows of r*tau, the carry into bit 17 and bit 16, and f joined above bit 17. The carry into
  // bit 17 takes the free bit 0 of the carry row, so stage 3 is a plain adder.
  rows_t                 rate_rows_2;
  rows_t                 rate_pair;
  logic [17:0]           rate_low;
  rows_t                 freq_rows;
  rows_t                 freq_pair;
  logic [MODEL_BITS-1:0] freq_h_sum_2;
  logic [MODEL_BITS-1:0] freq_h_carry_2;
  logic                  rate_bit_2;
  logic [TAU_BITS-1:0]   tau_2;

  always_comb begin
    rate_rows_2 = '0;
    rate_rows_2[TREE_OUT-1:0] = rate_sum_1;
  end

  assign rate_pair = compress(rate_rows_2, TREE_OUT, 4);
  assign rate_low = 18'(rate_pair[0][16:0]) + 18'(rate_pair[1][16:0]);

  always_comb begin
    freq_rows = '0;
    freq_rows[0] = row_t'(rate_pair[0][RT_BITS-1:17]);
    freq_rows[1] = row_t'(rate_pair[1][RT_BITS-1:17]);
    freq_rows[2] = row_t'(freq_1);
  end

  assign freq_pair = compress(freq_rows, 3, 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_h_sum_2 <= '0;
      freq_h_carry_2 <= '0;
      rate_bit_2 <= 1'b0;
      tau_2 <= '0;
    end else begin
      freq_h_sum_2 <= freq_pair[0][MODEL_BITS-1:0];
      freq_h_carry_2 <= {freq_pair[1][MODEL_BITS-1:1], rate_low[17]};
      rate_bit_2 <= rate_low[16];
      tau_2 <= tau_1;
    end
  end

  // Stage 3, f + h, and the Booth digits of tau: digit k is -2*t[2k+1] + t[2k] + t[2k-1], chosen as once
  // or twice the multiplicand and negated as complement plus one.
  logic [TAU_BITS+1:0]   tau_padded;
  logic [MODEL_BITS-1:0] freq_h_3;
  logic                  rate_bit_3;
  logic [DIGITS-1:0]     digit_once;
  logic [DIGITS-1:0]     digit_twice;
  logic [DIGITS-1:0]     digit_negative;

  assign tau_padded = {tau_2[SIGN], tau_2, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_h_3 <= '0;
      rate_bit_3 <= 1'b0;
      digit_once <= '0;
      digit_twice <= '0;
      digit_negative <= '0;
    end else begin
      freq_h_3 <= freq_h_sum_2 + freq_h_carry_2;
      rate_bit_3 <= rate_bit_2;
      for (int k = 0; k < DIGITS; k++) begin
        digit_once[k] <= tau_padded[2*k+1] ^ tau_padded[2*k];
        digit_twice[k] <= (tau_padded[2*k+2] & ~tau_padded[2*k+1] & ~tau_padded[2*k])
                        | (~tau_padded[2*k+2] & tau_padded[2*k+1] & tau_padded[2*k]);
        digit_negative[k] <= tau_padded[2*k+2] & ~(tau_padded[2*k+1] & tau_padded[2*k]);
      end
    end
  end

  // stage 4, phi + tau*(f + h) modulo 2^40 to six rows, and the low half of f(tau) = 2*(f + h) + r*tau[16] - f
  rows_t                 phase_rows;
  rows_t                 phase_tree;
  row_t                  digit_multiple;
  row_t                  negation;
  logic [MODEL_BITS-1:0] freq_double;
  logic [PHASE_OUT-1:0][MODEL_BITS-1:0] phase_sum_4;
  logic [HALF:0]         freq_low_4;
  logic [HALF-1:0]       freq_high_4;

  always_comb begin
    phase_rows = '0;
    negation = '0;
    for (int k = 0; k < DIGITS; k++) begin
      digit_multiple = ({RT_BITS{digit_once[k]}} & row_t'(freq_h_3))
                     | ({RT_BITS{digit_twice[k]}} & row_t'(freq_h_3) << 1);
      phase_rows[k] = (digit_negative[k] ? ~digit_multiple : digit_multiple) << (2 * k);
      negation[2*k] = digit_negative[k];
    end
    phase_rows[DIGITS] = negation;
    phase_rows[DIGITS+1] = row_t'(phase_1);
  end

  assign phase_tree = compress(phase_rows, DIGITS + 2, 3);
  assign freq_double = {freq_h_3[MODEL_BITS-2:0], rate_bit_3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_sum_4 <= '0;
      freq_low_4 <= '0;
      freq_high_4 <= '0;
    end else begin
      for (int j = 0; j < PHASE_OUT; j++) begin
        phase_sum_4[j] <= phase_tree[j][MODEL_BITS-1:0];
      end
      freq_low_4 <= {1'b0, freq_double[HALF-1:0]} - {1'b0, freq_1[HALF-1:0]};
      freq_high_4 <= freq_double[MODEL_BITS-1:HALF];
    end
  end

  // stage 5, phi(tau), and f(tau) with the borrow of its low half in an extra low bit
  rows_t                 phase_rows_5;
  rows_t                 phase_pair;
  logic [HALF:0]         freq_high_5;

  always_comb begin
    phase_rows_5 = '0;
    for (int j = 0; j < PHASE_OUT; j++) begin
      phase_rows_5[j] = row_t'(phase_sum_4[j]);
    end
  end

  assign phase_pair = compress(phase_rows_5, PHASE_OUT, 3);
  assign freq_high_5 = {freq_high_4, 1'b1} + {~freq_1[MODEL_BITS-1:HALF], ~freq_low_4[HALF]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_phase <= '0;
      out_freq <= '0;
    end else begin
      out_phase <= phase_pair[0][MODEL_BITS-1:0] + phase_pair[1][MODEL_BITS-1:0];
      out_freq <= {freq_high_5[HALF:1], freq_low_4[HALF-1:0]};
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
