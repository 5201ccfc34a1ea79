`timescale 1ns/1ps
// Top-level testbench of marfik_cpi against the reference model's cases
module marfik_cpi_tb;

  // case memories
  localparam int SYMBOL_DEPTH = 65536;
  localparam int RECORD_DEPTH = 16384;
  localparam int CONFIG_DEPTH = 4096;
  localparam int WRITE_DEPTH = 1024;

  localparam int BLOCK_SYMBOLS = 36;
  localparam int LIVE_UPDATE_LIMIT = 24;
  localparam int APB_TIMEOUT = 4000;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PERIOD = 12'h008;
  localparam logic [11:0] REG_INIT_PHASE = 12'h00C;
  localparam logic [11:0] REG_INIT_FREQ = 12'h010;
  localparam logic [11:0] REG_INIT_RATE = 12'h014;
  localparam logic [11:0] REG_CMD = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_MODEL_PHASE = 12'h020;
  localparam logic [11:0] REG_MODEL_FREQ = 12'h024;
  localparam logic [11:0] REG_MODEL_RATE = 12'h028;
  localparam logic [11:0] REG_PASS_CYCLES = 12'h02C;
  localparam logic [11:0] REG_ERR_SHORT = 12'h030;
  localparam logic [11:0] REG_ERR_ORPHAN = 12'h034;
  localparam logic [11:0] REG_ERR_PARITY = 12'h038;
  localparam logic [11:0] REG_ERR_RESTART = 12'h03C;
  localparam logic [11:0] REG_BLOCKS = 12'h040;
  localparam logic [11:0] PHASE_BASE = 12'h400;
  localparam logic [11:0] WEIGHT_BASE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4D430104;
  localparam logic [31:0] CTRL_RESET = 32'h00000007;
  localparam logic [31:0] PERIOD_RESET = 32'h000005C4;

  // offering modes on the pilot link
  localparam int OFFER_CONTINUOUS = 0;
  localparam int OFFER_PERIOD = 1;
  localparam int OFFER_RANDOM = 2;

  // record comparison modes
  localparam int COMPARE_OFF = 0;
  localparam int COMPARE_ALL = 1;
  localparam int COMPARE_PREFIX = 2;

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
  logic        result_ready = 1'b1;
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  real core_period = 7.142;
  real apb_period = 20.0;
  int unsigned seed = 1;
  bit keep_going = 1'b0;
  int errors = 0;
  real watchdog_ns = 2.0e5;
  string watchdog_note = "";

  // failures
  task automatic fail(input string message);
    errors++;
    $display("[%0.3f ns] check failed: %s", $realtime, message);
    if (!keep_going) begin
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  // random streams, one per consumer
  logic [31:0] pilot_random = 32'h1;
  logic [31:0] result_random = 32'h2;
  logic [31:0] apb_random = 32'h3;

  function automatic logic [31:0] step_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Each clock edge is preceded by a sample event 10 ps earlier. Monitors and
  // masters read the ports there, where every value has settled, and drive
  // their inputs at the falling edge.
  longint core_cycle = 0;
  longint apb_cycle = 0;
  event core_sample;
  event apb_sample;

  initial begin : core_clock
    real half;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    half = core_period / 2.0;
    forever begin
      #(half - 0.010);
      core_cycle = core_cycle + 1;
      ->core_sample;
      #0.010 core_clk = 1'b1;
      #(half) core_clk = 1'b0;
    end
  end

  // apb_pclk rises at 3 ns and every 20 ns after
  initial begin : apb_clock
    #(3.0 - 0.010);
    forever begin
      apb_cycle = apb_cycle + 1;
      ->apb_sample;
      #0.010 apb_pclk = 1'b1;
      #(apb_period / 2.0) apb_pclk = 1'b0;
      #(apb_period / 2.0 - 0.010);
    end
  end

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("[%0.3f ns] watchdog: run exceeded %0.0f ns%s", $realtime, watchdog_ns, watchdog_note);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    end
  end

  task automatic extend_watchdog(input real more_ns);
    watchdog_ns = $realtime + more_ns;
  endtask

  // ------------------------------------------------------------------
  // case files

  string case_name = "";
  logic [39:0]  symbols [SYMBOL_DEPTH];
  logic [107:0] records [RECORD_DEPTH];
  logic [43:0]  config_writes [CONFIG_DEPTH];
  logic [59:0]  block_writes [WRITE_DEPTH];
  logic [95:0]  summary [2];
  int symbol_count = 0;
  int record_count = 0;
  int config_count = 0;
  int block_write_count = 0;
  int case_blocks = 0;
  bit has_summary = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;

    foreach (symbols[k]) symbols[k] = '1;
    foreach (records[k]) records[k] = '1;
    foreach (config_writes[k]) config_writes[k] = '1;
    foreach (block_writes[k]) block_writes[k] = '1;
    summary[0] = '1;
    summary[1] = '1;

    if (!file_exists({base, ".cfg"})) fail({"missing case file ", base, ".cfg"});
    if (!file_exists({base, ".sym"})) fail({"missing case file ", base, ".sym"});
    if (!file_exists({base, ".exp"})) fail({"missing case file ", base, ".exp"});
    $readmemh({base, ".cfg"}, config_writes);
    $readmemh({base, ".sym"}, symbols);
    $readmemh({base, ".exp"}, records);
    if (file_exists({base, ".apb"})) begin
      $readmemh({base, ".apb"}, block_writes);
    end
    has_summary = file_exists({base, ".sum"});
    if (has_summary) begin
      $readmemh({base, ".sum"}, summary);
    end

    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_writes[config_count] != '1) config_count++;
    symbol_count = 0;
    while (symbol_count < SYMBOL_DEPTH && symbols[symbol_count] != '1) symbol_count++;
    record_count = 0;
    while (record_count < RECORD_DEPTH && records[record_count] != '1) record_count++;
    block_write_count = 0;
    while (block_write_count < WRITE_DEPTH && block_writes[block_write_count] != '1) block_write_count++;
    if (config_count == CONFIG_DEPTH || symbol_count == SYMBOL_DEPTH || record_count == RECORD_DEPTH
        || block_write_count == WRITE_DEPTH) begin
      fail({"case ", name, ": a list has no sentinel or does not fit"});
    end
    if (symbol_count == 0 || record_count == 0) begin
      fail({"case ", name, ": no symbols or no records"});
    end
    if (has_summary && summary[0] == '1) begin
      fail({"case ", name, ": empty summary file"});
    end

    case_blocks = 0;
    for (int n = 0; n < symbol_count; n++) begin
      if (symbols[n][36]) case_blocks++;
    end
    $display("case %s: %0d configuration writes, %0d symbols (%0d start symbols), %0d records, %0d writes between blocks%s",
             name, config_count, symbol_count, case_blocks, record_count, block_write_count,
             has_summary ? ", summary" : "");
  endtask

  // ------------------------------------------------------------------
  // bench copy of the framing and window rules

  int window_code = 3;
  int nominal_period = 1476;
  logic [31:0] init_phase_copy = '0;
  bit first_block = 1'b1;
  bit load_pending = 1'b0;
  int history = 0;

  bit block_open = 1'b0;
  int block_fill = 0;
  int open_gap = 0;
  int commits = 0;
  int shorts = 0;
  int orphans = 0;
  int restarts = 0;
  longint accepted_symbols = 0;
  longint last_accept_edge = 0;

  longint commit_edges [$];
  longint commit_ready_lows [$];
  int commit_outstanding [$];

  // per committed block since the last core reset
  int block_gaps [$];
  bit block_header [$];
  int live_residuals [$];
  bit live_applied [$];

  longint ready_low_samples = 0;
  longint records_taken = 0;
  longint total_records_taken = 0;

  int worst_latency = -1;
  int checked_latencies = 0;
  int unchecked_latencies = 0;

  // record comparison
  int compare_mode = COMPARE_OFF;
  int record_index = 0;

  // result link protocol
  bit result_waiting = 1'b0;
  logic [1:0]  held_kind = '0;
  logic [7:0]  held_block = '0;
  logic [95:0] held_data = '0;

  // pilot_ready edges
  bit last_pilot_ready = 1'b0;
  real ready_rise_time = 0.0;
  bit just_committed = 1'b0;
  bit in_sequence = 1'b0;
  longint sequence_start = 0;
  int worst_sequence = 0;

  bit reset_checks = 1'b0;
  bit apb_reset_checks = 1'b0;
  bit core_reset_sampled = 1'b0;

  // pilot_ready after a start symbol that drops a block
  bit drop_watch = 1'b0;
  int drop_low = 0;
  int drop_low_least = -1;
  int drop_low_most = -1;

  function automatic int window_length(input int code);
    case (code)
      0: return 8;
      1: return 16;
      2: return 32;
      default: return 56;
    endcase
  endfunction

  function automatic int saturate16(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int saturate20(input int value);
    return (value > 1048575) ? 1048575 : value;
  endfunction

  task automatic framing_reset();
    block_open = 1'b0;
    block_fill = 0;
    open_gap = 0;
    commits = 0;
    shorts = 0;
    orphans = 0;
    restarts = 0;
    history = 0;
    first_block = 1'b1;
    load_pending = 1'b0;
    window_code = 3;
    nominal_period = 1476;
    init_phase_copy = '0;
    commit_edges.delete();
    commit_ready_lows.delete();
    commit_outstanding.delete();
    block_gaps.delete();
    block_header.delete();
    live_residuals.delete();
    live_applied.delete();
    records_taken = 0;
    result_waiting = 1'b0;
    just_committed = 1'b0;
    in_sequence = 1'b0;
    drop_watch = 1'b0;
  endtask

  task automatic commit_block();
    int limit;
    block_open = 1'b0;
    limit = nominal_period * (4 + window_length(window_code)) / 4;
    if (first_block) begin
      history = 1;
      first_block = 1'b0;
    end else if (open_gap > limit) begin
      history = 1;
      restarts = saturate16(restarts + 1);
    end else if (history < 56) begin
      history++;
    end
    commit_edges.push_back(core_cycle);
    commit_ready_lows.push_back(ready_low_samples);
    commit_outstanding.push_back(3 * commits - int'(records_taken));
    block_gaps.push_back(open_gap);
    block_header.push_back(open_gap > nominal_period);
    commits++;
    just_committed = 1'b1;
    in_sequence = 1'b1;
    sequence_start = core_cycle;
    if (load_pending) begin
      load_pending = 1'b0;
      first_block = 1'b1;
      history = 0;
    end
  endtask

  task automatic pilot_accept();
    accepted_symbols++;
    last_accept_edge = core_cycle;
    if (pilot_start) begin
      if (block_open) begin
        drop_watch = 1'b1;
        drop_low = 0;
        shorts = saturate16(shorts + 1);
        open_gap = saturate20(open_gap + int'(pilot_gap));
      end else begin
        open_gap = int'(pilot_gap);
      end
      block_open = 1'b1;
      block_fill = 1;
    end else if (block_open) begin
      block_fill++;
    end else begin
      orphans = saturate16(orphans + 1);
    end
    if (block_open && block_fill == BLOCK_SYMBOLS) begin
      commit_block();
    end
  endtask

  task automatic take_record();
    logic [107:0] expected;
    int latency;
    longint ready_lows;
    int outstanding;

    records_taken++;
    total_records_taken++;

    if (result_kind == 2'd0) begin
      if (commit_edges.size() == 0) begin
        fail($sformatf("live coefficient record for block %0d without a committed block", result_block));
      end else begin
        latency = int'(core_cycle - commit_edges.pop_front());
        ready_lows = commit_ready_lows.pop_front();
        outstanding = commit_outstanding.pop_front();
        if (ready_lows == ready_low_samples && outstanding == 0) begin
          checked_latencies++;
          if (latency > worst_latency) worst_latency = latency;
          if (latency > LIVE_UPDATE_LIMIT) begin
            fail($sformatf("block %0d: live update took %0d cycles, limit %0d", result_block, latency,
                           LIVE_UPDATE_LIMIT));
          end
        end else begin
          unchecked_latencies++;
        end
      end
    end
    if (result_kind == 2'd1) begin
      live_residuals.push_back(int'($signed(result_data[79:64])));
      live_applied.push_back(result_data[80]);
    end

    if (compare_mode != COMPARE_OFF) begin
      if (record_index >= record_count) begin
        fail($sformatf("case %s: unexpected record %0d (kind %0d block %0d data %h) after the last expected one",
                       case_name, record_index, result_kind, result_block, result_data));
      end else begin
        expected = records[record_index];
        if (expected[105:104] != result_kind || expected[103:96] != result_block || expected[95:0] != result_data) begin
          $display("case %s record %0d: expected kind %0d block %0d data %024h", case_name, record_index,
                   expected[105:104], expected[103:96], expected[95:0]);
          $display("case %s record %0d:      got kind %0d block %0d data %024h", case_name, record_index,
                   result_kind, result_block, result_data);
          $display("  fields [95:64] [63:32] [31:0]: expected %08h %08h %08h, got %08h %08h %08h",
                   expected[95:64], expected[63:32], expected[31:0], result_data[95:64], result_data[63:32],
                   result_data[31:0]);
          fail($sformatf("case %s: record %0d differs from the model", case_name, record_index));
        end
        record_index++;
      end
    end
  endtask

  // core-side monitor
  initial begin : core_monitor
    forever begin
      @(core_sample);
      if (pilot_ready && !last_pilot_ready) ready_rise_time = $realtime;
      last_pilot_ready = pilot_ready;

      // pilot_ready falls in the cycle after a block's 36th symbol
      if (just_committed && core_rst_n && pilot_ready) fail("pilot_ready is high in the cycle after a block was committed");
      just_committed = 1'b0;
      if (in_sequence && pilot_ready) begin
        in_sequence = 1'b0;
        if (int'(core_cycle - sequence_start) > worst_sequence) worst_sequence = int'(core_cycle - sequence_start);
      end

      // The port registers change only at core_clk edges, so at the first sample after core_rst_n falls they
      // may still hold what the last edge gave them.
      if (!core_rst_n) begin
        if (reset_checks && core_reset_sampled && pilot_ready) fail("pilot_ready is high during the core reset");
        if (reset_checks && core_reset_sampled && result_valid) fail("result_valid is high during the core reset");
        result_waiting = 1'b0;
      end else begin
        if (!result_ready) ready_low_samples++;
        if (drop_watch && pilot_ready) begin
          drop_watch = 1'b0;
          if (drop_low_least < 0 || drop_low < drop_low_least) drop_low_least = drop_low;
          if (drop_low > drop_low_most) drop_low_most = drop_low;
        end else if (drop_watch) begin
          drop_low++;
        end
        if (pilot_valid && pilot_ready) pilot_accept();

        if (result_waiting) begin
          if (!result_valid) begin
            fail("result_valid fell before the record was taken");
          end else if (result_kind != held_kind || result_block != held_block || result_data != held_data) begin
            fail("a result record changed before it was taken");
          end
        end
        if (result_valid && result_ready) begin
          take_record();
          result_waiting = 1'b0;
        end else begin
          result_waiting = result_valid;
          held_kind = result_kind;
          held_block = result_block;
          held_data = result_data;
        end
      end
      core_reset_sampled = !core_rst_n;
    end
  end

  // APB-side monitor
  initial begin : apb_monitor
    forever begin
      @(apb_sample);
      if (apb_reset_checks && !apb_presetn && apb_pready) fail("apb_pready is high during the APB reset");
    end
  end

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    compare_mode = COMPARE_OFF;
    framing_reset();
  endtask

  // released 1 ns after a falling edge, away from the sampling edges
  task automatic core_reset_release();
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    #1.0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    framing_reset();
    #100.0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    core_reset_release();
    wait_core_cycles(8);
    reset_checks = 1'b1;
    apb_reset_checks = 1'b1;
  endtask

  // apb_presetn rises 1 ns after a rising edge of apb_pclk
  task automatic apb_reset_release();
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // APB master

  // One process runs every access and its checks, so that this code exists
  // once. A request starts at the next falling edge of apb_pclk, or at once
  // with apb_request_now set. Every write that ends without an error updates
  // the bench copy of the window and counter rules.
  localparam int RULE_ANY = 0;
  localparam int RULE_OK = 1;
  localparam int RULE_ERROR = 2;

  bit          apb_pending = 1'b0;
  bit          apb_owned = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit          apb_request_now = 1'b0;
  int          apb_request_rule = RULE_ANY;
  bit          apb_request_compare = 1'b0;
  logic [31:0] apb_request_expected = '0;
  string       apb_request_what = "";
  logic [31:0] apb_response_data = '0;
  bit          apb_response_error = 1'b0;
  bit          apb_response_aborted = 1'b0;
  int          apb_response_cycles = 0;
  real         apb_setup_time = 0.0;
  real         apb_end_time = 0.0;
  longint      apb_end_cycle = 0;

  task automatic track_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      REG_CTRL: window_code = int'(data[2:1]);
      REG_PERIOD: nominal_period = int'(data[15:0]);
      REG_INIT_PHASE: init_phase_copy = data;
      REG_ERR_SHORT: shorts = 0;
      REG_ERR_ORPHAN: orphans = 0;
      REG_ERR_RESTART: restarts = 0;
      REG_CMD: begin
        if (data[0] && block_open) begin
          load_pending = 1'b1;
        end else if (data[0]) begin
          first_block = 1'b1;
          history = 0;
        end
      end
      default: begin
      end
    endcase
  endtask

  initial begin : apb_master
    string access;
    forever begin
      wait (apb_pending);
      if (!apb_request_now) @(negedge apb_pclk);
      if (apb_request_write) access = $sformatf("APB write of 0x%03h", apb_request_address);
      else access = $sformatf("APB read of 0x%03h", apb_request_address);

      // setup phase
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : step_random(apb_random);
      apb_response_data = '0;
      apb_response_error = 1'b0;
      apb_response_aborted = 1'b0;
      apb_response_cycles = 0;
      apb_setup_time = $realtime;
      @(apb_sample);
      @(negedge apb_pclk);

      // access phase, cut short by an APB reset
      apb_penable = 1'b1;
      forever begin
        @(apb_sample);
        apb_response_cycles++;
        if (!apb_presetn) begin
          apb_response_aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          apb_response_data = apb_prdata;
          apb_response_error = apb_pslverr;
          break;
        end
        if (apb_response_cycles > APB_TIMEOUT) begin
          fail($sformatf("%s hangs: no apb_pready in %0d cycles", access, APB_TIMEOUT));
          apb_response_aborted = 1'b1;
          break;
        end
      end
      apb_end_time = $realtime;
      apb_end_cycle = apb_cycle;
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;

      // checks
      if (apb_request_write && !apb_response_error && !apb_response_aborted) begin
        track_write(apb_request_address, apb_request_data);
      end
      if (apb_request_rule == RULE_OK && (apb_response_error || apb_response_aborted)) begin
        fail($sformatf("%s%s%s ended with apb_pslverr", apb_request_what, apb_request_what == "" ? "" : ": ", access));
      end
      if (apb_request_rule == RULE_ERROR && !apb_response_error && !apb_response_aborted) begin
        fail($sformatf("%s%s%s ended without apb_pslverr", apb_request_what, apb_request_what == "" ? "" : ": ", access));
      end
      if (apb_request_compare && apb_response_data !== apb_request_expected) begin
        fail($sformatf("%s%s%s gave 0x%08h, expected 0x%08h", apb_request_what, apb_request_what == "" ? "" : ": ",
                       access, apb_response_data, apb_request_expected));
      end
      apb_pending = 1'b0;
    end
  end

  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] data, input int rule,
                             input bit compare, input logic [31:0] expected, input string what);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_rule = rule;
    apb_request_compare = compare;
    apb_request_expected = expected;
    apb_request_what = what;
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  // for the owner of the bus and for timed accesses
  task automatic apb_unchecked(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now);
    apb_request_now = now;
    apb_request(write, address, data, RULE_ANY, 1'b0, '0, "");
  endtask

  task automatic apb_op(input bit write, input logic [11:0] address, input logic [31:0] data, input int rule,
                        input bit compare, input logic [31:0] expected, input string what);
    wait (!apb_owned && !apb_pending);
    apb_request_now = 1'b0;
    apb_request(write, address, data, rule, compare, expected, what);
    if (apb_response_aborted) apb_response_error = 1'b1;
  endtask

  task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_op(write, address, data, RULE_ANY, 1'b0, '0, "");
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_op(1'b1, address, data, RULE_OK, 1'b0, '0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_op(1'b0, address, '0, RULE_OK, 1'b0, '0, "");
    data = apb_response_data;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_op(1'b0, address, '0, RULE_OK, 1'b1, expected, what);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    apb_op(write, address, data, RULE_ERROR, 1'b0, '0, what);
  endtask

  // The first accesses after a core reset may still end with apb_pslverr
  // while the core-reset status returns through its synchronizer. The first
  // read served must give the expected value.
  int refused_after_reset = 0;

  task automatic read_after_reset(input logic [11:0] address, input logic [31:0] expected, input string what,
                                  input bit compare = 1'b1);
    int attempts;
    attempts = 0;
    do begin
      apb_call(1'b0, address, '0);
      attempts++;
      if (apb_response_error) refused_after_reset++;
    end while (apb_response_error && attempts < 4);
    if (apb_response_error) begin
      fail($sformatf("%s: four reads of 0x%03h after the core reset ended with apb_pslverr", what, address));
    end else if (compare && apb_response_data != expected) begin
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, apb_response_data, address, expected));
    end
  endtask

  task automatic replay_config(input bit registers_only);
    for (int k = 0; k < config_count; k++) begin
      if (!registers_only || config_writes[k][43:32] < PHASE_BASE) begin
        reg_write(config_writes[k][43:32], config_writes[k][31:0]);
      end
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 2000) fail("STATUS.BUSY never clears");
    end while (status[0]);
  endtask

  // ------------------------------------------------------------------
  // pilot driver

  bit drive_stop = 1'b0;
  bit junk_when_idle = 1'b0;
  int stalled_starts = 0;
  int stalled_symbols = 0;
  int scheduled_starts = 0;

  task automatic pilot_idle();
    logic [31:0] junk;
    pilot_valid = 1'b0;
    if (junk_when_idle) begin
      junk = step_random(pilot_random);
      pilot_start = junk[0];
      pilot_gap = junk[16:1];
      pilot_i = junk[26:17];
      pilot_q = {junk[31:27], junk[4:0]};
    end
  endtask

  task automatic pilot_drive(input logic [39:0] word);
    pilot_valid = 1'b1;
    pilot_start = word[36];
    pilot_gap = word[35:20];
    pilot_i = word[19:10];
    pilot_q = word[9:0];
  endtask

  // One process offers every symbol. A request either replays the case from
  // symbol drive_first (offering mode drive_mode) or offers drive_count
  // plain symbols, the first with a start flag if drive_plain_start is set.
  localparam int OFFER_PLAIN = 3;
  localparam int OFFER_DROPS = 4;
  localparam int OFFER_SWEEP = 5;

  // pauses before the start symbols that drop a block, by length in cycles
  localparam int LONGEST_DROP_PAUSE = 20;
  int drop_pauses [LONGEST_DROP_PAUSE + 1];
  int dropping_starts = 0;

  // Drop sweep of open blocks of up to SWEEP_LONGEST symbols, each dropped after sweep_pause idle cycles. A
  // point (length, pause) counts once the block that its start symbol opened is committed.
  localparam int SWEEP_LONGEST = 9;
  localparam int SWEEP_PAUSES = 3;
  localparam int SWEEP_POINT_CYCLES = 4000;
  int sweep_end = 0;
  int sweep_pause = 0;
  int sweep_drops = 0;
  int sweep_length = 0;
  int sweep_points [SWEEP_LONGEST + 1][SWEEP_PAUSES];

  bit          drive_pending = 1'b0;
  int          drive_mode = OFFER_CONTINUOUS;
  int          drive_period = 0;
  int          drive_first = 0;
  bit          drive_check = 1'b0;
  int          drive_count = 0;
  bit          drive_plain_start = 1'b0;
  logic [15:0] drive_plain_gap = '0;

  initial begin : pilot_driver
    logic [39:0] word;
    longint last_start;
    int start_index;
    int write_index;
    int last_symbol;
    bit ready_first;
    bit on_time;
    bit withdrawn;
    bit stopped;
    bit first_sample;
    logic [31:0] chance;
    int place;
    int pause;
    bit burst;
    bit dropping;
    longint open_edge;

    forever begin
      wait (drive_pending);
      place = 0;
      burst = 1'b1;
      last_start = -1;
      start_index = 0;
      write_index = 0;
      stopped = 1'b0;
      if (drive_mode == OFFER_PLAIN) begin
        last_symbol = drive_count;
      end else begin
        last_symbol = (drive_mode == OFFER_SWEEP) ? sweep_end : symbol_count;
        for (int n = 0; n < drive_first; n++) begin
          if (symbols[n][36]) start_index++;
        end
        while (write_index < block_write_count && int'(block_writes[write_index][59:44]) < start_index) write_index++;
      end

      @(negedge core_clk);
      for (int n = (drive_mode == OFFER_PLAIN) ? 0 : drive_first; n < last_symbol && !stopped && !drive_stop; n++) begin
        if (drive_mode == OFFER_PLAIN) begin
          word = {3'b000, drive_plain_start && n == 0, drive_plain_gap, 10'(n * 37), 10'(n * 91 + 5)};
        end else begin
          word = symbols[n];
        end
        on_time = 1'b0;

        // writes listed for this start symbol, then the block period
        if (word[36] && drive_mode != OFFER_PLAIN) begin
          while (write_index < block_write_count && int'(block_writes[write_index][59:44]) == start_index) begin
            pilot_idle();
            wait_not_busy();
            if (block_open) $display("note: block still open before the write listed for start %0d", start_index);
            reg_write(block_writes[write_index][43:32], block_writes[write_index][31:0]);
            write_index++;
            @(negedge core_clk);
          end
          if (drive_mode == OFFER_PERIOD && last_start >= 0) begin
            pilot_idle();
            if (core_cycle <= last_start + drive_period - 1) on_time = 1'b1;
            while (core_cycle < last_start + drive_period - 1) begin
              @(negedge core_clk);
              pilot_idle();
            end
            if (on_time) scheduled_starts++;
          end
          start_index++;
        end

        // random pauses
        if (drive_mode == OFFER_RANDOM) begin
          chance = step_random(pilot_random);
          if (chance[1:0] == 2'd0) begin
            repeat (1 + int'(chance[4:2])) begin
              pilot_idle();
              @(negedge core_clk);
            end
          end else if (chance[9:5] == 5'd0) begin
            repeat (20 + int'(chance[16:10])) begin
              pilot_idle();
              @(negedge core_clk);
            end
          end
        end

        // Pauses of 0 to 20 cycles before each start symbol that drops a block, taken in turn. Every second
        // block has gaps of 0 to 3 cycles in its first twelve symbols, the others come back to back.
        if (drive_mode == OFFER_DROPS) begin
          if (word[36]) begin
            place = 0;
            burst = !burst;
            if (block_open) begin
              pause = (dropping_starts * 8) % (LONGEST_DROP_PAUSE + 1);
              drop_pauses[pause]++;
              dropping_starts++;
              repeat (pause) begin
                pilot_idle();
                @(negedge core_clk);
              end
            end
          end else begin
            place++;
          end
          chance = step_random(pilot_random);
          if (!burst && place > 0 && place < 12) begin
            repeat (int'(chance[1:0])) begin
              pilot_idle();
              @(negedge core_clk);
            end
          end
        end

        // In the drop sweep every symbol comes back to back, but for sweep_pause idle cycles before each start
        // symbol that drops a block.
        dropping = 1'b0;
        if (drive_mode == OFFER_SWEEP && word[36] && block_open) begin
          dropping = 1'b1;
          open_edge = last_accept_edge;
          sweep_length = block_fill;
          sweep_drops++;
          watchdog_note = $sformatf(" in the drop sweep, at a block of %0d symbols dropped after %0d idle cycles",
                                    block_fill, sweep_pause);
          $display("drop sweep: start symbol after a block of %0d symbols and %0d idle cycles", block_fill,
                   sweep_pause);
          extend_watchdog(real'(SWEEP_POINT_CYCLES) * core_period);
          repeat (sweep_pause) begin
            pilot_idle();
            @(negedge core_clk);
          end
        end

        // The offer stays until pilot_ready takes it. In random mode it is
        // pulled back now and then while pilot_ready is low.
        first_sample = 1'b1;
        withdrawn = 1'b0;
        ready_first = 1'b0;
        pilot_drive(word);
        forever begin
          @(core_sample);
          if (first_sample) ready_first = pilot_ready;
          first_sample = 1'b0;
          if (pilot_valid && pilot_ready) break;
          @(negedge core_clk);
          if (drive_stop) begin
            stopped = 1'b1;
            break;
          end
          chance = step_random(pilot_random);
          if (drive_mode == OFFER_RANDOM && !withdrawn && chance[3:0] == 4'd0) begin
            pilot_idle();
            withdrawn = 1'b1;
          end else begin
            pilot_drive(word);
            withdrawn = 1'b0;
          end
        end
        if (!stopped) begin
          @(negedge core_clk);
          if (!ready_first) begin
            stalled_symbols++;
            if (word[36] && on_time) stalled_starts++;
            if (drive_check && (!word[36] || on_time)) begin
              fail($sformatf("pilot_ready low when symbol %0d%s was offered at the block period of %0d cycles", n,
                             word[36] ? " (a start symbol)" : "", drive_period));
            end
          end
          if (word[36]) last_start = last_accept_edge;

          // drop sweep points
          if (dropping && last_accept_edge != open_edge + sweep_pause + 1) begin
            fail($sformatf("drop sweep: start symbol after a block of %0d symbols taken after %0d idle cycles, offered after %0d",
                           sweep_length, last_accept_edge - open_edge - 1, sweep_pause));
          end
          if (drive_mode == OFFER_SWEEP && sweep_length > 0 && !block_open) begin
            if (sweep_length <= SWEEP_LONGEST) sweep_points[sweep_length][sweep_pause]++;
            sweep_length = 0;
          end
        end
      end
      pilot_idle();
      drive_pending = 1'b0;
    end
  end

  task automatic drive_case(input int mode, input int period, input int first_symbol, input bit check_ready);
    drive_mode = mode;
    drive_period = period;
    drive_first = first_symbol;
    drive_check = check_ready;
    drive_pending = 1'b1;
    wait (!drive_pending);
  endtask

  task automatic offer_plain(input int count, input bit start, input logic [15:0] gap);
    drive_mode = OFFER_PLAIN;
    drive_count = count;
    drive_plain_start = start;
    drive_plain_gap = gap;
    drive_check = 1'b0;
    drive_pending = 1'b1;
    wait (!drive_pending);
  endtask

  // ------------------------------------------------------------------
  // result_ready

  int ready_mode = 0;

  initial begin : result_ready_driver
    int run_left;
    bit level;
    logic [31:0] chance;
    run_left = 0;
    level = 1'b1;
    forever begin
      @(negedge core_clk);
      if (ready_mode == 0) begin
        result_ready = 1'b1;
      end else begin
        if (run_left == 0) begin
          chance = step_random(result_random);
          level = !level;
          // now and then longer than a block, so that the result queue fills
          if (level) begin
            run_left = 1 + int'(chance[5:0]);
          end else if (chance[12:8] == 5'd0) begin
            run_left = 700 + int'(chance[22:13]);
          end else if (chance[12:10] == 3'd0) begin
            run_left = 100 + int'(chance[20:13]);
          end else begin
            run_left = 1 + int'(chance[3:0]);
          end
        end
        run_left--;
        result_ready = level;
      end
    end
  end

  // ------------------------------------------------------------------
  // shared checks

  task automatic wait_commit(input int target);
    while (commits < target) @(core_sample);
  endtask

  task automatic check_value(input logic [31:0] value, input logic [31:0] expected, input string what);
    if (value != expected) fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // counters against the framing rules and the model
  task automatic check_counters();
    logic [31:0] value [5];
    logic [31:0] status;
    logic [11:0] address [5];
    string name [5];
    address = '{REG_ERR_SHORT, REG_ERR_ORPHAN, REG_ERR_PARITY, REG_ERR_RESTART, REG_BLOCKS};
    name = '{"ERR_SHORT", "ERR_ORPHAN", "ERR_PARITY", "ERR_RESTART", "BLOCKS"};
    wait_not_busy();
    for (int k = 0; k < 5; k++) reg_read(address[k], value[k]);
    reg_read(REG_STATUS, status);
    check_value(value[0], shorts, "ERR_SHORT (framing rules)");
    check_value(value[1], orphans, "ERR_ORPHAN (framing rules)");
    check_value(value[3], restarts, "ERR_RESTART (window rules)");
    check_value(value[4], commits, "BLOCKS (committed blocks)");
    check_value(32'(status[15:8]), history, "STATUS history count");
    if (commits > 0) check_value(32'(status[23:16]), 32'((commits - 1) % 256), "STATUS newest block");
    if (has_summary) begin
      for (int k = 0; k < 4; k++) check_value(value[k], 32'(summary[0][95 - 16 * k -: 16]), {name[k], " (model)"});
      check_value(value[4], summary[0][31:0], "BLOCKS (model)");
      $display("case %s: counters match the summary (short %0d, orphan %0d, parity %0d, restart %0d, blocks %0d)",
               case_name, value[0], value[1], value[2], value[3], value[4]);
    end
  endtask

  // The residual step from one tracked block to the next must look the same
  // across a frame header as inside a frame. We compare the mean step over
  // header blocks with the spread of the in-frame steps.
  task automatic check_header_continuity();
    int count_frame;
    int count_header;
    real sum_frame;
    real sum_square_frame;
    real sum_header;
    real worst_header;
    real mean_frame;
    real spread_frame;
    real mean_header;
    real bound;
    int step;

    count_frame = 0;
    count_header = 0;
    sum_frame = 0.0;
    sum_square_frame = 0.0;
    sum_header = 0.0;
    worst_header = 0.0;
    for (int b = 1; b < live_residuals.size() && b < block_gaps.size(); b++) begin
      if (live_applied[b] && live_applied[b - 1]) begin
        step = live_residuals[b] - live_residuals[b - 1];
        if (step >= 32768) step -= 65536;
        if (step < -32768) step += 65536;
        if (block_header[b]) begin
          count_header++;
          sum_header += real'(step);
          if ((step < 0 ? -step : step) > worst_header) worst_header = real'(step < 0 ? -step : step);
        end else begin
          count_frame++;
          sum_frame += real'(step);
          sum_square_frame += real'(step) * real'(step);
        end
      end
    end
    if (count_header == 0 || count_frame < 2) begin
      fail($sformatf("case %s: no tracked header block to check (%0d header, %0d in-frame steps)", case_name,
                     count_header, count_frame));
    end else begin
      mean_frame = sum_frame / count_frame;
      spread_frame = sum_square_frame / count_frame - mean_frame * mean_frame;
      spread_frame = (spread_frame > 0.0) ? $sqrt(spread_frame) : 0.0;
      mean_header = sum_header / count_header;
      bound = 4.0 * spread_frame / $sqrt(real'(count_header)) + 64.0;
      $display("case %s: residual steps (2^-16 cycle) in frames mean %0.1f spread %0.1f over %0d, across headers mean %0.1f worst %0.0f over %0d, bound %0.1f",
               case_name, mean_frame, spread_frame, count_frame, mean_header, worst_header, count_header, bound);
      if ((mean_header - mean_frame > bound) || (mean_frame - mean_header > bound)) begin
        fail($sformatf("case %s: residuals step by %0.1f (2^-16 cycle) at frame headers", case_name,
                       mean_header - mean_frame));
      end
    end
  endtask

  task automatic start_compare();
    record_index = 0;
    compare_mode = COMPARE_ALL;
  endtask

  // all records in, and a little longer to catch any beyond them
  task automatic finish_case();
    while (record_index < record_count) @(core_sample);
    wait_core_cycles(300);
    $display("case %s: %0d records match; live update worst %0d cycles over %0d blocks (%0d not timed); pilot_ready low for at most %0d cycles after a commit",
             case_name, record_index, worst_latency, checked_latencies, unchecked_latencies, worst_sequence);
  endtask

  function automatic real case_time_ns(input int period);
    return (real'(case_blocks) * real'(period) * 1.6 + 20000.0) * core_period + real'(config_count) * 400.0
           + real'(block_write_count) * 20000.0;
  endfunction

  // ------------------------------------------------------------------
  // shared steps

  // The steps used from several places run in one process, so that their
  // code exists once. The arguments are passed in the step_ variables.
  localparam int STEP_COUNTERS = 1;
  localparam int STEP_FINISH = 2;
  localparam int STEP_CONTINUITY = 3;
  localparam int NOISY_PAIR_BLOCK = 30;
  localparam int STEP_BUSY_WAIT = 4;
  localparam int STEP_CORE_RESET = 5;
  localparam int STEP_LOAD = 6;

  int          step_pending = 0;
  bit          step_write = 1'b0;
  logic [11:0] step_address = '0;
  logic [31:0] step_data = '0;
  bit          step_flag = 1'b0;
  int          step_word = 0;
  string       step_what = "";

  initial begin : shared_steps
    forever begin
      wait (step_pending != 0);
      case (step_pending)
        STEP_COUNTERS: check_counters();
        STEP_FINISH: finish_case();
        STEP_CONTINUITY: check_header_continuity();
        STEP_BUSY_WAIT: check_busy_wait(step_write, step_address, step_data, step_flag, step_what);
        STEP_CORE_RESET: core_reset_in_traffic(step_word, step_data);
        STEP_LOAD: load_case(step_what);
        default: fail("unknown shared step");
      endcase
      step_pending = 0;
    end
  end

  task automatic shared_step(input int code);
    step_pending = code;
    wait (step_pending == 0);
  endtask

  task automatic busy_wait_step(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit compare, input string what);
    step_write = write;
    step_address = address;
    step_data = data;
    step_flag = compare;
    step_what = what;
    shared_step(STEP_BUSY_WAIT);
  endtask

  task automatic load_step(input string name);
    step_what = name;
    shared_step(STEP_LOAD);
  endtask

  task automatic core_reset_step(input int weight_word, input logic [31:0] weight_value);
    step_word = weight_word;
    step_data = weight_value;
    shared_step(STEP_CORE_RESET);
  endtask

  // ------------------------------------------------------------------
  // runs on whole cases

  // shortest block period that never stalls, by lane count
  function automatic int stall_free_period(input logic [7:0] lanes);
    return (lanes == 8'd4) ? 760 : 600;
  endfunction

  task automatic run_workload();
    logic [31:0] id;
    logic [31:0] pass_cycles;
    int period;
    load_step("workload");
    replay_config(1'b0);
    reg_read(REG_ID, id);
    period = stall_free_period(id[7:0]);
    extend_watchdog(case_time_ns(period) + 100000.0);
    start_compare();
    drive_case(OFFER_PERIOD, period, 0, 1'b1);
    shared_step(STEP_FINISH);
    if (scheduled_starts == 0) fail("no start symbol was offered at the block period");
    shared_step(STEP_COUNTERS);
    shared_step(STEP_CONTINUITY);

    reg_read(REG_PASS_CYCLES, pass_cycles);
    reg_read(REG_ID, id);
    if (id[7:0] != 8'd6 && id[7:0] != 8'd4) fail($sformatf("ID gives %0d lanes", id[7:0]));
    if (id[7:0] != 0 && int'(pass_cycles[15:0]) * int'(id[7:0]) != 2016) begin
      fail($sformatf("PASS_CYCLES reads %0d with %0d lanes, expected 2016 / lanes", pass_cycles[15:0], id[7:0]));
    end
    if (checked_latencies == 0) fail("no live update was timed");
    $display("FIGURE live_update_cycles %0d", worst_latency);
    $display("FIGURE pass_cycles %0d", pass_cycles[15:0]);
    $display("FIGURE lanes %0d", id[7:0]);
  endtask

  task automatic run_stalls();
    load_step("window16");
    extend_watchdog(case_time_ns(1500) + 200000.0);
    junk_when_idle = 1'b1;
    replay_config(1'b0);
    start_compare();
    ready_mode = 1;
    drive_case(OFFER_RANDOM, 0, 0, 1'b0);
    while (record_index < record_count) @(core_sample);
    ready_mode = 0;
    shared_step(STEP_FINISH);
    shared_step(STEP_COUNTERS);
    $display("stalls: %0d offers met pilot_ready low, %0d cycles with result_ready low", stalled_symbols,
             ready_low_samples);
    if (ready_low_samples == 0 || stalled_symbols == 0) fail("the run applied no backpressure");
  endtask

  task automatic run_malformed();
    load_step("malformed");
    extend_watchdog(case_time_ns(800) + 200000.0);
    replay_config(1'b0);
    start_compare();
    drive_case(OFFER_CONTINUOUS, 0, 0, 1'b0);
    shared_step(STEP_FINISH);
    if (!has_summary) fail("case malformed has no summary file");
    shared_step(STEP_COUNTERS);
    if (shorts == 0 || orphans == 0 || restarts == 0) begin
      fail($sformatf("case malformed gave %0d short blocks, %0d orphans, %0d restarts; every kind is expected",
                     shorts, orphans, restarts));
    end
  endtask

  task automatic run_short_period();
    logic [31:0] id;
    int period;
    load_step("short_period");
    replay_config(1'b0);
    reg_read(REG_ID, id);
    period = stall_free_period(id[7:0]) * 9 / 10;
    extend_watchdog(case_time_ns(period + 160) + 100000.0);
    start_compare();
    drive_case(OFFER_PERIOD, period, 0, 1'b0);
    shared_step(STEP_FINISH);
    shared_step(STEP_COUNTERS);
    $display("short_period: %0d of %0d start symbols offered at %0d cycles met pilot_ready low", stalled_starts,
             scheduled_starts, period);
    if (stalled_starts == 0) fail($sformatf("no start symbol was held at a block period of %0d cycles", period));
  endtask

  task automatic run_headers();
    load_step("workload");
    extend_watchdog(case_time_ns(1000) + 100000.0);
    junk_when_idle = 1'b1;
    replay_config(1'b0);
    start_compare();
    drive_case(OFFER_RANDOM, 0, 0, 1'b0);
    shared_step(STEP_FINISH);
    shared_step(STEP_COUNTERS);
    shared_step(STEP_CONTINUITY);
  endtask

  // Two neighbouring blocks 0.3 cycle either side of the track. Once the pair is four blocks old every live
  // residual must be back within 0.1 cycle; unwrapping while tracking would leave a quarter-cycle error.
  task automatic run_noisy_pair();
    int worst;
    int value;
    load_step("noisy_pair");
    extend_watchdog(case_time_ns(900) + 100000.0);
    replay_config(1'b0);
    start_compare();
    drive_case(OFFER_CONTINUOUS, 0, 0, 1'b0);
    shared_step(STEP_FINISH);
    shared_step(STEP_COUNTERS);
    worst = 0;
    for (int b = NOISY_PAIR_BLOCK + 4; b < live_residuals.size(); b++) begin
      value = live_residuals[b] < 0 ? -live_residuals[b] : live_residuals[b];
      if (value > worst) worst = value;
    end
    $display("noisy_pair: largest live residual %0d (2^-16 cycle) from block %0d on", worst, NOISY_PAIR_BLOCK + 4);
    if (live_residuals.size() <= NOISY_PAIR_BLOCK + 4) fail("noisy_pair: too few live records");
    if (worst > 6554) fail("noisy_pair: a live residual stayed above 0.1 cycle after the noisy pair");
  endtask

  // The case's blocks up to the first one cut after more than SWEEP_LONGEST symbols, once for each pause,
  // each time from a core reset so that the case's records hold. Every symbol comes back to back, so a start
  // symbol right behind a short block meets that block's first symbols still queued in the lanes.
  task automatic run_drop_sweep();
    int missing;
    int length;
    longint accepted_before;
    bit summary_kept;

    sweep_end = 0;
    for (int n = 0; n < symbol_count && sweep_end == 0; n++) begin
      if (symbols[n][36]) begin
        length = 1;
        while (n + length < symbol_count && !symbols[n + length][36]) length++;
        if (length > SWEEP_LONGEST && length < BLOCK_SYMBOLS) sweep_end = n;
      end
    end
    if (sweep_end == 0) fail($sformatf("case %s has no block cut after more than %0d symbols", case_name, SWEEP_LONGEST));
    foreach (sweep_points[k, j]) sweep_points[k][j] = 0;

    summary_kept = has_summary;
    for (int pause = 0; pause < SWEEP_PAUSES; pause++) begin
      extend_watchdog(real'(8 * SWEEP_POINT_CYCLES) * core_period + 100000.0);
      sweep_pause = pause;
      sweep_drops = 0;
      sweep_length = 0;
      accepted_before = accepted_symbols;
      record_index = 0;
      compare_mode = COMPARE_PREFIX;
      drive_case(OFFER_SWEEP, 0, 0, 1'b0);
      while (records_taken < 3 * commits) @(core_sample);
      watchdog_note = "";
      extend_watchdog(100000.0);

      // The summary counts the whole case, so only the framing rules judge this part of it.
      has_summary = 1'b0;
      shared_step(STEP_COUNTERS);
      has_summary = summary_kept;
      if (records_taken != 3 * commits) fail($sformatf("drop sweep: %0d records for %0d blocks", records_taken, commits));
      if (accepted_symbols - accepted_before != sweep_end) begin
        fail($sformatf("drop sweep: %0d of %0d symbols accepted", accepted_symbols - accepted_before, sweep_end));
      end
      if (sweep_drops == 0 || shorts != sweep_drops) begin
        fail($sformatf("drop sweep: ERR_SHORT counted %0d of %0d dropped blocks", shorts, sweep_drops));
      end
      $display("drop sweep: %0d idle cycles before each dropping start: %0d drops, %0d blocks, %0d records match",
               pause, sweep_drops, commits, record_index);

      // a fresh start for the next pass and for the whole case
      @(negedge core_clk);
      core_reset_assert();
      wait_core_cycles(4);
      core_reset_release();
      read_after_reset(REG_ID, ID_VALUE, "ID after a core reset in the drop sweep");
      replay_config(1'b1);
    end

    missing = 0;
    for (int k = 1; k <= SWEEP_LONGEST; k++) begin
      for (int j = 0; j < SWEEP_PAUSES; j++) begin
        if (sweep_points[k][j] == 0) begin
          missing++;
          $display("drop sweep: no full block after a block of %0d symbols dropped after %0d idle cycles", k, j);
        end
      end
    end
    if (missing != 0) fail($sformatf("drop sweep: %0d points not covered", missing));
  endtask

  // Blocks cut short after 1 to 35 symbols, with pauses before the next start symbol and gaps around block
  // starts, so that the lanes' queues fill while a first symbol waits for its model.
  task automatic run_drops();
    int missing;
    load_step("drops");
    extend_watchdog(case_time_ns(900) + 100000.0);
    foreach (drop_pauses[k]) drop_pauses[k] = 0;
    replay_config(1'b0);
    run_drop_sweep();
    extend_watchdog(case_time_ns(900) + 100000.0);
    start_compare();
    drive_case(OFFER_DROPS, 0, 0, 1'b0);
    shared_step(STEP_FINISH);
    if (!has_summary) fail("case drops has no summary file");
    shared_step(STEP_COUNTERS);

    missing = 0;
    for (int k = 0; k <= LONGEST_DROP_PAUSE; k++) begin
      if (drop_pauses[k] == 0) missing++;
    end
    $display("drops: %0d start symbols dropped a block, after pauses of 0 to %0d cycles (%0d pause lengths unused)",
             dropping_starts, LONGEST_DROP_PAUSE, missing);
    if (missing != 0 || dropping_starts != shorts) fail("the run did not offer every pause before a dropping start");
    $display("drops: pilot_ready stayed low for %0d to %0d cycles after each start symbol that dropped a block",
             drop_low_least, drop_low_most);
    if (drop_low_least != 5 || drop_low_most != 5) fail("pilot_ready was not low for exactly 5 cycles after a drop");
  endtask

  // ------------------------------------------------------------------
  // register map

  // An SRAM window access in a sequence waits until BUSY clears, while
  // register accesses meanwhile are served at once.
  task automatic check_busy_wait(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input bit compare, input string what);
    logic [31:0] status;
    logic [11:0] quick [2];
    quick = '{REG_STATUS, REG_ID};

    offer_plain(BLOCK_SYMBOLS, 1'b1, 16'd1476);
    for (int k = 0; k < 2; k++) begin
      reg_read(quick[k], status);
      if (k == 0 && !status[0]) fail("STATUS.BUSY is clear just after a block was committed");
      if (apb_end_time - apb_setup_time > 12.0 * apb_period) begin
        fail($sformatf("a register read took %0.0f ns in a block sequence", apb_end_time - apb_setup_time));
      end
    end
    if (pilot_ready) fail("the sequence ended before the SRAM access started");

    apb_call(write, address, data);
    if (apb_response_error) fail({what, ": ended with apb_pslverr"});
    if (compare && apb_response_data != data) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, apb_response_data, data));
    end
    if (!pilot_ready) fail({what, ": served while pilot_ready is still low"});
    if (apb_end_time < ready_rise_time - 2.0 * core_period) begin
      fail($sformatf("%s: apb_pready at %0.1f ns, before the sequence ended at %0.1f ns", what, apb_end_time,
                     ready_rise_time));
    end
    if (apb_end_time > ready_rise_time + 10.0 * apb_period) begin
      fail($sformatf("%s: apb_pready at %0.1f ns, long after the sequence ended at %0.1f ns", what, apb_end_time,
                     ready_rise_time));
    end
    $display("%s: waited %0.0f ns, apb_pready %0.1f ns after pilot_ready rose", what, apb_end_time - apb_setup_time,
             apb_end_time - ready_rise_time);
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] register_address [17];
    logic [31:0] register_reset [17];
    logic [11:0] readonly_address [7];
    logic [11:0] rw_address [7];
    logic [31:0] rw_write [7];
    logic [31:0] rw_read [7];
    logic [11:0] unmapped [10];
    logic [11:0] sram_address [24];
    logic [31:0] sram_value [24];
    logic [11:0] counter_address [5];
    logic [31:0] counter_before [5];
    logic [31:0] counter_after [5];
    int short_count;

    extend_watchdog(2.0e6);

    // reset values, then read-only registers ignore writes
    register_address = '{REG_ID, REG_CTRL, REG_PERIOD, REG_INIT_PHASE, REG_INIT_FREQ, REG_INIT_RATE, REG_CMD,
                         REG_STATUS, REG_MODEL_PHASE, REG_MODEL_FREQ, REG_MODEL_RATE, REG_PASS_CYCLES,
                         REG_ERR_SHORT, REG_ERR_ORPHAN, REG_ERR_PARITY, REG_ERR_RESTART, REG_BLOCKS};
    register_reset = '{ID_VALUE, CTRL_RESET, PERIOD_RESET, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int k = 0; k < 17; k++) expect_read(register_address[k], register_reset[k], "reset value");
    readonly_address = '{REG_ID, REG_STATUS, REG_MODEL_PHASE, REG_MODEL_FREQ, REG_MODEL_RATE, REG_PASS_CYCLES,
                         REG_BLOCKS};
    for (int k = 0; k < 7; k++) apb_call(1'b1, readonly_address[k], 32'hFFFF_FFFF);
    for (int k = 0; k < 17; k++) expect_read(register_address[k], register_reset[k], "value after writes to read-only registers");

    // read/write registers and their reserved bits
    rw_address = '{REG_CTRL, REG_CTRL, REG_PERIOD, REG_INIT_PHASE, REG_INIT_FREQ, REG_INIT_RATE, REG_INIT_PHASE | 12'h003};
    rw_write = '{32'hFFFF_FFF8, 32'h0000_0005, 32'hFFFF_A5C3, 32'h89AB_CDEF, 32'h0012_3456, 32'hFFFF_FF01, 32'h89AB_CDEF};
    rw_read = '{32'h0000_0000, 32'h0000_0005, 32'h0000_A5C3, 32'h89AB_CDEF, 32'h0012_3456, 32'hFFFF_FF01, 32'h89AB_CDEF};
    for (int k = 0; k < 7; k++) begin
      reg_write(rw_address[k], rw_write[k]);
      expect_read(rw_address[k], rw_read[k], "read/write register");
      if (k == 0) begin
        wait_core_cycles(20);
        if (pilot_ready) fail("pilot_ready is high with CTRL.ENABLE clear");
      end
    end

    // Writes after an idle bus, each with data that the bus did not carry before its setup phase. The bridge
    // must copy them at its first edge with apb_psel high, because the core takes its copy less than a cycle
    // later. Five successive edges meet core_clk in five phases.
    for (int k = 0; k < 5; k++) begin
      repeat (6) @(apb_sample);
      while (apb_cycle % 5 != k) @(apb_sample);
      value = step_random(apb_random);
      reg_write(REG_INIT_FREQ, value);
      expect_read(REG_INIT_FREQ, value, "write after an idle bus");
    end
    reg_write(REG_INIT_FREQ, rw_read[4]);

    reg_write(REG_CTRL, CTRL_RESET);
    reg_write(REG_PERIOD, PERIOD_RESET);
    wait_core_cycles(20);
    if (!pilot_ready) fail("pilot_ready is low with CTRL.ENABLE set and no sequence");

    // CMD.LOAD_MODEL takes the start model at once when idle
    reg_write(REG_CMD, 32'hFFFF_FFFE);
    expect_read(REG_MODEL_PHASE, 0, "MODEL_PHASE after a CMD write without LOAD_MODEL");
    reg_write(REG_CMD, 32'h0000_0001);
    expect_read(REG_CMD, 0, "CMD");
    expect_read(REG_MODEL_PHASE, 32'h89AB_CDEF, "MODEL_PHASE after LOAD_MODEL");
    expect_read(REG_MODEL_FREQ, 32'h0012_3456, "MODEL_FREQ after LOAD_MODEL");
    expect_read(REG_MODEL_RATE, 32'hFFFF_FF01, "MODEL_RATE after LOAD_MODEL");

    // SRAM windows, with the unused bits left 0
    sram_address = '{12'h800, 12'h804, 12'h808, 12'h80C, 12'h810, 12'h814, 12'h9F8, 12'h9FC, 12'hA00, 12'hA04,
                     12'h410, 12'h414, 12'hFF8, 12'hFFC, 12'h400, 12'h404, 12'h408, 12'h40C, 12'h528, 12'h52C,
                     12'h5F8, 12'h5FC, 12'hAA8, 12'hAAC};
    for (int k = 0; k < 24; k++) begin
      sram_value[k] = step_random(apb_random);
      if (sram_address[k][2]) sram_value[k] = sram_value[k] & ((sram_address[k] < WEIGHT_BASE) ? 32'h0000_FFFF : 32'h7FFF_FFFF);
      reg_write(sram_address[k], sram_value[k]);
    end
    for (int k = 0; k < 24; k++) expect_read(sram_address[k], sram_value[k], "SRAM window read-back");
    for (int k = 0; k < 4; k++) begin
      sram_value[k] = ~sram_value[k] & (sram_address[k][2] ? 32'h7FFF_FFFF : 32'hFFFF_FFFF);
      reg_write(sram_address[k], sram_value[k]);
      expect_read(sram_address[k ^ 1], sram_value[k ^ 1], "other half kept by a half write");
      expect_read(sram_address[k], sram_value[k], "half rewritten");
    end

    // outside the map
    unmapped = '{12'h044, 12'h048, 12'h0FC, 12'h100, 12'h3F8, 12'h3FC, 12'h600, 12'h604, 12'h6A0, 12'h7FC};
    for (int k = 0; k < 10; k++) begin
      expect_error(1'b0, unmapped[k], '0, "read outside the map");
      if (apb_response_data != 0) fail($sformatf("read of unmapped 0x%03h gave 0x%08h", unmapped[k], apb_response_data));
      expect_error(1'b1, unmapped[k], 32'hFFFF_FFFF, "write outside the map");
    end
    for (int k = 1; k < 6; k++) begin
      expect_read(register_address[k], (k == 1) ? CTRL_RESET : (k == 2) ? PERIOD_RESET : rw_read[k],
                  "register after writes outside the map");
    end
    for (int k = 0; k < 24; k++) expect_read(sram_address[k], sram_value[k], "SRAM after writes outside the map");

    // 5 orphans, short blocks of 5 and 3 symbols, then 2 blocks of which the second restarts the window.
    // The start right behind the 5-symbol block meets its first symbol and symbol 4 still queued in lane 0.
    offer_plain(5, 1'b0, 16'd0);
    offer_plain(5, 1'b1, 16'd1476);
    offer_plain(3, 1'b1, 16'd1476);
    offer_plain(BLOCK_SYMBOLS, 1'b1, 16'd1476);
    wait_not_busy();
    offer_plain(BLOCK_SYMBOLS, 1'b1, 16'hFFFF);
    shared_step(STEP_COUNTERS);
    counter_address = '{REG_ERR_SHORT, REG_ERR_ORPHAN, REG_ERR_RESTART, REG_ERR_PARITY, REG_BLOCKS};
    counter_before = '{2, 5, 1, 0, 2};
    for (int k = 0; k < 5; k++) expect_read(counter_address[k], counter_before[k], "counter");
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'd1 || status[23:16] != 8'd1 || status[0]) begin
      fail($sformatf("STATUS reads 0x%08h after a window restart, expected history 1, newest block 1, idle", status));
    end
    reg_read(REG_PASS_CYCLES, value);
    if (value[15:0] != 16'd336 && value[15:0] != 16'd504) fail($sformatf("PASS_CYCLES reads %0d after a pass", value));

    // RW1C: any write clears the whole counter and only that one
    counter_after = '{0, 5, 1, 0, 2};
    for (int k = 0; k < 4; k++) begin
      reg_write(counter_address[k], (k == 0) ? 32'h0 : 32'h0001_2345 << k);
      counter_after[k] = 0;
      for (int j = 0; j < 5; j++) expect_read(counter_address[j], counter_after[j], "counter after an RW1C write");
    end

    // window 32 from here on, and 17 dropped blocks whose gaps saturate the effective gap
    reg_write(REG_CTRL, 32'h0000_0005);
    for (int k = 0; k < 17; k++) offer_plain(1, 1'b1, 16'hFFFF);
    offer_plain(BLOCK_SYMBOLS, 1'b1, 16'hFFFF);
    shared_step(STEP_COUNTERS);

    // CTRL.ENABLE cleared in an open block, and LOAD_MODEL written there, which
    // waits for the end of that block's sequence
    short_count = shorts;
    offer_plain(10, 1'b1, 16'd1476);
    reg_write(REG_CTRL, 32'h0000_0004);
    reg_write(REG_INIT_PHASE, 32'h0F1E_2D3C);
    reg_write(REG_CMD, 32'h0000_0001);
    fork
      offer_plain(BLOCK_SYMBOLS - 10, 1'b0, 16'd0);
      begin
        wait_core_cycles(60);
        if (block_fill != 10) fail("a symbol was accepted with CTRL.ENABLE clear");
        reg_write(REG_CTRL, 32'h0000_0005);
      end
    join
    if (shorts != short_count || block_open) fail("the block waiting for CTRL.ENABLE was not committed");
    shared_step(STEP_COUNTERS);
    expect_read(REG_MODEL_PHASE, 32'h0F1E_2D3C, "MODEL_PHASE after a LOAD_MODEL written in an open block");

    // saturation
    offer_plain(65540, 1'b0, 16'd0);
    expect_read(REG_ERR_ORPHAN, 32'h0000_FFFF, "ERR_ORPHAN saturates");
    reg_write(REG_ERR_ORPHAN, 32'h0);

    // SRAM windows wait for the sequence
    busy_wait_step(1'b0, sram_address[7], sram_value[7], 1'b1, "weight read in a sequence");
    sram_value[8] = step_random(apb_random);
    busy_wait_step(1'b1, sram_address[8], sram_value[8], 1'b0, "weight write in a sequence");
    expect_read(sram_address[8], sram_value[8], "weight written in a sequence");
    expect_read(sram_address[9], sram_value[9], "other half of the weight written in a sequence");
    // phase words are rewritten by each pass, so the data is not compared
    busy_wait_step(1'b0, sram_address[15], '0, 1'b0, "phase read in a sequence");
    shared_step(STEP_COUNTERS);
  endtask

  // ------------------------------------------------------------------
  // core reset in traffic

  // in the second block (mode 0) or in its sequence (mode 1)
  task automatic stop_driver_when(input int mode);
    if (mode == 0) begin
      while (!(commits >= 1 && block_open && block_fill >= 20)) @(core_sample);
    end else begin
      wait_commit(2);
      wait_core_cycles(150);
      if (pilot_ready) fail("the sequence ended before the core reset");
    end
    drive_stop = 1'b1;
  endtask

  // Core reset with APB accesses in it. An orphan symbol is held on the link
  // through the reset and must be taken at the first edge with pilot_ready
  // high, the fourth after core_rst_n rises. It is discarded, so the case's
  // values stay as they are.
  task automatic core_reset_in_traffic(input int weight_word, input logic [31:0] weight_value);
    longint release_edge;
    logic [11:0] address [3];
    bit write [3];
    logic [11:0] cleared [4];
    logic [31:0] cleared_value [4];
    address = '{WEIGHT_BASE + 12'(weight_word * 8), REG_ID, REG_CTRL};
    write = '{1'b1, 1'b0, 1'b1};

    @(negedge core_clk);
    #1.3;
    core_reset_assert();
    drive_stop = 1'b0;
    pilot_drive({4'h0, 16'h0000, 10'h155, 10'h2AA});

    #60.0;
    for (int k = 0; k < 3; k++) expect_error(write[k], address[k], ~weight_value, "access during the core reset");
    #40.0;

    core_reset_release();
    release_edge = core_cycle;
    for (int k = 1; k <= 4; k++) begin
      @(core_sample);
      if (pilot_ready != (k == 4)) begin
        fail($sformatf("pilot_ready is %0d before edge %0d after core_rst_n rose; it must rise at the third edge",
                       pilot_ready, k));
      end
    end
    if (last_accept_edge != release_edge + 4) fail("the symbol offered when pilot_ready rose after the core reset was not taken");
    @(negedge core_clk);
    pilot_idle();

    // registers are cleared, the orphan is counted
    cleared = '{REG_ERR_ORPHAN, REG_BLOCKS, REG_STATUS, REG_CTRL};
    cleared_value = '{1, 0, 0, CTRL_RESET};
    read_after_reset(cleared[0], cleared_value[0], "register after the core reset");
    for (int k = 1; k < 4; k++) expect_read(cleared[k], cleared_value[k], "register after the core reset");

    // the case's registers again, and the orphan count cleared
    replay_config(1'b1);
    reg_write(REG_ERR_ORPHAN, 32'h0);
  endtask

  task automatic run_core_reset();
    int weight_word;
    logic [31:0] weight_value;

    load_step("after_reset");
    extend_watchdog(3.0 * case_time_ns(800) + 200000.0);
    replay_config(1'b0);

    // a weight word that the case loads
    weight_word = 0;
    weight_value = 0;
    for (int k = 0; k < config_count; k++) begin
      if (config_writes[k][43:32] >= WEIGHT_BASE && config_writes[k][34] == 1'b0 && config_writes[k][31:0] != 0) begin
        weight_word = int'((config_writes[k][43:32] - WEIGHT_BASE) >> 3);
        weight_value = config_writes[k][31:0];
      end
    end
    $display("core_reset: weight word %0d (low half 0x%08h) is written during the resets", weight_word, weight_value);

    // orphans before the traffic, so that the reset is seen to clear ERR_ORPHAN
    offer_plain(3, 1'b0, 16'd0);

    // in the middle of a block
    record_index = 0;
    compare_mode = COMPARE_PREFIX;
    fork
      drive_case(OFFER_CONTINUOUS, 0, 0, 1'b0);
      stop_driver_when(0);
    join
    $display("core_reset: reset with %0d symbols of block %0d taken, after %0d records", block_fill, commits, record_index);
    core_reset_step(weight_word, weight_value);

    // in the middle of a sequence
    record_index = 0;
    compare_mode = COMPARE_PREFIX;
    fork
      drive_case(OFFER_CONTINUOUS, 0, 0, 1'b0);
      stop_driver_when(1);
    join
    $display("core_reset: reset in the sequence of block %0d after %0d records", commits - 1, record_index);
    core_reset_step(weight_word, weight_value);

    // the whole case, with the weights kept over the resets
    start_compare();
    drive_case(OFFER_CONTINUOUS, 0, 0, 1'b0);
    shared_step(STEP_FINISH);
    shared_step(STEP_COUNTERS);
    expect_read(WEIGHT_BASE + 12'(weight_word * 8), weight_value, "weight word written during the core resets");
  endtask

  // ------------------------------------------------------------------
  // APB reset in traffic

  logic [31:0] weight_image [512];
  bit weight_loaded [512];

  task automatic collect_weights();
    for (int h = 0; h < 512; h++) begin
      weight_image[h] = '0;
      weight_loaded[h] = 1'b0;
    end
    for (int k = 0; k < config_count; k++) begin
      if (config_writes[k][43:32] >= WEIGHT_BASE) begin
        weight_image[9'((config_writes[k][43:32] - WEIGHT_BASE) >> 2)] = config_writes[k][31:0];
        weight_loaded[9'((config_writes[k][43:32] - WEIGHT_BASE) >> 2)] = 1'b1;
      end
    end
  endtask

  // owner's write of a weight half with the value it was loaded with
  task automatic rewrite_weight(input int half);
    if (weight_loaded[half]) begin
      apb_unchecked(1'b1, WEIGHT_BASE + 12'(half * 4), weight_image[half], 1'b0);
      if (apb_response_error || apb_response_aborted) fail($sformatf("weight rewrite of half %0d failed", half));
    end
  endtask

  // setup phase in the cycle before the given apb_pclk edge
  task automatic access_at_edge(input longint start_edge, input bit write, input logic [11:0] address,
                                input logic [31:0] data);
    while (apb_cycle < start_edge - 1) @(apb_sample);
    @(negedge apb_pclk);
    apb_unchecked(write, address, data, 1'b1);
  endtask

  // apb_pclk cycles, at least the given number, that are also a whole number of core_clk periods to 0.2 ns
  function automatic int same_phase_cycles(input int least);
    real offset;
    for (int k = least; k < least + 60; k++) begin
      offset = real'(k) * apb_period - core_period * $floor(real'(k) * apb_period / core_period);
      if (offset < 0.2 || core_period - offset < 0.2) return k;
    end
    return -1;
  endfunction

  // An access whose setup phase is in the first cycle after apb_presetn rises waits for the bridge, which
  // takes none before the sixth edge. It must end exactly as the same access set up to start at that edge,
  // which we repeat later where the core clock meets apb_pclk in the same phase.
  localparam int BRIDGE_FIRST_EDGE = 6;

  task automatic first_cycle_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input string what);
    longint release_edge;
    longint first_end;
    longint reference_start;
    int delay;

    apb_reset_release();
    release_edge = apb_cycle;
    #1.0;
    apb_unchecked(write, address, data, 1'b1);
    if (apb_response_aborted || apb_response_error) fail({what, ": not served"});
    if (!write && apb_response_data != data) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, apb_response_data, data));
    end
    first_end = apb_end_cycle - release_edge;

    delay = same_phase_cycles(int'(first_end) + 4);
    if (delay < 0) fail("no apb_pclk edge meets core_clk in the same phase");
    reference_start = release_edge + BRIDGE_FIRST_EDGE + delay;
    access_at_edge(reference_start, write, address, data);
    if (apb_response_aborted || apb_response_error) fail({what, ": the same access later was not served"});
    if (!write && apb_response_data != data) begin
      fail($sformatf("%s: read 0x%08h later, expected 0x%08h", what, apb_response_data, data));
    end
    if (apb_end_cycle - reference_start != first_end - BRIDGE_FIRST_EDGE) begin
      fail($sformatf("%s: apb_pready at edge %0d after apb_presetn rose, expected edge %0d as for the access starting at edge %0d",
                     what, first_end, apb_end_cycle - reference_start + BRIDGE_FIRST_EDGE, BRIDGE_FIRST_EDGE));
    end
    $display("%s: apb_pready at edge %0d after apb_presetn rose, as the same access set up to start at edge %0d",
             what, first_end, BRIDGE_FIRST_EDGE);
  endtask

  // Rewrites every loaded weight half with its own value while the case runs,
  // with three APB resets: one while a changed write waits behind a sequence
  // (it must be dropped), one just after a setup edge, one inside a write.
  task automatic apb_reset_events();
    int half;
    int target;
    longint records_before;
    longint symbols_before;
    logic [31:0] altered;
    real delay;
    logic [31:0] loaded_phase;

    wait (!apb_owned && !apb_pending);
    apb_owned = 1'b1;
    loaded_phase = init_phase_copy;
    half = 0;
    for (int event_index = 0; event_index < 3; event_index++) begin
      while (half < 128 * (event_index + 1)) begin
        rewrite_weight(half);
        half++;
      end
      while (!weight_loaded[half] && half < 511) half++;

      if (event_index == 0) begin
        target = commits + 1;
        wait_commit(target);
        wait_core_cycles(20);
        altered = weight_image[half] ^ 32'h0A5A_5A5A;
        fork
          apb_unchecked(1'b1, WEIGHT_BASE + 12'(half * 4), altered, 1'b0);
          begin
            wait_core_cycles(100);
            if (pilot_ready) fail("the sequence ended before the APB reset");
            apb_presetn = 1'b0;
          end
        join
        if (!apb_response_aborted) fail("the weight write behind the sequence ended before the APB reset");
        records_before = total_records_taken;
        symbols_before = accepted_symbols;
        #9000.0;
        if (total_records_taken == records_before) fail("no record was taken during the APB reset");
        if (accepted_symbols == symbols_before) fail("no symbol was accepted during the APB reset");
        $display("apb_reset: %0d records and %0d symbols during the APB reset", total_records_taken - records_before,
                 accepted_symbols - symbols_before);
        first_cycle_access(1'b1, REG_INIT_PHASE, 32'h1357_2468, "write in the first cycle after the APB reset");
      end else begin
        delay = (event_index == 1) ? 12.5 : 17.3 + 11.0 * real'(apb_random[3:0]);
        fork
          apb_unchecked(1'b1, WEIGHT_BASE + 12'(half * 4), weight_image[half], 1'b0);
          begin
            @(negedge apb_pclk);
            #(delay);
            apb_presetn = 1'b0;
          end
        join
        #45.0;
        if (event_index == 1) first_cycle_access(1'b0, REG_INIT_PHASE, 32'h1357_2468, "read in the first cycle after the APB reset");
        else apb_reset_release();
      end
      half++;
    end

    while (half < 512) begin
      rewrite_weight(half);
      half++;
    end
    apb_unchecked(1'b1, REG_INIT_PHASE, loaded_phase, 1'b0);
    apb_owned = 1'b0;
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    int wrong;
    load_step("window16");
    extend_watchdog(case_time_ns(1200) + 300000.0);
    replay_config(1'b0);
    collect_weights();
    start_compare();
    fork
      drive_case(OFFER_PERIOD, 1200, 0, 1'b0);
      apb_reset_events();
    join
    shared_step(STEP_FINISH);
    shared_step(STEP_COUNTERS);

    // every weight as loaded
    wrong = 0;
    for (int h = 0; h < 512; h++) begin
      reg_read(WEIGHT_BASE + 12'(h * 4), value);
      if (weight_loaded[h] && value != weight_image[h]) begin
        wrong++;
        $display("weight half %0d reads 0x%08h, loaded 0x%08h", h, value, weight_image[h]);
      end
    end
    if (wrong != 0) fail($sformatf("%0d weight halves changed by the APB resets", wrong));
  endtask

  // ------------------------------------------------------------------
  // short core resets

  task automatic run_short_core_reset();
    real offsets [8];
    logic [11:0] word_a;
    logic [11:0] word_b;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_new;
    bit error;
    real reset_time;

    extend_watchdog(1.0e6);
    word_a = WEIGHT_BASE + 12'(17 * 8);
    word_b = WEIGHT_BASE + 12'(18 * 8 + 4);
    value_a = 32'h2468_ACE0;
    value_b = 32'h1122_3344;
    reg_write(word_a, value_a);
    reg_write(word_b, value_b);

    // A core reset of 20 ns during a write. For the first three offsets from
    // the setup edge the core cannot have seen the request before the reset.
    offsets = '{-6.0, -2.0, 1.0, 4.0, 8.0, 14.0, 22.0, 35.0};
    for (int k = 0; k < 8; k++) begin
      value_new = value_a ^ (32'h0101_0101 << k);
      @(negedge apb_pclk);
      fork
        apb_unchecked(1'b1, word_a, value_new, 1'b1);
        begin
          #(apb_period / 2.0 + offsets[k]);
          core_rst_n = 1'b0;
          #20.0;
          core_rst_n = 1'b1;
        end
      join
      error = apb_response_error;
      if (apb_response_aborted) fail("write with a short core reset did not end");
      if (k < 3) begin
        if (!error) fail($sformatf("write with a 20 ns core reset at %0.0f ns ended without apb_pslverr", offsets[k]));
        read_after_reset(word_a, value_a, $sformatf("weight after a write cut by a core reset at %0.0f ns", offsets[k]));
      end else begin
        // The core may have served the write before the reset came, and the
        // word being written in the cycle of the reset is undefined, so either
        // value is right whatever the response.
        read_after_reset(word_a, value_a, "weight after a write with a short core reset", 1'b0);
        if (apb_response_data != value_a && apb_response_data != value_new) begin
          fail($sformatf("weight after a write with a core reset at %0.0f ns reads 0x%08h", offsets[k],
                         apb_response_data));
        end
        $display("short_core_reset: reset %0.0f ns after the setup edge: apb_pslverr %0d, write %s", offsets[k], error,
                 apb_response_data == value_new ? "done" : "not done");
        reg_write(word_a, value_a);
      end
      expect_read(word_b, value_b, "next read after a short core reset");
      expect_read(REG_ID, ID_VALUE, "ID after a short core reset");
    end

    // A reset from 1 to 11 ns after a rising edge of apb_pclk, which that clock
    // never samples, while a weight read waits behind a sequence.
    framing_reset();
    offer_plain(BLOCK_SYMBOLS, 1'b1, 16'd1476);
    fork
      apb_unchecked(1'b0, word_b, '0, 1'b0);
      begin
        repeat (10) @(negedge apb_pclk);
        if (pilot_ready) fail("the sequence ended before the short core reset");
        @(posedge apb_pclk);
        #1.0;
        reset_time = $realtime;
        core_rst_n = 1'b0;
        #10.0;
        core_rst_n = 1'b1;
      end
    join
    framing_reset();
    if (apb_response_aborted) fail("the waiting access did not end after a 10 ns core reset");
    if (!apb_response_error) fail("the waiting access ended without apb_pslverr after a 10 ns core reset");
    $display("short_core_reset: waiting read ended %0.0f ns after the 10 ns reset, apb_pslverr %0d",
             apb_end_time - reset_time, apb_response_error);
    read_after_reset(word_b, value_b, "read after the 10 ns core reset");
    expect_read(word_a, value_a, "second read after the 10 ns core reset");
    expect_read(REG_BLOCKS, 0, "BLOCKS after the 10 ns core reset");
    $display("short_core_reset: %0d reads just after a core reset ended with apb_pslverr and were repeated",
             refused_after_reset);

    test_mode_reset();
  endtask

  // In test mode the reset port reaches the core without its synchronizer, so
  // pilot_ready must rise at the first edge after core_rst_n rises, two edges
  // before it does in functional operation. scan_mode changes only in reset.
  task automatic test_mode_reset();
    @(negedge core_clk);
    core_reset_assert();
    scan_mode = 1'b1;
    wait_core_cycles(4);
    expect_error(1'b0, REG_ID, '0, "read during a core reset in test mode");

    core_reset_release();
    for (int k = 1; k <= 3; k++) begin
      @(core_sample);
      if (pilot_ready != (k >= 2)) begin
        fail($sformatf("test mode: pilot_ready is %0d before edge %0d after core_rst_n rose; it must rise at the first edge",
                       pilot_ready, k));
      end
    end

    @(negedge core_clk);
    core_reset_assert();
    wait_core_cycles(2);
    scan_mode = 1'b0;
    wait_core_cycles(2);
    core_reset_release();
    for (int k = 1; k <= 4; k++) begin
      @(core_sample);
      if (pilot_ready != (k == 4)) fail($sformatf("pilot_ready is %0d before edge %0d after leaving test mode", pilot_ready, k));
    end
    read_after_reset(REG_ID, ID_VALUE, "ID after leaving test mode");
    expect_read(REG_BLOCKS, 0, "BLOCKS after leaving test mode");
  endtask

  // ------------------------------------------------------------------
  // core reset in weight loading

  task automatic run_reset_weights();
    logic [31:0] expected [512];
    logic [31:0] data;
    logic [31:0] value;
    int stop_at;
    int undefined_word;
    int wrong;
    real offset;
    logic [31:0] old_value;
    string outcome;
    bit cut_error;
    real write_time;

    extend_watchdog(6.0e6);
    for (int h = 0; h < 512; h++) begin
      expected[h] = step_random(apb_random) & ((h % 2 == 1) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF);
      reg_write(WEIGHT_BASE + 12'(h * 4), expected[h]);
    end

    // The offsets step from 70 to 35 ns before apb_pready of a plain
    // write, where the core serves it and the SRAM takes it.
    write_time = apb_end_time - apb_setup_time - apb_period / 2.0;
    $display("reset_weights: a weight write ends %0.1f ns after its setup edge", write_time);
    for (int event_index = 0; event_index < 8; event_index++) begin
      stop_at = 37 + 59 * event_index;
      offset = write_time - 70.0 + 5.0 * real'(event_index);
      for (int h = 0; h < stop_at; h++) begin
        expected[h] = step_random(apb_random) & ((h % 2 == 1) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF);
        reg_write(WEIGHT_BASE + 12'(h * 4), expected[h]);
      end

      // the write of half stop_at meets a core reset
      data = (stop_at % 2 == 1) ? 32'h5555_5555 : 32'hAAAA_AAAA;
      old_value = expected[stop_at];
      @(negedge apb_pclk);
      fork
        apb_unchecked(1'b1, WEIGHT_BASE + 12'(stop_at * 4), data, 1'b1);
        begin
          #(apb_period / 2.0 + offset);
          core_reset_assert();
          #30.0;
          core_reset_release();
        end
      join
      if (apb_response_aborted) fail("a weight write with a core reset did not end");
      cut_error = apb_response_error;
      undefined_word = stop_at / 2;
      wait_core_cycles(5);
      read_after_reset(REG_ID, ID_VALUE, "ID after a core reset in weight loading");

      // only the word being written may have changed
      wrong = 0;
      for (int h = 0; h < 512; h++) begin
        reg_read(WEIGHT_BASE + 12'(h * 4), value);
        if (h == stop_at) begin
          outcome = (value == data) ? "written" : (value == old_value) ? "kept" : "changed";
        end
        if (h / 2 == undefined_word) begin
          expected[h] = value;
        end else if (value != expected[h]) begin
          wrong++;
          $display("weight half %0d reads 0x%08h, expected 0x%08h", h, value, expected[h]);
        end
      end
      $display("reset_weights: core reset %0.1f ns into the write of half %0d (apb_pslverr %0d, half %s), %0d other halves changed",
               offset, stop_at, cut_error, outcome, wrong);
      if (wrong != 0) fail($sformatf("%0d weight halves changed by a core reset in weight loading", wrong));
    end
  endtask

  // ------------------------------------------------------------------

  // Each run has its own process, which keeps every generated routine small.
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    keep_going = $test$plusargs("keep_going");
    pilot_random = 32'h9E37_79B9 ^ seed;
    result_random = 32'h7F4A_7C15 ^ (seed << 3);
    apb_random = 32'h2545_F491 ^ (seed << 7);
    $display("test %s, seed %0d, core_clk %0.3f ns, apb_pclk %0.1f ns", test_name, seed, core_period, apb_period);

    power_on_reset();
    case (test_name)
      "workload", "stalls", "malformed", "apb", "core_reset", "apb_reset", "short_core_reset", "reset_weights",
      "short_period", "headers", "drops", "noisy_pair": run_go = 1'b1;
      default: fail({"unknown test ", test_name});
    endcase
    wait (run_done);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  initial begin : workload_run
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin : stalls_run
    wait (run_go);
    if (test_name == "stalls") begin
      run_stalls();
      run_done = 1'b1;
    end
  end

  initial begin : malformed_run
    wait (run_go);
    if (test_name == "malformed") begin
      run_malformed();
      run_done = 1'b1;
    end
  end

  initial begin : apb_run
    wait (run_go);
    if (test_name == "apb") begin
      run_apb();
      run_done = 1'b1;
    end
  end

  initial begin : core_reset_run
    wait (run_go);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin : apb_reset_run
    wait (run_go);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      run_done = 1'b1;
    end
  end

  initial begin : short_core_reset_run
    wait (run_go);
    if (test_name == "short_core_reset") begin
      run_short_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin : reset_weights_run
    wait (run_go);
    if (test_name == "reset_weights") begin
      run_reset_weights();
      run_done = 1'b1;
    end
  end

  initial begin : short_period_run
    wait (run_go);
    if (test_name == "short_period") begin
      run_short_period();
      run_done = 1'b1;
    end
  end

  initial begin : drops_run
    wait (run_go);
    if (test_name == "drops") begin
      run_drops();
      run_done = 1'b1;
    end
  end

  initial begin : noisy_pair_run
    wait (run_go);
    if (test_name == "noisy_pair") begin
      run_noisy_pair();
      run_done = 1'b1;
    end
  end

  initial begin : headers_run
    wait (run_go);
    if (test_name == "headers") begin
      run_headers();
      run_done = 1'b1;
    end
  end

endmodule
