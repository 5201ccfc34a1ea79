`timescale 1ns/1ps
// Scan shift through all eight chains of a marfik_cpi netlist
module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;

  logic        core_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        pilot_ready;
  logic        result_valid;
  logic [1:0]  result_kind;
  logic [7:0]  result_block;
  logic [95:0] result_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // In test mode the reset synchronizers pass the reset ports straight through,
  // so both resets are held released or every flop of their domain stays cleared.
  marfik_cpi dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .pilot_valid(1'b0),
    .pilot_ready(pilot_ready),
    .pilot_start(1'b0),
    .pilot_gap(16'h0000),
    .pilot_i(10'h000),
    .pilot_q(10'h000),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_kind(result_kind),
    .result_block(result_block),
    .result_data(result_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h00000000),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift rate, in phase
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) apb_pclk = ~apb_pclk;

  int cycles;
  int seed;

  // Each cycle drives scan_in while the clocks are low and prints scan_out just
  // before the rising edge, so a chain of length L shows scan_in L lines later.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2500;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 8);
      scan_in = 8'($random(seed));
      #(PERIOD_NS / 4);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #(PERIOD_NS * 5 / 8);
    end

    $display("SHIFT DONE");
    $finish;
  end

endmodule
