`timescale 1ns/1ps
// Four-state reset check of marfik_cpi: no unknown control output after reset
module four_state_tb;

  localparam real CORE_PERIOD_NS = 7.142;
  localparam real APB_PERIOD_NS = 20.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int CHECK_APB_CYCLES = 400;
  localparam int READ_AT_APB_CYCLE = 40;
  localparam int READ_TIMEOUT = 200;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4D430104;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        pilot_ready;
  logic        result_valid;
  logic [1:0]  result_kind;
  logic [7:0]  result_block;
  logic [95:0] result_data;
  logic [7:0]  scan_out;

  marfik_cpi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pilot_valid(1'b0),
    .pilot_ready(pilot_ready),
    .pilot_start(1'b0),
    .pilot_gap(16'h0000),
    .pilot_i(10'h000),
    .pilot_q(10'h000),
    .result_valid(result_valid),
    .result_ready(1'b1),
    .result_kind(result_kind),
    .result_block(result_block),
    .result_data(result_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(APB_PERIOD_NS / 2) apb_pclk = ~apb_pclk;

  int errors = 0;
  int unknowns = 0;
  bit checking = 1'b0;

  // control outputs at every edge of either clock
  task automatic check_controls(string edge_name);
    logic [3:0] controls;
    controls = {pilot_ready, result_valid, apb_pready, apb_pslverr};
    if ($isunknown(controls)) begin
      if (unknowns < 20) begin
        $display("FOUR_STATE X at %0.3f ns on %s edge: pilot_ready %b result_valid %b apb_pready %b apb_pslverr %b",
                 $realtime, edge_name, pilot_ready, result_valid, apb_pready, apb_pslverr);
      end
      unknowns++;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check_controls("core_clk");
    end
  end

  always @(posedge apb_pclk) begin
    if (checking) begin
      check_controls("apb_pclk");
    end
  end

  // read of the ID register, driven just after the APB edges
  task automatic read_id();
    int waited;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = REG_ID;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READ_TIMEOUT);

    if (apb_pready !== 1'b1) begin
      $display("FOUR_STATE ERROR ID read got no apb_pready in %0d cycles", READ_TIMEOUT);
      errors++;
    end else if ($isunknown(apb_prdata) || apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE) begin
      $display("FOUR_STATE ERROR ID read 0x%h, apb_pslverr %b, expected 0x%h", apb_prdata, apb_pslverr, ID_VALUE);
      errors++;
    end else begin
      $display("FOUR_STATE ID 0x%h after %0d cycles", apb_prdata, waited);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // +spoil leaves the core reset released from time 0, which must be caught
  initial begin
    apb_presetn = 1'b0;
    core_rst_n = $test$plusargs("spoil") ? 1'b1 : 1'b0;
    if (core_rst_n) begin
      $display("FOUR_STATE spoiled: core_rst_n is never asserted");
    end

    // Both resets are released between edges, after both clocks have run for
    // several cycles with the resets asserted.
    repeat (RESET_APB_CYCLES) @(posedge apb_pclk);
    #3;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;

    repeat (READ_AT_APB_CYCLE) @(posedge apb_pclk);
    read_id();
    repeat (CHECK_APB_CYCLES - READ_AT_APB_CYCLE) @(posedge apb_pclk);

    if (unknowns > 0) begin
      $display("FOUR_STATE ERROR %0d clock edges with an unknown control output", unknowns);
      errors++;
    end
    if (errors == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL %0d", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #((RESET_APB_CYCLES + CHECK_APB_CYCLES + READ_TIMEOUT + 20) * APB_PERIOD_NS);
    $display("FOUR_STATE FAIL watchdog");
    $finish;
  end

endmodule
