// Two-stage synchronizer for one level signal
module cpi_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;

  sg13g2_dfrbpq_1 u_first (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(d),
    .Q(first_q)
  );

  sg13g2_dfrbpq_1 u_second (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(first_q),
    .Q(q)
  );

endmodule
