// Vectoring CORDIC that turns a block sum into its phase, one sum per cycle.
// A normalization stage shifts the sum into 17 bits and folds the left half-plane onto the right, then eight
// stages run two iterations each. The angle trails x and y by one stage, so its adder sees registered
// directions, and the last stage adds the final four directions and the rounding at once.
module cpi_cordic
  import cpi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [27:0] in_i,
  input  logic [27:0] in_q,
  input  logic [7:0]  in_tag,
  output logic        out_valid,
  output logic [15:0] out_angle,
  output logic [7:0]  out_tag
);

  localparam int STAGES = 8;

  // A[i] = round(2^20 * atan(2^-i) / (2 pi)), in 2^-20 cycle
  localparam logic [19:0] ATAN [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  // x and y are held narrower than the 24 bits of the arithmetic without changing any result. x never goes
  // negative and stays below 3*2^20 + 16, so 22 bits hold it. |y| never exceeds 2^20, and after iteration
  // i >= 1 it is at most x/2^(i-1) + i - 1, so y_bits(i) drops only copies of the sign.
  function automatic int y_bits(int iteration);
    longint bound;
    bound = 64'd1 << 20;
    if (iteration >= 2) begin
      bound = (((64'd3 << 20) + 64'd16) >> (iteration - 1)) + 64'(iteration - 1);
      if (bound > (64'd1 << 20)) begin
        bound = 64'd1 << 20;
      end
    end
    return $clog2(bound + 1) + 1;
  endfunction

  // change of z over a pair of iterations
  function automatic logic [19:0] angle_step(int iteration, logic [1:0] negative);
    logic [19:0] first_step;
    logic [19:0] second_step;
    first_step = negative[0] ? -ATAN[iteration] : ATAN[iteration];
    second_step = negative[1] ? -ATAN[iteration + 1] : ATAN[iteration + 1];
    return first_step + second_step;
  endfunction

  logic               cordic_clk;
  logic [STAGES:0]    valid;
  logic [STAGES:0][7:0] tag;

  logic [27:0]        magnitude_i;
  logic [27:0]        magnitude_q;
  logic [26:0]        magnitude;
  logic [3:0]         shift;
  logic signed [27:0] shifted_i;
  logic signed [27:0] shifted_q;
  logic [16:0]        start_x;
  logic signed [17:0] start_y;

  logic [16:0]        norm_x;
  logic signed [17:0] norm_y;
  logic               norm_flip;

  logic [STAGES:0][21:0]        x;
  logic [STAGES:0][21:0]        y;
  logic [STAGES-1:0][1:0]       negative;
  logic [STAGES-2:0][1:0]       turn;
  logic [STAGES-2:0][19:0]      z;
  logic [19:0]                  final_step;
  logic [19:0]                  final_angle;

  // clock
  cpi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | in_valid | (|valid)),
    .scan_mode(scan_mode),
    .gated_clk(cordic_clk)
  );

  // normalization (bit length of the larger of v and ~v)
  assign magnitude_i = in_i ^ {28{in_i[27]}};
  assign magnitude_q = in_q ^ {28{in_q[27]}};
  assign magnitude = magnitude_i[26:0] | magnitude_q[26:0];

  always_comb begin
    shift = 4'd0;
    for (int b = 16; b <= 26; b++) begin
      if (magnitude[b]) begin
        shift = 4'(b - 15);
      end
    end
  end

  assign shifted_i = signed'(in_i) >>> shift;
  assign shifted_q = signed'(in_q) >>> shift;

  // a sum in the left half-plane is negated and starts from half a cycle
  assign start_x = (shifted_i[16:0] ^ {17{in_i[27]}}) + 17'(in_i[27]);
  assign start_y = (shifted_q[17:0] ^ {18{in_i[27]}}) + 18'(in_i[27]);

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_x <= '0;
      norm_y <= '0;
      norm_flip <= 1'b0;
    end else begin
      norm_x <= start_x;
      norm_y <= start_y;
      norm_flip <= in_i[27];
    end
  end

  // valid and tag
  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      tag <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
      tag <= {tag[STAGES-1:0], in_tag};
    end
  end

  // iterations
  assign x[0] = {1'b0, norm_x, 4'b0};
  assign y[0] = {norm_y, 4'b0};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int Y_IN_BITS = y_bits(2 * s);
    localparam int Y_MID_BITS = y_bits(2 * s + 1);
    localparam int Y_OUT_BITS = y_bits(2 * s + 2);

    logic signed [Y_OUT_BITS-1:0] y_out;

    cpi_cordic_stage #(
      .ITERATION(2 * s),
      .Y_IN_BITS(Y_IN_BITS),
      .Y_MID_BITS(Y_MID_BITS),
      .Y_OUT_BITS(Y_OUT_BITS)
    ) u_stage (
      .clk(cordic_clk),
      .rst_n(rst_n),
      .x_in(x[s]),
      .y_in(Y_IN_BITS'(y[s])),
      .negative(negative[s]),
      .x_out(x[s+1]),
      .y_out(y_out)
    );

    assign y[s+1] = 22'(y_out);
  end

  // angle, one stage behind
  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      z <= '0;
    end else begin
      turn <= negative[STAGES-2:0];
      z[0] <= {norm_flip, 19'd0};
      for (int s = 1; s < STAGES - 1; s++) begin
        z[s] <= z[s-1] + angle_step(2 * s - 2, turn[s-1]);
      end
    end
  end

  // e = wrap16((z + 8) >>> 4)
  assign final_step = angle_step(2 * STAGES - 4, turn[STAGES-2])
                    + angle_step(2 * STAGES - 2, negative[STAGES-1])
                    + 20'd8;
  assign final_angle = z[STAGES-2] + final_step;

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_angle <= '0;
    end else begin
      out_angle <= final_angle[19:4];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

endmodule
