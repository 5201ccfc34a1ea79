`timescale 1ns/1ps
// Directed tests of marfik_cpi at its ports, one test a run (+test=name)
module marfik_cpi_directed_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real APB_PERIOD = 20.0;
  localparam real SAMPLE_LEAD = 0.010;
  localparam real DRIVE_DELAY = 0.5;
  localparam int BLOCK_SYMBOLS = 36;
  localparam int APB_TIMEOUT = 400;
  localparam int SEQUENCE_TIMEOUT = 3000;
  localparam int FAILURES_SHOWN = 40;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PERIOD = 12'h008;
  localparam logic [11:0] REG_INIT_PHASE = 12'h00C;
  localparam logic [11:0] REG_INIT_FREQ = 12'h010;
  localparam logic [11:0] REG_INIT_RATE = 12'h014;
  localparam logic [11:0] REG_CMD = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_PASS_CYCLES = 12'h02C;
  localparam logic [11:0] REG_ERR_SHORT = 12'h030;
  localparam logic [11:0] REG_ERR_RESTART = 12'h03C;
  localparam logic [11:0] REG_BLOCKS = 12'h040;
  localparam logic [11:0] WEIGHT_BASE = 12'h800;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        pilot_valid = 1'b0;
  logic        pilot_ready;
  logic        pilot_start = 1'b0;
  logic [15:0] pilot_gap = '0;
  logic [9:0]  pilot_i = '0;
  logic [9:0]  pilot_q = '0;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [1:0]  result_kind;
  logic [7:0]  result_block;
  logic [95:0] result_data;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  marfik_cpi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_start(pilot_start),
    .pilot_gap(pilot_gap),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .result_valid(result_valid),
    .result_ready(result_ready),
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

  // failures
  string test_name = "";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= FAILURES_SHOWN) begin
      $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    end
  endtask

  task automatic finish_test();
    $display("DIRECTED %s %s (%0d failures)", errors == 0 ? "PASS" : "FAIL", test_name, errors);
    $finish;
  endtask

  // Each rising edge of core_clk and apb_pclk is preceded by a sample event
  // 10 ps earlier, where the bench reads the ports. Inputs are driven 0.5 ns
  // after a rising edge.
  longint core_cycle = 0;
  realtime last_rise = 0.0;
  event core_sample;
  event apb_sample;

  initial begin : core_clock
    forever begin
      #(CORE_PERIOD / 2.0 - SAMPLE_LEAD);
      ->core_sample;
      #(SAMPLE_LEAD);
      last_rise = $realtime;
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(3.0 - SAMPLE_LEAD);
    forever begin
      ->apb_sample;
      #(SAMPLE_LEAD);
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD / 2.0 - SAMPLE_LEAD);
    end
  end

  real time_limit = 1.0e6;

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > time_limit) begin
        fail($sformatf("the test did not end within %0.0f ns", time_limit));
        finish_test();
      end
    end
  end

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // ------------------------------------------------------------------
  // APB master

  longint apb_setup_edge = 0;
  bit apb_setup_seen = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int cycles;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_setup_edge = core_cycle;
    apb_setup_seen = 1'b1;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(apb_sample);
      cycles++;
      if (apb_pready || cycles > APB_TIMEOUT) break;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!apb_pready) begin
      fail($sformatf("APB %s of 0x%03h: no apb_pready in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
      error = 1'b1;
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write of 0x%08h to 0x%03h ended with apb_pslverr", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
  endtask

  // The first accesses after a core reset may end with apb_pslverr while the
  // core-reset status returns to the APB side. Such a write has no effect, so
  // it is repeated.
  task automatic first_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int attempts;
    attempts = 0;
    do begin
      apb_access(1'b1, address, data, unused, error);
      attempts++;
    end while (error && attempts < 4);
    if (error) fail($sformatf("four writes to 0x%03h after the core reset ended with apb_pslverr", address));
  endtask

  task automatic first_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int attempts;
    attempts = 0;
    do begin
      apb_access(1'b0, address, '0, data, error);
      attempts++;
    end while (error && attempts < 4);
    if (error) fail($sformatf("four reads of 0x%03h after the core reset ended with apb_pslverr", address));
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    wait_core_cycles(8);
  endtask

  task automatic power_on_reset();
    #1.0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100.0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    wait_core_cycles(8);
  endtask

  // ------------------------------------------------------------------
  // pilot link

  longint accept_edge = 0;

  // Offers one symbol from now on and returns after the edge that accepts it.
  task automatic offer_symbol(input bit start, input logic [15:0] gap, input logic [9:0] i, input logic [9:0] q);
    bit taken;
    pilot_valid = 1'b1;
    pilot_start = start;
    pilot_gap = gap;
    pilot_i = i;
    pilot_q = q;
    taken = 1'b0;
    while (!taken) begin
      @(core_sample);
      taken = pilot_ready;
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    accept_edge = core_cycle;
    pilot_valid = 1'b0;
    pilot_start = 1'b0;
  endtask

  // symbol s of a plain block, a fixed phase with a little spread
  task automatic offer_plain_block(input int block, input logic [15:0] gap);
    for (int s = 0; s < BLOCK_SYMBOLS; s++) begin
      offer_symbol(s == 0, gap, 10'(200 + 3 * s + 7 * block), 10'(120 - 2 * s + 5 * block));
    end
  endtask

  // the sequence of the block committed at accept_edge ends when pilot_ready rises again
  longint sequence_end_edge = 0;

  task automatic wait_sequence_end(input string what);
    longint committed;
    int cycles;
    committed = accept_edge;
    cycles = 0;
    do begin
      @(core_sample);
      cycles++;
    end while ((core_cycle < committed + 1 || !pilot_ready) && cycles < SEQUENCE_TIMEOUT);
    sequence_end_edge = core_cycle + 1;
    if (!pilot_ready) fail($sformatf("%s: pilot_ready still low %0d cycles after the commit", what, cycles));
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // ------------------------------------------------------------------
  // records taken on the result link

  bit collect = 1'b0;
  logic [107:0] taken_records [$];

  initial begin : result_collector
    forever begin
      @(core_sample);
      if (collect && result_valid && result_ready) begin
        taken_records.push_back({2'b00, result_kind, result_block, result_data});
      end
    end
  end

  function automatic string record_text(input logic [107:0] record);
    return $sformatf("kind %0d block %0d data %08h %08h %08h", record[105:104], record[103:96], record[95:64],
                     record[63:32], record[31:0]);
  endfunction

  // ------------------------------------------------------------------
  // Core reset between clock edges. The matched filter and the frame
  // demodulator sample pilot_ready and the result port at core_clk edges, so
  // these must change only at rising edges, also when core_rst_n falls
  // inside a cycle.

  bit edge_watch = 1'b0;
  bit hold_watch = 1'b0;
  string watch_case = "";
  logic        seen_ready;
  logic        seen_valid;
  logic [1:0]  seen_kind;
  logic [7:0]  seen_block;
  logic [95:0] seen_data;

  function automatic string port_changes(input logic ready_before, input logic valid_before,
                                         input logic [1:0] kind_before, input logic [7:0] block_before,
                                         input logic [95:0] data_before);
    string text;
    text = "";
    if (pilot_ready !== ready_before) text = {text, $sformatf(", pilot_ready %b -> %b", ready_before, pilot_ready)};
    if (result_valid !== valid_before) begin
      text = {text, $sformatf(", result_valid %b -> %b", valid_before, result_valid)};
    end
    if (result_kind !== kind_before) text = {text, $sformatf(", result_kind %0d -> %0d", kind_before, result_kind)};
    if (result_block !== block_before) begin
      text = {text, $sformatf(", result_block %0d -> %0d", block_before, result_block)};
    end
    if (result_data !== data_before) begin
      text = {text, $sformatf(", result_data %024h -> %024h", data_before, result_data)};
    end
    return text.len() > 2 ? text.substr(2, text.len() - 1) : text;
  endfunction

  always @(pilot_ready or result_valid or result_kind or result_block or result_data) begin
    if (edge_watch && $realtime != last_rise) begin
      fail($sformatf("%s: %s at %0.3f ns, %0.3f ns after a rising core_clk edge", watch_case,
                     port_changes(seen_ready, seen_valid, seen_kind, seen_block, seen_data), $realtime,
                     $realtime - last_rise));
    end
    seen_ready = pilot_ready;
    seen_valid = result_valid;
    seen_kind = result_kind;
    seen_block = result_block;
    seen_data = result_data;
  end

  always @(posedge pilot_ready or posedge result_valid) begin
    if (hold_watch) begin
      fail($sformatf("%s: %s rises while core_rst_n is held low", watch_case,
                     pilot_ready ? "pilot_ready" : "result_valid"));
    end
  end

  // After a core reset the first block is number 0 and no symbol of the
  // state before it survives. Its live coefficients are the start model and
  // stay on offer with result_ready low.
  task automatic first_block_on_offer(input string label, input int index, output logic [107:0] expected);
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [31:0] rate;
    logic [31:0] value;

    phase = 32'h1234_5678 + 32'(index) * 32'h0101_0101;
    frequency = 32'h0012_3457 + 32'(index);
    rate = 32'hFFF0_1235 - 32'(index);
    first_write(REG_INIT_PHASE, phase);
    reg_write(REG_INIT_FREQ, frequency);
    reg_write(REG_INIT_RATE, rate);
    reg_write(REG_CMD, 32'h1);
    reg_write(REG_CTRL, 32'h1);

    result_ready = 1'b0;
    offer_plain_block(0, 16'd1476);
    wait_sequence_end(label);
    expected = {4'd0, 8'd0, rate, frequency, phase};
    reg_read(REG_ERR_SHORT, value);
    if (value !== 32'd0) fail($sformatf("%s: ERR_SHORT reads %0d after the first block, expected 0", label, value));
    reg_read(REG_BLOCKS, value);
    if (value !== 32'd1) fail($sformatf("%s: BLOCKS reads %0d after the first block, expected 1", label, value));
    @(core_sample);
    if (!result_valid || {2'b00, result_kind, result_block, result_data} !== expected) begin
      fail($sformatf("%s: result_valid %b with %s on offer, expected %s", label, result_valid,
                     record_text({2'b00, result_kind, result_block, result_data}), record_text(expected)));
    end
  endtask

  task automatic core_reset_case(input real before_edge, input int index);
    logic [107:0] expected;
    logic        ready_before;
    logic        valid_before;
    logic [1:0]  kind_before;
    logic [7:0]  block_before;
    logic [95:0] data_before;
    real after_fall;
    string changes;

    watch_case = $sformatf("core_rst_n falling %0.3f ns before an edge", before_edge);
    first_block_on_offer({watch_case, ": set-up"}, index, expected);

    // the cycle of the fall, with the next start symbol offered and result_ready high for its edge
    @(posedge core_clk);
    #0.050;
    result_ready = 1'b1;
    pilot_valid = 1'b1;
    pilot_start = 1'b1;
    pilot_gap = 16'd1476;
    pilot_i = 10'd300;
    pilot_q = 10'd100;
    #(CORE_PERIOD - before_edge - 0.050);
    ready_before = pilot_ready;
    valid_before = result_valid;
    kind_before = result_kind;
    block_before = result_block;
    data_before = result_data;
    if (!ready_before || !valid_before) begin
      fail($sformatf("%s: set-up: pilot_ready %b and result_valid %b before the fall, expected both high", watch_case,
                     ready_before, valid_before));
    end
    core_rst_n = 1'b0;

    // just after the fall and just before the next edge, nothing has moved
    after_fall = before_edge < 0.1 ? before_edge / 2.0 : 0.050;
    #(after_fall);
    changes = port_changes(ready_before, valid_before, kind_before, block_before, data_before);
    if (changes != "") begin
      fail($sformatf("%s: %0.3f ns after the fall, %s", watch_case, after_fall, changes));
    end
    @(core_sample);
    changes = port_changes(ready_before, valid_before, kind_before, block_before, data_before);
    if (changes != "") begin
      fail($sformatf("%s: just before the first edge after the fall, %s", watch_case, changes));
    end

    // a record taken at that edge is the whole record that was on offer
    if (result_valid && {2'b00, result_kind, result_block, result_data} !== expected) begin
      fail($sformatf("%s: at the first edge after the fall the record taken is %s, expected %s", watch_case,
                     record_text({2'b00, result_kind, result_block, result_data}), record_text(expected)));
    end

    // from that edge on, both links are idle while the reset is held
    hold_watch = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    pilot_valid = 1'b0;
    pilot_start = 1'b0;
    if (pilot_ready || result_valid) begin
      fail($sformatf("%s: after the first edge after the fall pilot_ready %b and result_valid %b, expected low",
                     watch_case, pilot_ready, result_valid));
    end
    repeat (6) begin
      @(core_sample);
      if (pilot_ready || result_valid) begin
        fail($sformatf("%s: pilot_ready %b and result_valid %b while the reset is held", watch_case, pilot_ready,
                       result_valid));
      end
    end
    @(negedge core_clk);
    #1.0;
    hold_watch = 1'b0;
    core_rst_n = 1'b1;
    result_ready = 1'b0;
    wait_core_cycles(8);
  endtask

  task automatic run_core_reset_edges();
    real offsets [7] = '{0.6, 1.5, 2.9, 3.571, 4.7, 5.9, 7.0};
    logic [107:0] last_offer;
    time_limit = 2.0e5;
    power_on_reset();
    seen_ready = pilot_ready;
    seen_valid = result_valid;
    seen_kind = result_kind;
    seen_block = result_block;
    seen_data = result_data;
    edge_watch = 1'b1;
    foreach (offsets[k]) begin
      core_reset_case(offsets[k], k);
    end
    watch_case = "after the last core reset";
    first_block_on_offer(watch_case, $size(offsets), last_offer);
    edge_watch = 1'b0;
    $display("core_reset_edges: core_rst_n fell at %0d offsets inside a cycle", $size(offsets));
  endtask

  // ------------------------------------------------------------------
  // CTRL.WINDOW written while the tenth block's last symbol is due. The
  // runner gives the weights, the ten blocks and the records and registers
  // that the reference model gives with N = 8 and with N = 56 for the whole
  // tenth block.

  localparam int WINDOW_BLOCKS = 10;
  localparam int WINDOW_SYMBOLS = WINDOW_BLOCKS * BLOCK_SYMBOLS;
  localparam int WINDOW_RECORDS = 3 * WINDOW_BLOCKS;
  localparam int LONGEST_LEAD = 14;

  logic [63:0]  weight_words [256];
  logic [39:0]  window_symbols [WINDOW_SYMBOLS];
  logic [107:0] window_records [WINDOW_RECORDS];
  logic [95:0]  window_summary [5];

  task automatic load_window_data(input string folder);
    foreach (weight_words[k]) weight_words[k] = 'x;
    foreach (window_symbols[k]) window_symbols[k] = 'x;
    foreach (window_records[k]) window_records[k] = 'x;
    foreach (window_summary[k]) window_summary[k] = 'x;
    $readmemh({folder, "/weights.hex"}, weight_words);
    $readmemh({folder, "/window.sym"}, window_symbols);
    $readmemh({folder, "/window.exp"}, window_records);
    $readmemh({folder, "/window.sum"}, window_summary);
    if ($isunknown(weight_words[255]) || $isunknown(window_symbols[WINDOW_SYMBOLS - 1])
        || $isunknown(window_records[WINDOW_RECORDS - 1]) || $isunknown(window_summary[4])) begin
      fail({"missing or short data in ", folder});
      finish_test();
    end
  endtask

  task automatic offer_window_symbol(input int n);
    offer_symbol(window_symbols[n][36], window_symbols[n][35:20], window_symbols[n][19:10], window_symbols[n][9:0]);
  endtask

  // weights of N = 8 (words 0 to 7) and N = 56 (words 192 to 247), read back once
  task automatic load_weights();
    logic [31:0] value;
    int words [$];
    for (int k = 0; k < 8; k++) words.push_back(k);
    for (int k = 192; k < 248; k++) words.push_back(k);
    foreach (words[n]) begin
      for (int half = 0; half < 2; half++) begin
        reg_write(WEIGHT_BASE + 12'(8 * words[n] + 4 * half), weight_words[words[n]][32 * half +: 32]);
      end
    end
    foreach (words[n]) begin
      for (int half = 0; half < 2; half++) begin
        reg_read(WEIGHT_BASE + 12'(8 * words[n] + 4 * half), value);
        if (value !== weight_words[words[n]][32 * half +: 32]) begin
          fail($sformatf("weight word %0d half %0d reads 0x%08h, written 0x%08h", words[n], half, value,
                         weight_words[words[n]][32 * half +: 32]));
        end
      end
    end
  endtask

  // Returns 8 or 56 for an allowed outcome and 0 for any other.
  task automatic window_case(input int lead, output int outcome);
    logic [31:0] status;
    logic [31:0] restarts;
    longint target;
    int cycles;
    string label;
    bit records_good;
    logic [95:0] refined;
    string seen;
    string allowed;

    label = $sformatf("CTRL write set up %0d core_clk edges before the commit edge", lead);
    core_reset(3);
    first_write(REG_PERIOD, 32'd100);
    reg_write(REG_CTRL, 32'h7);
    taken_records.delete();
    result_ready = 1'b1;
    collect = 1'b1;

    // nine blocks at N = 56, then 35 symbols of the tenth
    for (int n = 0; n < WINDOW_SYMBOLS - 1; n++) begin
      offer_window_symbol(n);
    end

    // The write to WINDOW 0 is set up, and the 36th symbol is accepted lead
    // edges after the last core_clk edge before apb_psel rose.
    apb_setup_seen = 1'b0;
    fork
      reg_write(REG_CTRL, 32'h1);
      begin
        wait (apb_setup_seen);
        target = apb_setup_edge + lead;
        while (core_cycle < target - 1) begin
          @(posedge core_clk);
        end
        if ($realtime < last_rise + DRIVE_DELAY) #(last_rise + DRIVE_DELAY - $realtime);
        offer_window_symbol(WINDOW_SYMBOLS - 1);
        if (accept_edge != target) begin
          fail($sformatf("%s: set-up: the 36th symbol was accepted at edge %0d, not %0d", label, accept_edge, target));
        end
      end
    join

    wait_sequence_end(label);
    cycles = 0;
    while (taken_records.size() < WINDOW_RECORDS && cycles < 100) begin
      @(core_sample);
      cycles++;
    end
    collect = 1'b0;
    reg_read(REG_STATUS, status);
    reg_read(REG_ERR_RESTART, restarts);

    records_good = taken_records.size() == WINDOW_RECORDS;
    refined = '0;
    if (taken_records.size() > 0) refined = taken_records[taken_records.size() - 1][95:0];
    for (int r = 0; r < taken_records.size() && r < WINDOW_RECORDS; r++) begin
      if (taken_records[r] !== window_records[r]) begin
        records_good = 1'b0;
      end
    end

    outcome = 0;
    if (records_good && status === window_summary[0][31:0] && restarts === window_summary[1][31:0]) outcome = 8;
    if (records_good && status === window_summary[2][31:0] && restarts === window_summary[3][31:0]) outcome = 56;
    if (outcome == 0) begin
      seen = $sformatf("STATUS.H %0d, ERR_RESTART %0d, refined record %08h %08h %08h, %0d of %0d records as the model",
                       status[15:8], restarts, refined[95:64], refined[63:32], refined[31:0], matching_records(),
                       WINDOW_RECORDS);
      allowed = $sformatf("N = 8 for the whole block (H %0d, ERR_RESTART %0d) or N = 56 (H %0d, ERR_RESTART %0d)",
                          window_summary[0][15:8], window_summary[1][31:0], window_summary[2][15:8],
                          window_summary[3][31:0]);
      fail($sformatf("%s: %s, expected %s, with the refined record %08h %08h %08h", label, seen, allowed,
                     window_records[WINDOW_RECORDS - 1][95:64], window_records[WINDOW_RECORDS - 1][63:32],
                     window_records[WINDOW_RECORDS - 1][31:0]));
      if (refined === window_summary[4]) begin
        fail($sformatf("%s: the refined record is the model's fit with N = 8 and no restart", label));
      end
    end
  endtask

  function automatic int matching_records();
    int count;
    count = 0;
    for (int r = 0; r < taken_records.size() && r < WINDOW_RECORDS; r++) begin
      if (taken_records[r] === window_records[r]) count++;
    end
    return count;
  endfunction

  task automatic run_window_commit();
    string folder;
    string outcomes;
    int outcome;
    int short_count;
    int long_count;
    logic [31:0] id_value;
    time_limit = 2.0e6;
    if (!$value$plusargs("data=%s", folder)) begin
      fail("no +data folder");
      finish_test();
    end
    load_window_data(folder);
    power_on_reset();
    first_read(REG_ID, id_value);
    load_weights();

    outcomes = "";
    short_count = 0;
    long_count = 0;
    for (int lead = 1; lead <= LONGEST_LEAD; lead++) begin
      window_case(lead, outcome);
      outcomes = {outcomes, $sformatf(" %0d", outcome)};
      if (outcome == 8) short_count++;
      if (outcome == 56) long_count++;
    end
    $display("window_commit: window of the tenth block for a write set up 1 to %0d edges before the commit (0 where mixed):%s",
             LONGEST_LEAD, outcomes);

    // the sweep must reach a write served after the commit and one served before it
    if (short_count == 0 || long_count == 0) begin
      fail($sformatf("the sweep gave N = 8 %0d times and N = 56 %0d times, so it did not cross the commit",
                     short_count, long_count));
    end
  endtask

  // ------------------------------------------------------------------
  // PASS_CYCLES read over and over while the second block's sequence runs

  task automatic run_pass_cycles();
    int lanes;
    int expected;
    logic [31:0] value;
    logic [31:0] values [$];
    longint read_edges [$];
    bit block_done;
    longint commit_edge;
    int during;
    string listing;
    bit wrong;

    time_limit = 1.0e5;
    if (!$value$plusargs("lanes=%d", lanes)) begin
      fail("no +lanes");
      finish_test();
    end
    expected = 2016 / lanes;
    power_on_reset();
    first_read(REG_ID, value);
    if (value[7:0] != 8'(lanes)) fail($sformatf("ID gives LANES %0d, the package %0d", value[7:0], lanes));
    reg_read(REG_PASS_CYCLES, value);
    if (value !== 32'd0) fail($sformatf("PASS_CYCLES reads %0d after the reset, expected 0", value));

    result_ready = 1'b1;
    offer_plain_block(0, 16'd1476);
    wait_sequence_end("block 0");
    reg_read(REG_PASS_CYCLES, value);
    if (value !== 32'(expected)) begin
      fail($sformatf("PASS_CYCLES reads %0d after the first block, expected %0d", value, expected));
    end

    // reads from before block 1 opens until after its sequence ends
    block_done = 1'b0;
    fork
      begin
        wait_core_cycles(40);
        offer_plain_block(1, 16'd1476);
        commit_edge = accept_edge;
        wait_sequence_end("block 1");
        block_done = 1'b1;
      end
      begin
        int after;
        after = 0;
        while (after < 3) begin
          reg_read(REG_PASS_CYCLES, value);
          values.push_back(value);
          read_edges.push_back(core_cycle);
          if (block_done) after++;
        end
      end
    join

    listing = "";
    wrong = 1'b0;
    during = 0;
    foreach (values[k]) begin
      listing = {listing, $sformatf(" %0d", values[k])};
      if (values[k] !== 32'(expected)) wrong = 1'b1;
      if (read_edges[k] > commit_edge && read_edges[k] <= sequence_end_edge) during++;
    end
    $display("pass_cycles: %0d reads, %0d of them during the sequence (edges %0d to %0d):%s", values.size(), during,
             commit_edge, sequence_end_edge, listing);
    if (wrong) begin
      fail($sformatf("PASS_CYCLES reads%s while block 1 runs, expected %0d throughout", listing, expected));
    end
    if (during < 10) begin
      fail($sformatf("only %0d reads ended during the sequence of block 1, so the pass was not watched", during));
    end
  endtask

  // ------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "core_reset_edges": run_core_reset_edges();
      "window_commit": run_window_commit();
      "pass_cycles": run_pass_cycles();
      default: begin
        test_name = test_name == "" ? "none" : test_name;
        fail("unknown test");
      end
    endcase
    finish_test();
  end

endmodule
