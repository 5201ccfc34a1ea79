// Two vectoring CORDIC iterations on x and y, registered
module cpi_cordic_stage #(
  parameter int ITERATION = 0,
  parameter int Y_IN_BITS = 22,
  parameter int Y_MID_BITS = 22,
  parameter int Y_OUT_BITS = 22
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [21:0]                  x_in,
  input  logic signed [Y_IN_BITS-1:0]  y_in,
  output logic [1:0]                   negative,
  output logic [21:0]                  x_out,
  output logic signed [Y_OUT_BITS-1:0] y_out
);

  localparam int SECOND = ITERATION + 1;

  logic        [1:0]            positive;
  logic signed [21:0]           y_in_shifted;
  logic        [21:0]           x_in_shifted;
  logic        [21:0]           x_mid;
  logic signed [Y_MID_BITS-1:0] y_mid;
  logic signed [21:0]           y_mid_shifted;
  logic        [21:0]           x_mid_shifted;
  logic        [21:0]           x_next;
  logic signed [Y_OUT_BITS-1:0] y_next;

  // Each iteration adds or subtracts with one adder, as complement and carry in. x is never negative.
  assign negative[0] = y_in[Y_IN_BITS-1];
  assign positive[0] = ~negative[0];
  assign y_in_shifted = 22'(y_in) >>> ITERATION;
  assign x_in_shifted = x_in >> ITERATION;
  assign x_mid = x_in + (y_in_shifted ^ {22{negative[0]}}) + 22'(negative[0]);
  assign y_mid = Y_MID_BITS'(y_in) + Y_MID_BITS'(x_in_shifted ^ {22{positive[0]}}) + Y_MID_BITS'(positive[0]);

  assign negative[1] = y_mid[Y_MID_BITS-1];
  assign positive[1] = ~negative[1];
  assign y_mid_shifted = 22'(y_mid) >>> SECOND;
  assign x_mid_shifted = x_mid >> SECOND;
  assign x_next = x_mid + (y_mid_shifted ^ {22{negative[1]}}) + 22'(negative[1]);
  assign y_next = Y_OUT_BITS'(y_mid) + Y_OUT_BITS'(x_mid_shifted ^ {22{positive[1]}}) + Y_OUT_BITS'(positive[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_out <= '0;
      y_out <= '0;
    end else begin
      x_out <= x_next;
      y_out <= y_next;
    end
  end

endmodule
