// Reset synchronizer: asserted at once, released two edges after the port rises
module cpi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  output logic test_rst_n
);

  logic released;

  cpi_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // test mode passes the reset port straight through
  assign sync_rst_n = scan_mode ? rst_n : released;

  // Port registers take the functional reset at a clock edge, so the ports never change between edges. Only
  // test mode resets them directly.
  assign test_rst_n = ~scan_mode | rst_n;

endmodule
