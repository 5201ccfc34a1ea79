// Rotation of one pilot symbol by the lane phase, in three stages (symbol, products, sums).
// Cosine and sine arrive signed, so the stages compute y_i = i*c + q*s and y_q = q*c - i*s as written, and
// nothing is left to negate in the sums or in the accumulator. Each product is a radix-4 Booth sum of five
// partial products, and the symbol stage registers the symbol already recoded into Booth digits, so the
// product stage starts from the digit selects.
module cpi_cmul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [9:0]  symbol_i,
  input  logic signed [9:0]  symbol_q,
  input  logic signed [10:0] cosine,
  input  logic signed [10:0] sine,
  output logic signed [20:0] rotated_i,
  output logic signed [20:0] rotated_q
);

  localparam int DIGITS = 5;

  // one Booth digit: the multiple (one or two times the factor) and its sign
  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  function automatic digit_t [DIGITS-1:0] recode(logic signed [9:0] symbol);
    digit_t [DIGITS-1:0] digits;
    logic   [2:0]        bits;
    for (int j = 0; j < DIGITS; j++) begin
      bits = {symbol[2*j+1], symbol[2*j], (j == 0) ? 1'b0 : symbol[2*j-1]};
      digits[j].negative = bits[2] & ~(bits[1] & bits[0]);
      digits[j].two = (bits == 3'b011) | (bits == 3'b100);
      digits[j].one = bits[1] ^ bits[0];
    end
    return digits;
  endfunction

  // A negative digit adds the complement of its multiple, and the missing one goes in at bit 2j.
  function automatic logic signed [20:0] partial(digit_t digit, logic signed [10:0] factor, int j);
    logic signed [11:0] multiple;
    multiple = digit.two ? 12'(factor) <<< 1 : digit.one ? 12'(factor) : '0;
    multiple = multiple ^ {12{digit.negative}};
    return 21'(multiple) <<< (2 * j);
  endfunction

  function automatic logic signed [20:0] product(digit_t [DIGITS-1:0] digits, logic signed [10:0] factor);
    logic [20:0] ones;
    ones = '0;
    for (int j = 0; j < DIGITS; j++) begin
      ones[2*j] = digits[j].negative;
    end
    return partial(digits[0], factor, 0) + partial(digits[1], factor, 1) + partial(digits[2], factor, 2)
         + partial(digits[3], factor, 3) + partial(digits[4], factor, 4) + signed'(ones);
  endfunction

  digit_t [DIGITS-1:0] digits_i;
  digit_t [DIGITS-1:0] digits_q;
  logic signed [10:0]  cosine_held;
  logic signed [10:0]  sine_held;

  logic signed [20:0]  product_ic;
  logic signed [20:0]  product_qs;
  logic signed [20:0]  product_qc;
  logic signed [20:0]  product_is;

  // symbol (E2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_i <= '0;
      digits_q <= '0;
      cosine_held <= '0;
      sine_held <= '0;
    end else begin
      digits_i <= recode(symbol_i);
      digits_q <= recode(symbol_q);
      cosine_held <= cosine;
      sine_held <= sine;
    end
  end

  // products (E3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_ic <= product(digits_i, cosine_held);
      product_qs <= product(digits_q, sine_held);
      product_qc <= product(digits_q, cosine_held);
      product_is <= product(digits_i, sine_held);
    end
  end

  // sums (E4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= product_ic + product_qs;
      rotated_q <= product_qc - product_is;
    end
  end

endmodule
