module marfik_cpi
  import cpi_pkg::*;
(
  // clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // pilot input
  input  logic        pilot_valid,
  output logic        pilot_ready,
  input  logic        pilot_start,
  input  logic [15:0] pilot_gap,
  input  logic [9:0]  pilot_i,
  input  logic [9:0]  pilot_q,

  // results
  output logic        result_valid,
  input  logic        result_ready,
  output logic [1:0]  result_kind,
  output logic [7:0]  result_block,
  output logic [95:0] result_data,

  // APB3
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic core_edge_reset_n;
  logic core_port_reset_n;
  logic apb_reset_n;

  cpi_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_reset_n),
    .edge_rst_n(core_edge_reset_n),
    .test_rst_n(core_port_reset_n)
  );

  cpi_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .scan_mode(scan_mode),
    .sync_rst_n(apb_reset_n),
    .edge_rst_n(),
    .test_rst_n()
  );

  // ------------------------------------------------------------------
  // pilot input and writer

  logic                        commit_now;
  logic                        seq_busy;
  logic                        seq_end;
  logic                        sym_valid;
  logic                        sym_start;
  logic                        sym_commit;
  logic [LANE_BITS-1:0]        sym_lane;
  logic [GROUP_BITS-1:0]       sym_group;
  logic [9:0]                  sym_i;
  logic [9:0]                  sym_q;
  logic [15:0]                 start_gap;
  logic                        start_drop;
  logic                        block_open;
  logic                        ctrl_enable;
  logic                        clear_short;
  logic                        clear_orphan;
  logic [15:0]                 err_short;
  logic [15:0]                 err_orphan;

  cpi_pilot_in u_pilot_in (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .edge_rst_n(core_edge_reset_n),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_start(pilot_start),
    .pilot_gap(pilot_gap),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .enable(ctrl_enable),
    .seq_busy(seq_busy),
    .seq_end(seq_end),
    .commit_now(commit_now),
    .sym_valid(sym_valid),
    .sym_start(sym_start),
    .sym_commit(sym_commit),
    .sym_lane(sym_lane),
    .sym_group(sym_group),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .start_gap(start_gap),
    .start_drop(start_drop),
    .block_open(block_open),
    .clear_short(clear_short),
    .clear_orphan(clear_orphan),
    .err_short(err_short),
    .err_orphan(err_orphan)
  );

  logic [LANES-1:0]            live_valid;
  logic [LANES-1:0]            live_first;
  logic [9:0]                  bus_i;
  logic [9:0]                  bus_q;
  logic [BANK_ADDR_BITS-1:0]   bus_addr;
  logic                        bus_half;

  cpi_writer u_writer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sym_valid(sym_valid),
    .sym_commit(sym_commit),
    .sym_lane(sym_lane),
    .sym_group(sym_group),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .lane_valid(live_valid),
    .lane_first(live_first),
    .bus_i(bus_i),
    .bus_q(bus_q),
    .bus_addr(bus_addr),
    .bus_half(bus_half)
  );

  // ------------------------------------------------------------------
  // lanes and lane tree

  logic                        lane_enable;
  logic                        pass_mode;
  logic                        load;
  logic [MODEL_BITS-1:0]       load_phase;
  logic [MODEL_BITS-1:0]       load_freq;
  logic [MODEL_BITS-1:0]       load_rate;
  logic                        rd_en;
  logic [BANK_ADDR_BITS-1:0]   rd_addr;
  logic [1:0]                  rd_first;
  logic [LANES-1:0]            lane_done;
  logic [LANES-1:0][24:0]      lane_sum_i;
  logic [LANES-1:0][24:0]      lane_sum_q;
  logic [LANES-1:0]            parity_error;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cpi_lane #(
      .LANE(l)
    ) u_lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_mode(scan_mode),
      .enable(lane_enable),
      .pass_mode(pass_mode),
      .load(load),
      .load_phase(load_phase),
      .load_freq(load_freq),
      .load_rate(load_rate),
      .live_valid(live_valid[l]),
      .live_first(live_first[l]),
      .live_i(bus_i),
      .live_q(bus_q),
      .wr_en(live_valid[l]),
      .wr_addr(bus_addr),
      .wr_half(bus_half),
      .wr_i(bus_i),
      .wr_q(bus_q),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_first(rd_first),
      .done(lane_done[l]),
      .sum_i(lane_sum_i[l]),
      .sum_q(lane_sum_q[l]),
      .parity_error(parity_error[l])
    );
  end

  logic                        tree_clear;
  logic                        tree_valid;
  logic [BLOCK_SUM_BITS-1:0]   tree_i;
  logic [BLOCK_SUM_BITS-1:0]   tree_q;

  cpi_lane_tree u_lane_tree (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .clear(tree_clear),
    .lane_done(lane_done),
    .lane_sum_i(lane_sum_i),
    .lane_sum_q(lane_sum_q),
    .sum_valid(tree_valid),
    .sum_i(tree_i),
    .sum_q(tree_q)
  );

  // ------------------------------------------------------------------
  // CORDIC

  logic                        cordic_enable;
  logic [7:0]                  cordic_tag;
  logic                        residual_valid;
  logic [ANGLE_BITS-1:0]       residual;
  logic [7:0]                  residual_tag;

  cpi_cordic u_cordic (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .enable(cordic_enable),
    .in_valid(tree_valid),
    .in_i(tree_i),
    .in_q(tree_q),
    .in_tag(cordic_tag),
    .out_valid(residual_valid),
    .out_angle(residual),
    .out_tag(residual_tag)
  );

  // ------------------------------------------------------------------
  // sequencer and estimator

  logic [1:0]                  ctrl_window;
  logic [15:0]                 period;
  logic [31:0]                 init_phase;
  logic [31:0]                 init_freq;
  logic [31:0]                 init_rate;
  logic                        load_model;
  logic                        clear_restart;
  logic                        acquired;
  logic [5:0]                  history;
  logic [7:0]                  newest_block;
  logic [31:0]                 blocks;
  logic [MODEL_BITS-1:0]       model_phase;
  logic [MODEL_BITS-1:0]       model_freq;
  logic [MODEL_BITS-1:0]       model_rate;
  logic [15:0]                 pass_cycles;
  logic [15:0]                 err_restart;
  logic                        parity_valid;

  logic                        ls_commit;
  logic [SLOT_BITS-1:0]        ls_slot;
  logic [1:0]                  ls_window;
  logic [TIME_BITS-1:0]        ls_time;
  logic                        ls_tau_read;
  logic [SLOT_BITS-1:0]        ls_tau_slot;
  logic [TAU_BITS-1:0]         ls_tau;
  logic                        ls_live_ready;
  logic [ANGLE_BITS-1:0]       ls_live_residual;
  logic                        ls_pass_done;
  logic                        ls_sweep1_start;
  logic                        ls_sweep2_start;
  logic                        ls_sweep1_done;
  logic                        ls_sweep2_done;
  logic [MODEL_BITS-1:0]       ls_corr_phase;
  logic [MODEL_BITS-1:0]       ls_corr_freq;
  logic [MODEL_BITS-1:0]       ls_corr_rate;
  logic [MODEL_BITS-1:0]       ls_base_phase;
  logic [MODEL_BITS-1:0]       ls_base_freq;
  logic [MODEL_BITS-1:0]       ls_base_rate;
  logic [MODEL_BITS-1:0]       ls_corrected_phase;
  logic [MODEL_BITS-1:0]       ls_corrected_freq;
  logic [MODEL_BITS-1:0]       ls_corrected_rate;
  logic                        ls_eval_valid;
  logic [MODEL_BITS-1:0]       ls_eval_phase;

  logic                        push_valid;
  logic                        push_ready;
  logic [1:0]                  push_kind;
  logic [7:0]                  push_block;
  logic [95:0]                 push_data;

  cpi_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .commit_now(commit_now),
    .block_start(sym_start),
    .block_commit(sym_commit),
    .block_open(block_open),
    .start_gap(start_gap),
    .start_drop(start_drop),
    .ctrl_window(ctrl_window),
    .period(period),
    .init_phase(init_phase),
    .init_freq(init_freq),
    .init_rate(init_rate),
    .load_model(load_model),
    .clear_restart(clear_restart),
    .busy(seq_busy),
    .seq_end(seq_end),
    .acquired(acquired),
    .history(history),
    .newest_block(newest_block),
    .blocks(blocks),
    .model_phase(model_phase),
    .model_freq(model_freq),
    .model_rate(model_rate),
    .pass_cycles(pass_cycles),
    .err_restart(err_restart),
    .parity_valid(parity_valid),
    .lane_enable(lane_enable),
    .pass_mode(pass_mode),
    .load(load),
    .load_phase(load_phase),
    .load_freq(load_freq),
    .load_rate(load_rate),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_first(rd_first),
    .tree_valid(tree_valid),
    .tree_i(tree_i),
    .tree_q(tree_q),
    .tree_clear(tree_clear),
    .cordic_enable(cordic_enable),
    .cordic_tag(cordic_tag),
    .ls_commit(ls_commit),
    .ls_slot(ls_slot),
    .ls_window(ls_window),
    .ls_time(ls_time),
    .ls_tau_read(ls_tau_read),
    .ls_tau_slot(ls_tau_slot),
    .ls_tau(ls_tau),
    .ls_live_ready(ls_live_ready),
    .ls_live_residual(ls_live_residual),
    .ls_pass_done(ls_pass_done),
    .ls_sweep1_start(ls_sweep1_start),
    .ls_sweep2_start(ls_sweep2_start),
    .ls_sweep1_done(ls_sweep1_done),
    .ls_sweep2_done(ls_sweep2_done),
    .ls_corr_phase(ls_corr_phase),
    .ls_corr_freq(ls_corr_freq),
    .ls_corr_rate(ls_corr_rate),
    .ls_base_phase(ls_base_phase),
    .ls_base_freq(ls_base_freq),
    .ls_base_rate(ls_base_rate),
    .ls_corrected_phase(ls_corrected_phase),
    .ls_corrected_freq(ls_corrected_freq),
    .ls_corrected_rate(ls_corrected_rate),
    .ls_eval_valid(ls_eval_valid),
    .ls_eval_phase(ls_eval_phase),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .push_kind(push_kind),
    .push_block(push_block),
    .push_data(push_data)
  );

  logic                        ram_active;
  logic                        ram_req;
  logic                        ram_phase;
  logic                        ram_write;
  logic [7:0]                  ram_addr;
  logic                        ram_half;
  logic [31:0]                 ram_wdata;
  logic [63:0]                 phase_word;
  logic [63:0]                 weight_word;

  cpi_ls u_ls (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .busy(seq_busy),
    .commit(ls_commit),
    .newest_slot(ls_slot),
    .window(ls_window),
    .block_time(ls_time),
    .acquired(acquired),
    .tau_read(ls_tau_read),
    .tau_slot(ls_tau_slot),
    .tau(ls_tau),
    .residual_valid(residual_valid),
    .residual(residual),
    .residual_tag(residual_tag),
    .live_ready(ls_live_ready),
    .live_residual(ls_live_residual),
    .pass_done(ls_pass_done),
    .sweep1_start(ls_sweep1_start),
    .sweep2_start(ls_sweep2_start),
    .sweep1_done(ls_sweep1_done),
    .sweep2_done(ls_sweep2_done),
    .corr_phase(ls_corr_phase),
    .corr_freq(ls_corr_freq),
    .corr_rate(ls_corr_rate),
    .base_phase(ls_base_phase),
    .base_freq(ls_base_freq),
    .base_rate(ls_base_rate),
    .corrected_phase(ls_corrected_phase),
    .corrected_freq(ls_corrected_freq),
    .corrected_rate(ls_corrected_rate),
    .eval_valid(ls_eval_valid),
    .eval_phase(ls_eval_phase),
    .apb_active(ram_active),
    .apb_req(ram_req),
    .apb_phase(ram_phase),
    .apb_write(ram_write),
    .apb_addr(ram_addr),
    .apb_half(ram_half),
    .apb_wdata(ram_wdata),
    .phase_word(phase_word),
    .weight_word(weight_word)
  );

  // ------------------------------------------------------------------
  // results

  cpi_result_out u_result_out (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_rst_n(core_port_reset_n),
    .edge_rst_n(core_edge_reset_n),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .push_kind(push_kind),
    .push_block(push_block),
    .push_data(push_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_kind(result_kind),
    .result_block(result_block),
    .result_data(result_data)
  );

  // ------------------------------------------------------------------
  // APB

  logic                        request;
  logic [9:0]                  request_addr;
  logic [31:0]                 request_wdata;
  logic                        request_write;
  logic                        acknowledge;
  logic [31:0]                 core_rdata;
  logic                        core_error;
  logic                        core_reset_status;

  cpi_apb_bridge u_apb_bridge (
    .clk(apb_pclk),
    .rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .core_reset_status(core_reset_status)
  );

  cpi_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .request(request),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .read_data(core_rdata),
    .read_error(core_error),
    .core_reset_status(core_reset_status),
    .ctrl_enable(ctrl_enable),
    .ctrl_window(ctrl_window),
    .period(period),
    .init_phase(init_phase),
    .init_freq(init_freq),
    .init_rate(init_rate),
    .load_model(load_model),
    .clear_short(clear_short),
    .clear_orphan(clear_orphan),
    .clear_restart(clear_restart),
    .busy(seq_busy),
    .commit_now(commit_now),
    .acquired(acquired),
    .history(history),
    .newest_block(newest_block),
    .blocks(blocks),
    .model_phase(model_phase),
    .model_freq(model_freq),
    .model_rate(model_rate),
    .pass_cycles(pass_cycles),
    .err_short(err_short),
    .err_orphan(err_orphan),
    .err_restart(err_restart),
    .parity_error(parity_error),
    .parity_valid(parity_valid),
    .ram_active(ram_active),
    .ram_req(ram_req),
    .ram_phase(ram_phase),
    .ram_write(ram_write),
    .ram_addr(ram_addr),
    .ram_half(ram_half),
    .ram_wdata(ram_wdata),
    .phase_word(phase_word),
    .weight_word(weight_word)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
