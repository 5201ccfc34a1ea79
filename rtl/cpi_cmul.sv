// Rotation of one pilot symbol by the lane phase, in two stages (products, then sums).
// The table gives cosine and sine as magnitudes with signs, so we multiply by the magnitudes and fold the
// signs into the sums: u_i = i*|c| + m*q*|s| and u_q = q*|c| - m*i*|s|, where m is -1 when exactly one of
// c and s is negative. Then y = -u when c is negative, else u, and the accumulator applies that last sign.
module cpi_cmul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [9:0]  symbol_i,
  input  logic signed [9:0]  symbol_q,
  input  logic        [9:0]  cosine_magnitude,
  input  logic        [9:0]  sine_magnitude,
  input  logic               cosine_negative,
  input  logic               sine_negative,
  output logic signed [20:0] rotated_i,
  output logic signed [20:0] rotated_q,
  output logic               negate_out
);

  logic signed [10:0] cosine;
  logic signed [10:0] sine;
  logic signed [19:0] product_ic;
  logic signed [19:0] product_qs;
  logic signed [19:0] product_qc;
  logic signed [19:0] product_is;
  logic               mixed;
  logic               matched;
  logic               negate;
  logic signed [20:0] addend_i;
  logic signed [20:0] addend_q;

  assign cosine = signed'({1'b0, cosine_magnitude});
  assign sine = signed'({1'b0, sine_magnitude});

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
      mixed <= 1'b0;
      negate <= 1'b0;
    end else begin
      product_ic <= 20'(symbol_i * cosine);
      product_qs <= 20'(symbol_q * sine);
      product_qc <= 20'(symbol_q * cosine);
      product_is <= 20'(symbol_i * sine);
      mixed <= cosine_negative ^ sine_negative;
      negate <= cosine_negative;
    end
  end

  // sums, each one adder with the subtraction as complement and carry in
  assign addend_i = 21'(product_qs) ^ {21{mixed}};
  assign matched = ~mixed;
  assign addend_q = 21'(product_is) ^ {21{matched}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
      negate_out <= 1'b0;
    end else begin
      rotated_i <= 21'(product_ic) + addend_i + 21'(mixed);
      rotated_q <= 21'(product_qc) + addend_q + 21'(matched);
      negate_out <= negate;
    end
  end

endmodule
