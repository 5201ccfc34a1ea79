// Sequencer: holds the model and steps each committed block through live update, pass and two sweeps.
// At a block start it evaluates the model at the block's time and broadcasts the start values to the lanes.
// In the pass it does the same for every stored slot, one slot per 36/LANES cycles, while the lanes read their
// banks every second cycle. It also queues the three result records of the block, in order, and keeps the
// history count, the acquired flag and the block numbers.
module cpi_sequencer
  import cpi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // pilot input
  input  logic                        commit_now,
  input  logic                        block_start,
  input  logic                        block_commit,
  input  logic                        block_open,
  input  logic [15:0]                 start_gap,
  input  logic                        start_drop,

  // registers
  input  logic [1:0]                  ctrl_window,
  input  logic [15:0]                 period,
  input  logic [31:0]                 init_phase,
  input  logic [31:0]                 init_freq,
  input  logic [31:0]                 init_rate,
  input  logic                        load_model,
  input  logic                        clear_restart,
  output logic                        busy,
  output logic                        seq_end,
  output logic                        acquired,
  output logic [5:0]                  history,
  output logic [7:0]                  newest_block,
  output logic [31:0]                 blocks,
  output logic [MODEL_BITS-1:0]       model_phase,
  output logic [MODEL_BITS-1:0]       model_freq,
  output logic [MODEL_BITS-1:0]       model_rate,
  output logic [15:0]                 pass_cycles,
  output logic [15:0]                 err_restart,
  output logic                        parity_valid,

  // lanes
  output logic                        lane_enable,
  output logic                        pass_mode,
  output logic                        load,
  output logic [MODEL_BITS-1:0]       load_phase,
  output logic [MODEL_BITS-1:0]       load_freq,
  output logic [MODEL_BITS-1:0]       load_rate,
  output logic                        rd_en,
  output logic [BANK_ADDR_BITS-1:0]   rd_addr,
  output logic [1:0]                  rd_first,

  // lane tree and CORDIC
  input  logic                        tree_valid,
  input  logic [BLOCK_SUM_BITS-1:0]   tree_i,
  input  logic [BLOCK_SUM_BITS-1:0]   tree_q,
  output logic                        tree_clear,
  output logic                        cordic_enable,
  output logic [7:0]                  cordic_tag,

  // estimator
  output logic                        ls_commit,
  output logic [SLOT_BITS-1:0]        ls_slot,
  output logic [1:0]                  ls_window,
  output logic [TIME_BITS-1:0]        ls_time,
  output logic                        ls_tau_read,
  output logic [SLOT_BITS-1:0]        ls_tau_slot,
  input  logic [TAU_BITS-1:0]         ls_tau,
  input  logic                        ls_live_ready,
  input  logic [ANGLE_BITS-1:0]       ls_live_residual,
  input  logic                        ls_pass_done,
  output logic                        ls_sweep1_start,
  output logic                        ls_sweep2_start,
  input  logic                        ls_sweep1_done,
  input  logic                        ls_sweep2_done,
  input  logic [MODEL_BITS-1:0]       ls_corr_phase,
  input  logic [MODEL_BITS-1:0]       ls_corr_freq,
  input  logic [MODEL_BITS-1:0]       ls_corr_rate,
  output logic [MODEL_BITS-1:0]       ls_base_phase,
  output logic [MODEL_BITS-1:0]       ls_base_freq,
  output logic [MODEL_BITS-1:0]       ls_base_rate,
  input  logic [MODEL_BITS-1:0]       ls_corrected_phase,
  input  logic [MODEL_BITS-1:0]       ls_corrected_freq,
  input  logic [MODEL_BITS-1:0]       ls_corrected_rate,
  input  logic                        ls_eval_valid,
  output logic [MODEL_BITS-1:0]       ls_eval_phase,

  // result queue
  output logic                        push_valid,
  input  logic                        push_ready,
  output logic [1:0]                  push_kind,
  output logic [7:0]                  push_block,
  output logic [95:0]                 push_data
);

  localparam int SPB = LANE_SYMBOLS_PER_BLOCK;
  localparam int LAST_SLOT = HISTORY_BLOCKS - 1;

  // The slot evaluated in pass cycle 36/LANES*j is loaded into the lanes EVAL_STAGES + 1 cycles later. Bank
  // reads start so that the slot's first symbol reaches the lanes' symbol stage three cycles after that load,
  // and the next load comes three (six at four lanes) cycles after the first symbol took the model.
  localparam int PASS_READ_START = EVAL_STAGES - 1;

  typedef enum logic [2:0] {
    IDLE,
    LIVE,
    PASS,
    DRAIN,
    SWEEP1,
    SWEEP2
  } state_t;

  state_t state;
  state_t state_next;

  // ------------------------------------------------------------------
  // model evaluation

  logic                  eval_in_valid;
  logic [TAU_BITS-1:0]   eval_in_tau;
  logic [MODEL_BITS-1:0] eval_in_phase;
  logic [MODEL_BITS-1:0] eval_in_freq;
  logic [MODEL_BITS-1:0] eval_in_rate;
  logic                  eval_out_valid;
  logic [MODEL_BITS-1:0] eval_out_phase;
  logic [MODEL_BITS-1:0] eval_out_freq;

  logic                  first;
  logic                  pass_eval;
  logic [3:0]            pass_phase;
  logic [SLOT_BITS:0]    eval_slot;
  logic                  model_from_correction;
  logic [MODEL_BITS-1:0] model_rate_next;
  logic [MODEL_BITS-1:0] eval_rate;
  logic [GAP_BITS-1:0]   block_gap;
  logic [GAP_BITS:0]     gap_sum;
  logic [GAP_BITS-1:0]   gap_next;
  logic                  gap_ready;
  logic [TAU_BITS-1:0]   eval_tau;

  assign pass_eval = (state == PASS) & (pass_phase == '0) & (eval_slot != (SLOT_BITS + 1)'(HISTORY_BLOCKS));

  // Effective gap of a new block: the start symbol's gap, or after a drop the dropped block's gap plus it,
  // saturated.
  assign gap_sum = {1'b0, block_gap} + (GAP_BITS + 1)'(start_gap);
  assign gap_next = !start_drop ? GAP_BITS'(start_gap)
                  : gap_sum[GAP_BITS] ? {GAP_BITS{1'b1}} : gap_sum[GAP_BITS-1:0];

  // Both factors of the evaluator's first multiplier come straight from flops: the time offset, which is the
  // block's gap (zero for the first block) in the cycle after its start symbol and otherwise the estimator's
  // slot time, copied a cycle late; and the rate, which takes the next model rate or, in sweep 2, the
  // correction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_gap <= '0;
      gap_ready <= 1'b0;
      eval_tau <= '0;
      model_from_correction <= 1'b0;
      eval_rate <= '0;
    end else begin
      if (block_start) begin
        block_gap <= gap_next;
        eval_tau <= first ? '0 : TAU_BITS'(gap_next);
      end else begin
        eval_tau <= ls_tau;
      end
      gap_ready <= block_start;
      model_from_correction <= state_next == SWEEP2;
      eval_rate <= (state_next == SWEEP2) ? ls_corr_rate : model_rate_next;
    end
  end

  assign eval_in_valid = gap_ready | pass_eval | ls_eval_valid;
  assign eval_in_tau = eval_tau;
  assign eval_in_phase = model_from_correction ? ls_corr_phase : model_phase;
  assign eval_in_freq = model_from_correction ? ls_corr_freq : model_freq;
  assign eval_in_rate = eval_rate;

  cpi_model_eval u_model_eval (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(eval_in_valid),
    .in_phase(eval_in_phase),
    .in_freq(eval_in_freq),
    .in_rate(eval_in_rate),
    .in_tau(eval_in_tau),
    .out_valid(eval_out_valid),
    .out_phase(eval_out_phase),
    .out_freq(eval_out_freq)
  );

  // model broadcast, straight from the evaluator's output registers
  assign load = eval_out_valid & (state != SWEEP2);
  assign load_phase = eval_out_phase;
  assign load_freq = eval_out_freq;
  assign load_rate = model_rate;
  assign ls_eval_phase = eval_out_phase;

  // ------------------------------------------------------------------
  // block bookkeeping

  logic [MODEL_BITS-1:0] block_phase;
  logic [MODEL_BITS-1:0] block_freq;
  logic                  time_pending;
  logic                  time_high_pending;
  logic [16:0]           time_low;
  logic [3:0]            time_gap_high;
  logic [16:0]           time_high;
  logic [TIME_BITS-1:0]  block_time;
  logic [TIME_BITS-1:0]  t_ref;
  logic [1:0]            window_q;
  logic [SLOT_BITS-1:0]  slot_next;
  logic [SLOT_BITS-1:0]  newest_slot;
  logic                  load_pending;
  logic                  apply_load;
  logic                  restart;
  logic [GAP_BITS-1:0]   gap_limit;
  logic [GAP_BITS-1:0]   period_wide;
  logic [5:0]            window_length;
  logic                  window_full;
  logic                  applied;
  logic                  sweep1_seen;
  logic                  sweep2_seen;
  logic                  commit_d;
  logic                  first_read;
  logic [2:0]            push_pending;
  logic [2:0]            push_taken;
  logic [BLOCK_SUM_BITS-1:0] live_i;
  logic [BLOCK_SUM_BITS-1:0] live_q;
  logic [2:0]                read_wait;
  logic                      read_toggle;
  logic [BANK_ADDR_BITS-1:0] read_word;
  logic [3:0]                read_place;
  logic [3:0]                read_place_next;
  logic                      read_issue;
  logic [SLOT_BITS-1:0]      sum_count;
  logic                      sweep1_finish;

  // Largest gap P * (4 + N) / 4. PERIOD and WINDOW come from the register file, so they are copied first, and
  // a commit uses them as they were two cycles before. The commit takes its window from limit_window, the
  // sample that gave gap_limit, so that the restart check, the fit and the acquired flag agree.
  logic [15:0] period_copy;
  logic [1:0]  window_copy;
  logic [1:0]  limit_window;

  assign period_wide = GAP_BITS'(period_copy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_copy <= '0;
      window_copy <= '0;
      limit_window <= '0;
      gap_limit <= '0;
    end else begin
      period_copy <= period;
      window_copy <= ctrl_window;
      limit_window <= window_copy;
      case (window_copy)
        2'd0: gap_limit <= (period_wide << 1) + period_wide;
        2'd1: gap_limit <= (period_wide << 2) + period_wide;
        2'd2: gap_limit <= (period_wide << 3) + period_wide;
        default: gap_limit <= (period_wide << 4) - period_wide;
      endcase
    end
  end

  assign restart = ~first & (block_gap > gap_limit);

  always_comb begin
    case (window_q)
      2'd0: window_length = 6'd8;
      2'd1: window_length = 6'd16;
      2'd2: window_length = 6'd32;
      default: window_length = 6'd56;
    endcase
  end

  assign window_full = history >= window_length;

  // LOAD_MODEL waits for the end of a running sequence, or for the end of the next one if a block is open
  assign apply_load = (load_pending | load_model) & ((~busy & ~block_open) | seq_end);

  assign sweep1_finish = (state == SWEEP1) & (ls_sweep1_done | sweep1_seen) & (push_pending[1:0] == '0);
  assign seq_end = (state == SWEEP2) & (ls_sweep2_done | sweep2_seen) & (push_pending == '0);

  // busy from the commit edge until sweep 2 ends and the records are queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= commit_now | (busy & ~seq_end);
    end
  end

  // Block start: its time, and the start values that the lanes also get. T_ref + gap is added in two halves,
  // since it is needed only at the commit.
  assign time_high = {t_ref[TIME_BITS-1:16], 1'b1} + {12'b0, time_gap_high, time_low[16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_pending <= 1'b0;
      time_high_pending <= 1'b0;
      time_low <= '0;
      time_gap_high <= '0;
      block_time <= '0;
      block_phase <= '0;
      block_freq <= '0;
    end else begin
      time_pending <= gap_ready;
      time_high_pending <= time_pending;
      if (time_pending) begin
        time_low <= {1'b0, t_ref[15:0]} + {1'b0, block_gap[15:0]};
        time_gap_high <= block_gap[GAP_BITS-1:16];
      end
      if (time_high_pending) begin
        block_time <= first ? '0 : {time_high[16:1], time_low[15:0]};
      end
      if (eval_out_valid && state == IDLE) begin
        block_phase <= eval_out_phase;
        block_freq <= eval_out_freq;
      end
    end
  end

  // Commit: numbers, slot, window, history and restart. The next block count is kept ready in a register,
  // because commits are at least 36 cycles apart.
  logic [31:0] blocks_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_next <= 32'd1;
    end else begin
      blocks_next <= blocks + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= '0;
      newest_block <= '0;
      slot_next <= '0;
      newest_slot <= '0;
      window_q <= 2'd3;
      err_restart <= '0;
    end else begin
      if (block_commit) begin
        blocks <= blocks_next;
        newest_block <= blocks[7:0];
        newest_slot <= slot_next;
        slot_next <= (slot_next == SLOT_BITS'(LAST_SLOT)) ? '0 : slot_next + 1'b1;
        window_q <= limit_window;
      end
      if (clear_restart) begin
        err_restart <= 16'(block_commit & restart);
      end else if (block_commit && restart && err_restart != 16'hFFFF) begin
        err_restart <= err_restart + 1'b1;
      end
    end
  end

  // history, acquired flag and start-model loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      acquired <= 1'b0;
      first <= 1'b1;
      load_pending <= 1'b0;
    end else begin
      if (apply_load) begin
        history <= '0;
        acquired <= 1'b0;
        first <= 1'b1;
        load_pending <= 1'b0;
      end else begin
        if (load_model) begin
          load_pending <= 1'b1;
        end
        if (block_commit) begin
          history <= (first || restart) ? 6'd1 : (history == 6'(HISTORY_BLOCKS)) ? history : history + 1'b1;
          acquired <= acquired & ~restart & (limit_window == window_q);
          first <= 1'b0;
        end else if (sweep1_finish && window_full) begin
          acquired <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // sequence

  assign read_issue = (state == PASS) & (read_wait == 3'(PASS_READ_START)) & ~read_toggle;
  assign read_place_next = (read_place + 4'd2 >= 4'(SPB)) ? read_place + 4'd2 - 4'(SPB) : read_place + 4'd2;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (block_commit) begin
          state_next = LIVE;
        end
      end
      LIVE: begin
        if (ls_live_ready) begin
          state_next = PASS;
        end
      end
      PASS: begin
        if (read_issue && read_word == BANK_ADDR_BITS'(BANK_WORDS - 1)) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (ls_pass_done) begin
          state_next = SWEEP1;
        end
      end
      SWEEP1: begin
        if (sweep1_finish) begin
          state_next = SWEEP2;
        end
      end
      default: begin
        if (seq_end) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      commit_d <= 1'b0;
      first_read <= 1'b0;
      pass_phase <= '0;
      eval_slot <= '0;
      read_wait <= '0;
      read_toggle <= 1'b0;
      read_word <= '0;
      read_place <= '0;
      sweep1_seen <= 1'b0;
      sweep2_seen <= 1'b0;
      ls_sweep1_start <= 1'b0;
      ls_sweep2_start <= 1'b0;
    end else begin
      state <= state_next;
      commit_d <= block_commit;
      first_read <= commit_d;
      ls_sweep1_start <= 1'b0;
      ls_sweep2_start <= 1'b0;
      case (state)
        IDLE: begin
        end
        LIVE: begin
          pass_phase <= '0;
          eval_slot <= '0;
          read_wait <= '0;
          read_toggle <= 1'b0;
          read_word <= '0;
          read_place <= '0;
        end
        PASS: begin
          pass_phase <= (pass_phase == 4'(SPB - 1)) ? '0 : pass_phase + 1'b1;
          if (pass_eval) begin
            eval_slot <= eval_slot + 1'b1;
          end
          if (read_wait != 3'(PASS_READ_START)) begin
            read_wait <= read_wait + 1'b1;
          end else begin
            read_toggle <= ~read_toggle;
          end
          if (read_issue) begin
            read_word <= read_word + 1'b1;
            read_place <= read_place_next;
          end
        end
        DRAIN: begin
          if (ls_pass_done) begin
            ls_sweep1_start <= 1'b1;
          end
        end
        SWEEP1: begin
          if (ls_sweep1_done) begin
            sweep1_seen <= 1'b1;
          end
          if (sweep1_finish) begin
            sweep1_seen <= 1'b0;
            ls_sweep2_start <= 1'b1;
          end
        end
        default: begin
          if (ls_sweep2_done) begin
            sweep2_seen <= 1'b1;
          end
          if (seq_end) begin
            sweep2_seen <= 1'b0;
          end
        end
      endcase
    end
  end

  // Model: start model, live update, sweep 1. The estimator adds the correction to a base, which is the
  // block's start values in the live update and the model in sweep 1, so that choice is registered from the
  // next state. Its live correction is zero while the acquired flag is clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_base_phase <= '0;
      ls_base_freq <= '0;
    end else if (state_next == LIVE) begin
      ls_base_phase <= block_phase;
      ls_base_freq <= block_freq;
    end else begin
      ls_base_phase <= model_phase;
      ls_base_freq <= model_freq;
    end
  end

  assign ls_base_rate = model_rate;

  always_comb begin
    model_rate_next = model_rate;
    if (apply_load) begin
      model_rate_next = {init_rate, 8'b0};
    end else if ((state == LIVE && ls_live_ready) || (sweep1_finish && window_full)) begin
      model_rate_next = ls_corrected_rate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_phase <= '0;
      model_freq <= '0;
      model_rate <= '0;
      t_ref <= '0;
      applied <= 1'b0;
    end else begin
      model_rate <= model_rate_next;
      if (apply_load) begin
        model_phase <= {init_phase, 8'b0};
        model_freq <= {init_freq, 8'b0};
      end else if (state == LIVE && ls_live_ready) begin
        model_phase <= ls_corrected_phase;
        model_freq <= ls_corrected_freq;
        t_ref <= block_time;
        applied <= acquired;
      end else if (sweep1_finish && window_full) begin
        model_phase <= ls_corrected_phase;
        model_freq <= ls_corrected_freq;
      end
    end
  end

  // bank reads, the same for every lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      rd_first <= '0;
    end else begin
      rd_en <= read_issue;
      rd_addr <= read_word;
      rd_first <= {read_place == 4'(SPB - 1), read_place == '0};
    end
  end

  // Stored symbols enter the lanes' symbol stage four and five cycles after rd_en, and the lanes' parity
  // flags follow in the same cycles, so both are counted from this delay line. PASS_CYCLES takes the count
  // at the pass's last stored symbol, so a read never sees a pass in progress.
  localparam int PASS_BITS = $clog2(PASS_CYCLES + 1);

  logic [5:1]           read_delay;
  logic [PASS_BITS-1:0] pass_count;
  logic                 dechirp;
  logic [3:0]           dechirp_place;
  logic [SLOT_BITS-1:0] dechirp_slot;
  logic [SLOT_BITS:0]   slot_distance;
  logic [SLOT_BITS-1:0] dechirp_position;

  assign dechirp = read_delay[4] | read_delay[5];
  assign slot_distance = {1'b0, newest_slot} - {1'b0, dechirp_slot};
  assign dechirp_position = slot_distance[SLOT_BITS] ? slot_distance[SLOT_BITS-1:0] + SLOT_BITS'(HISTORY_BLOCKS)
                                                     : slot_distance[SLOT_BITS-1:0];
  assign parity_valid = dechirp & (dechirp_position < history);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      pass_count <= '0;
      pass_cycles <= '0;
      dechirp_place <= '0;
      dechirp_slot <= '0;
    end else begin
      read_delay <= {read_delay[4:1], rd_en};
      if (state == LIVE) begin
        dechirp_place <= '0;
        dechirp_slot <= '0;
      end else if (dechirp) begin
        pass_count <= (dechirp_slot == '0 && dechirp_place == '0) ? PASS_BITS'(1) : pass_count + 1'b1;
        if (dechirp_slot == SLOT_BITS'(LAST_SLOT) && dechirp_place == 4'(SPB - 1)) begin
          pass_cycles <= 16'(pass_count + 1'b1);
        end
        dechirp_place <= (dechirp_place == 4'(SPB - 1)) ? '0 : dechirp_place + 1'b1;
        if (dechirp_place == 4'(SPB - 1)) begin
          dechirp_slot <= dechirp_slot + 1'b1;
        end
      end
    end
  end

  // lanes, tree and CORDIC
  assign lane_enable = block_open | (busy & (state == IDLE || state == LIVE || state == PASS || state == DRAIN));
  assign pass_mode = (state == PASS) | (state == DRAIN);
  assign tree_clear = block_start;
  assign cordic_enable = busy & (state == IDLE || state == LIVE || state == PASS || state == DRAIN);
  assign cordic_tag = {~pass_mode, 1'b0, pass_mode ? sum_count : newest_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_count <= '0;
      live_i <= '0;
      live_q <= '0;
    end else begin
      if (state == LIVE) begin
        sum_count <= '0;
      end else if (pass_mode && tree_valid) begin
        sum_count <= sum_count + 1'b1;
      end
      if (state == LIVE && tree_valid) begin
        live_i <= tree_i;
        live_q <= tree_q;
      end
    end
  end

  // estimator
  assign ls_commit = commit_d;
  assign ls_slot = newest_slot;
  assign ls_window = window_q;
  assign ls_time = block_time;
  assign ls_tau_read = first_read | (pass_eval & (eval_slot != (SLOT_BITS + 1)'(LAST_SLOT)));
  assign ls_tau_slot = first_read ? '0 : SLOT_BITS'(eval_slot + 1'b1);

  // ------------------------------------------------------------------
  // Records, in the order live coefficients, live block sum, refined coefficients. The live coefficients are
  // offered straight from the estimator in the cycle they are ready, and from the model only if the queue
  // was full then.
  logic live_push;

  assign live_push = (state == LIVE) & ls_live_ready;
  assign push_valid = live_push | (|push_pending);
  assign push_kind = (live_push || push_pending[0]) ? KIND_LIVE_MODEL
                   : push_pending[1] ? KIND_BLOCK_SUM : KIND_REFINED_MODEL;
  assign push_block = newest_block;

  always_comb begin
    if (live_push) begin
      push_data = {ls_corrected_rate[MODEL_BITS-1:8], ls_corrected_freq[MODEL_BITS-1:8],
                   ls_corrected_phase[MODEL_BITS-1:8]};
    end else if (push_pending[0] || !push_pending[1]) begin
      push_data = {model_rate[MODEL_BITS-1:8], model_freq[MODEL_BITS-1:8], model_phase[MODEL_BITS-1:8]};
    end else begin
      push_data = {15'b0, applied, ls_live_residual, 32'($signed(live_q)), 32'($signed(live_i))};
    end
  end

  always_comb begin
    push_taken = '0;
    if (push_valid && push_ready) begin
      push_taken = push_pending[0] ? 3'b001 : push_pending[1] ? 3'b010 : 3'b100;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending <= '0;
    end else if (live_push) begin
      push_pending <= {2'b01, ~push_ready};
    end else if (sweep1_finish) begin
      push_pending <= 3'b100;
    end else begin
      push_pending <= push_pending & ~push_taken;
    end
  end

endmodule
