// Reset synchronizer: asserted at once, released two edges after the port rises
module cpi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  output logic edge_rst_n,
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

  // Port registers take the functional reset at a clock edge, so the ports never change between edges, and
  // only test mode resets them directly. Their D logic reads the synchronizer's own output rather than the
  // reset tree behind the test mux, which has no buffers before placement.
  assign edge_rst_n = released | scan_mode;
  assign test_rst_n = ~scan_mode | rst_n;

endmodule
