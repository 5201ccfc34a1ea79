// Estimator: the phase SRAM (block time and residual per slot), the weight SRAM, and three multiply-accumulates
// that turn residuals into corrections of phase, frequency and rate.
// The live update multiplies the newest residual by the position-0 weights, read at the commit, and adds the
// partial sums of the last sweep 2. Sweep 1 streams one window position a cycle through the unwrap and the
// multipliers. Sweep 2 streams the positions again, borrows the sequencer's model evaluator to take each
// residual against the sweep-1 correction, and leaves the partial sums for the next block. The products and
// sums stay in carry-save form up to a resolve stage that gives the corrections.
module cpi_ls
  import cpi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   busy,

  // commit
  input  logic                   commit,
  input  logic [SLOT_BITS-1:0]   newest_slot,
  input  logic [1:0]             window,
  input  logic [TIME_BITS-1:0]   block_time,
  input  logic                   acquired,

  // slot times for the pass
  input  logic                   tau_read,
  input  logic [SLOT_BITS-1:0]   tau_slot,
  output logic [TAU_BITS-1:0]    tau,

  // residuals from the CORDIC
  input  logic                   residual_valid,
  input  logic [ANGLE_BITS-1:0]  residual,
  input  logic [7:0]             residual_tag,
  output logic                   live_ready,
  output logic [ANGLE_BITS-1:0]  live_residual,
  output logic                   pass_done,

  // sweeps
  input  logic                   sweep1_start,
  input  logic                   sweep2_start,
  output logic                   sweep1_done,
  output logic                   sweep2_done,
  output logic [MODEL_BITS-1:0]  corr_phase,
  output logic [MODEL_BITS-1:0]  corr_freq,
  output logic [MODEL_BITS-1:0]  corr_rate,

  // model plus correction: the block's start values in the live update, the model in sweep 1
  input  logic [MODEL_BITS-1:0]  base_phase,
  input  logic [MODEL_BITS-1:0]  base_freq,
  input  logic [MODEL_BITS-1:0]  base_rate,
  output logic [MODEL_BITS-1:0]  corrected_phase,
  output logic [MODEL_BITS-1:0]  corrected_freq,
  output logic [MODEL_BITS-1:0]  corrected_rate,

  // model evaluator, borrowed in sweep 2 with tau as its time offset
  output logic                   eval_valid,
  input  logic [MODEL_BITS-1:0]  eval_phase,

  // APB access between blocks
  input  logic                   apb_active,
  input  logic                   apb_req,
  input  logic                   apb_phase,
  input  logic                   apb_write,
  input  logic [7:0]             apb_addr,
  input  logic                   apb_half,
  input  logic [31:0]            apb_wdata,
  output logic [63:0]            phase_word,
  output logic [63:0]            weight_word
);

  localparam logic [63:0] RESIDUAL_MASK = 64'h0000_FFFF_0000_0000;
  localparam logic [63:0] LOW_HALF = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] HIGH_HALF = 64'hFFFF_FFFF_0000_0000;
  localparam int LAST_SLOT = HISTORY_BLOCKS - 1;

  // Stages of a sweep position, counted from its phase SRAM read: the read word in stage 3, the unwrap in
  // stage 4, tau in stage 5, the evaluation in the next one, once the sequencer has copied tau, and its result
  // EVAL_STAGES later, the multiplier operand chosen in stage 5 (sweep 1) or RESIDUAL_STAGE (sweep 2), and the
  // weights read four cycles before the products, which take their Booth digits a cycle after the read word.
  localparam int WORD_STAGE = 3;
  localparam int UNWRAP_STAGE = 4;
  localparam int TAU_STAGE = 5;
  localparam int EVAL_STAGE = TAU_STAGE + 1;
  localparam int UNWRAPPED_STAGE = 5;
  localparam int RESIDUAL_STAGE = EVAL_STAGE + EVAL_STAGES + 1;
  localparam int RESIDUAL_DELAY = EVAL_STAGE + EVAL_STAGES - UNWRAPPED_STAGE;
  localparam int SWEEP_STAGES = RESIDUAL_STAGE;
  localparam int FIRST_WEIGHT_READ = UNWRAPPED_STAGE - 3;
  localparam int SECOND_WEIGHT_READ = RESIDUAL_STAGE - 3;

  localparam logic [1:0] TARGET_LIVE = 2'd0;
  localparam logic [1:0] TARGET_SWEEP1 = 2'd1;
  localparam logic [1:0] TARGET_SWEEP2 = 2'd2;

  logic gated_clk;

  cpi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | apb_active),
    .scan_mode(scan_mode),
    .gated_clk(gated_clk)
  );

  // ------------------------------------------------------------------
  // SRAMs

  logic        phase_req;
  logic        phase_write;
  logic [5:0]  phase_addr;
  logic [63:0] phase_wdata;
  logic [63:0] phase_mask;
  logic [63:0] phase_rdata;

  logic        weight_req;
  logic [7:0]  weight_addr;
  logic [63:0] weight_rdata;

  logic                   sweep_read;
  logic [SLOT_BITS-1:0]   sweep_slot;
  logic                   weight_read;
  logic [5:0]             weight_position;

  logic                   held_valid;
  logic                   held_whole;
  logic                   held_last;
  logic [SLOT_BITS-1:0]   held_slot;
  logic [ANGLE_BITS-1:0]  held_residual;
  logic                   held_write;

  // Own accesses in priority order: the commit's time, a slot time for the pass, a sweep read, and last the
  // held residual, which waits at most one cycle. APB gets the SRAMs only between sequences.
  always_comb begin
    phase_req = 1'b0;
    phase_write = 1'b0;
    phase_addr = apb_addr[5:0];
    phase_wdata = {apb_wdata, apb_wdata};
    phase_mask = apb_half ? HIGH_HALF : LOW_HALF;
    held_write = 1'b0;
    if (!busy) begin
      phase_req = apb_req & apb_phase;
      phase_write = apb_write;
    end else if (commit) begin
      phase_req = 1'b1;
      phase_write = 1'b1;
      phase_addr = newest_slot;
      phase_wdata = {32'b0, block_time};
      phase_mask = '1;
    end else if (tau_read) begin
      phase_req = 1'b1;
      phase_addr = tau_slot;
    end else if (sweep_read) begin
      phase_req = 1'b1;
      phase_addr = sweep_slot;
    end else if (held_valid) begin
      phase_req = 1'b1;
      phase_write = 1'b1;
      phase_addr = held_slot;
      phase_wdata = {16'b0, held_residual, block_time};
      phase_mask = held_whole ? '1 : RESIDUAL_MASK;
      held_write = 1'b1;
    end
  end

  always_comb begin
    weight_req = 1'b0;
    weight_addr = apb_addr;
    if (!busy) begin
      weight_req = apb_req & ~apb_phase;
    end else if (commit) begin
      weight_req = 1'b1;
      weight_addr = {window, 6'd0};
    end else if (weight_read) begin
      weight_req = 1'b1;
      weight_addr = {window, weight_position};
    end
  end

  cpi_sram_64x64 u_phase_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .req(phase_req),
    .write(phase_write),
    .addr(phase_addr),
    .wdata(phase_wdata),
    .wmask(phase_mask),
    .rdata(phase_rdata)
  );

  cpi_sram_256x64 u_weight_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .req(weight_req),
    .write(~busy & apb_write),
    .addr(weight_addr),
    .wdata({apb_wdata, apb_wdata}),
    .wmask(apb_half ? HIGH_HALF : LOW_HALF),
    .rdata(weight_rdata)
  );

  // Read registers at the macro pins. They load at every edge, because the macros hold their outputs
  // between reads.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_word <= '0;
      weight_word <= '0;
    end else begin
      phase_word <= phase_rdata;
      weight_word <= weight_rdata;
    end
  end

  // ------------------------------------------------------------------
  // Slot times: the difference to the block time, its low half first, then the high half and the saturation
  // to s27. The block time is copied locally, since it is set at the block start, long before the commit. A
  // slot time read at one pass evaluation is needed at the next, 36/LANES cycles later (6 at six lanes): it
  // is ready five cycles after its read, and the sequencer copies it in the sixth.

  localparam int TIME_HALF = TIME_BITS / 2;

  logic [TIME_BITS-1:0]   reference_time;
  logic [4:1]             own_read;
  logic [TIME_HALF:0]     difference_low;
  logic [TIME_HALF-1:0]   slot_time_high;
  logic [TIME_HALF:0]     difference_high;
  logic [TIME_BITS-1:0]   time_difference;

  assign time_difference = {difference_high[TIME_HALF:1], difference_low[TIME_HALF-1:0]};

  // high half minus the borrow of the low half, as one adder with the borrow in an extra low bit
  assign difference_high = {slot_time_high, 1'b1}
                         + {~reference_time[TIME_BITS-1:TIME_HALF], ~difference_low[TIME_HALF]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_time <= '0;
      own_read <= '0;
      difference_low <= '0;
      slot_time_high <= '0;
      tau <= '0;
    end else begin
      reference_time <= block_time;
      own_read <= {own_read[3:1], busy & ~commit & (tau_read | sweep_read)};
      if (own_read[3]) begin
        difference_low <= {1'b0, phase_word[TIME_HALF-1:0]} - {1'b0, reference_time[TIME_HALF-1:0]};
        slot_time_high <= phase_word[TIME_BITS-1:TIME_HALF];
      end
      if (own_read[4]) begin
        if (!time_difference[31] && time_difference[30:26] != '0) begin
          tau <= {1'b0, {(TAU_BITS - 1){1'b1}}};
        end else if (time_difference[31] && time_difference[30:26] != '1) begin
          tau <= {1'b1, {(TAU_BITS - 1){1'b0}}};
        end else begin
          tau <= time_difference[TAU_BITS-1:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // residuals from the CORDIC: held for one write, the live one also for the live update

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_whole <= 1'b0;
      held_last <= 1'b0;
      held_slot <= '0;
      held_residual <= '0;
      live_residual <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= held_write & held_last;
      if (residual_valid) begin
        held_valid <= 1'b1;
        held_whole <= residual_tag[7];
        held_last <= ~residual_tag[7] & (residual_tag[5:0] == 6'(LAST_SLOT));
        held_slot <= residual_tag[5:0];
        held_residual <= residual;
      end else if (held_write) begin
        held_valid <= 1'b0;
      end
      if (residual_valid && residual_tag[7]) begin
        live_residual <= residual;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sweeps: position k of the window is slot (newest - k) mod 56. A sweep start clears the stages, because
  // the last reads of sweep 1 are still in the upper stages, which only sweep 2 uses.

  logic                        second;
  logic                        unwrap;
  logic                        partial_on;
  logic [5:0]                  position;
  logic [5:0]                  last_position;
  logic [5:0]                  window_length;
  logic [SWEEP_STAGES:1]       stage;
  logic [UNWRAP_STAGE:1]       stage_first;
  logic [SWEEP_STAGES:1]       stage_last;

  always_comb begin
    case (window)
      2'd0: window_length = 6'd8;
      2'd1: window_length = 6'd16;
      2'd2: window_length = 6'd32;
      default: window_length = 6'd56;
    endcase
  end

  assign last_position = second ? window_length - 6'd2 : window_length - 6'd1;
  assign weight_read = second ? stage[SECOND_WEIGHT_READ] : stage[FIRST_WEIGHT_READ];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read <= 1'b0;
      second <= 1'b0;
      unwrap <= 1'b0;
      partial_on <= 1'b0;
      sweep_slot <= '0;
      position <= '0;
      weight_position <= '0;
    end else begin
      if (sweep1_start || sweep2_start) begin
        sweep_read <= 1'b1;
        second <= sweep2_start;
        sweep_slot <= newest_slot;
        position <= '0;
        weight_position <= sweep2_start ? 6'd1 : 6'd0;
      end else if (sweep_read) begin
        sweep_slot <= (sweep_slot == '0) ? SLOT_BITS'(LAST_SLOT) : sweep_slot - 1'b1;
        position <= position + 1'b1;
        if (position == last_position) begin
          sweep_read <= 1'b0;
        end
      end
      if (sweep1_start) begin
        unwrap <= ~acquired;
      end
      if (sweep2_start) begin
        partial_on <= acquired;
      end
      if (weight_read) begin
        weight_position <= weight_position + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else if (sweep1_start || sweep2_start) begin
      stage <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage <= {stage[SWEEP_STAGES-1:1], sweep_read};
      stage_first <= {stage_first[UNWRAP_STAGE-1:1], sweep_read & (position == '0)};
      stage_last <= {stage_last[SWEEP_STAGES-1:1], sweep_read & (position == last_position)};
    end
  end

  // The unwrap takes one position a cycle against the saturated value of the position before. With the
  // residual split into its low 16 bits e_u and its sign, u[k] has low bits e_u and high bits
  // (u[k-1] - e_u + 2^15) >>> 16, so the loop is one adder whose second operand is prepared a stage early.
  logic signed [ANGLE_BITS-1:0]    stored_residual;
  logic signed [ANGLE_BITS:0]      unwrap_offset;
  logic signed [RESIDUAL_BITS-1:0] unwrapped;
  logic signed [RESIDUAL_BITS:0]   unwrap_distance;
  logic signed [RESIDUAL_BITS-1:0] unwrap_next;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_residual <= '0;
      unwrap_offset <= '0;
    end else if (stage[WORD_STAGE]) begin
      stored_residual <= phase_word[47:32];
      unwrap_offset <= 17'sd32768 - $signed({1'b0, phase_word[47:32]});
    end
  end

  // The high bits are unwrap_distance >>> 16, and they leave the s8 range exactly when its top two bits differ.
  assign unwrap_distance = (RESIDUAL_BITS + 1)'(unwrapped) + (RESIDUAL_BITS + 1)'(unwrap_offset);

  always_comb begin
    if (stage_first[UNWRAP_STAGE] || !unwrap) begin
      unwrap_next = RESIDUAL_BITS'(stored_residual);
    end else if (unwrap_distance[RESIDUAL_BITS] != unwrap_distance[RESIDUAL_BITS-1]) begin
      unwrap_next = {unwrap_distance[RESIDUAL_BITS], {(RESIDUAL_BITS - 1){~unwrap_distance[RESIDUAL_BITS]}}};
    end else begin
      unwrap_next = {unwrap_distance[RESIDUAL_BITS-1:ANGLE_BITS], stored_residual};
    end
  end

  // Sweep 2 takes only the low 16 bits of u, so those are what wait for the evaluator.
  logic [RESIDUAL_DELAY-1:0][ANGLE_BITS-1:0] unwrapped_delay;
  logic [ANGLE_BITS-1:0]                  second_residual;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped <= '0;
      unwrapped_delay <= '0;
      second_residual <= '0;
    end else begin
      if (stage[UNWRAP_STAGE]) begin
        unwrapped <= unwrap_next;
      end
      unwrapped_delay <= {unwrapped_delay[RESIDUAL_DELAY-2:0], unwrapped[ANGLE_BITS-1:0]};
      if (stage[RESIDUAL_STAGE - 1]) begin
        second_residual <= unwrapped_delay[RESIDUAL_DELAY-1] - eval_phase[MODEL_BITS-1:MODEL_BITS-ANGLE_BITS];
      end
    end
  end

  assign eval_valid = second & stage[EVAL_STAGE];

  // ------------------------------------------------------------------
  // Multiply-accumulates. The operand is registered first. The product stage forms the rows of each weight
  // times the operand and reduces them to PRODUCT_ROWS; the sum stage adds them to the carry-save running sum
  // (sweep 1) or partial sum (live update, sweep 2); the resolve stages add the two rows of the correction.

  localparam int WEIGHT_DIGITS = (WEIGHT_BITS + 1) / 2;
  localparam int PRODUCT_IN = WEIGHT_DIGITS + 1;
  localparam int PRODUCT_ROWS = 4;
  localparam int WEIGHT_SIGN = WEIGHT_BITS - 1;

  typedef logic [MAC_BITS-1:0] mac_t;
  typedef mac_t [PRODUCT_IN-1:0] mac_rows_t;

  // Carry-save reduction: each layer turns every group of three rows into a sum row and a carry row.
  function automatic mac_rows_t compress(mac_rows_t rows, int count, int layers);
    mac_rows_t level;
    mac_rows_t next;
    int n;
    int k;
    level = rows;
    n = count;
    for (int layer = 0; layer < layers; layer++) begin
      next = '0;
      k = 0;
      for (int j = 0; j + 2 < n; j += 3) begin
        next[k] = level[j] ^ level[j+1] ^ level[j+2];
        next[k+1] = ((level[j] & level[j+1]) | (level[j] & level[j+2]) | (level[j+1] & level[j+2])) << 1;
        k += 2;
      end
      for (int j = n - n % 3; j < n; j++) begin
        next[k] = level[j];
        k++;
      end
      level = next;
      n = k;
    end
    return level;
  endfunction

  // Radix-4 Booth rows of weight*operand: digit k of the weight is -2*w[2k+1] + w[2k] + w[2k-1], taken as
  // once or twice the operand and negated as complement plus one. The +1s share one row.
  function automatic mac_rows_t product_rows(logic [WEIGHT_DIGITS-1:0] once, logic [WEIGHT_DIGITS-1:0] twice,
                                             logic [WEIGHT_DIGITS-1:0] negative, mac_t operand);
    mac_rows_t rows;
    mac_t      multiple;
    mac_t      negation;
    rows = '0;
    negation = '0;
    for (int k = 0; k < WEIGHT_DIGITS; k++) begin
      multiple = ({MAC_BITS{once[k]}} & operand) | ({MAC_BITS{twice[k]}} & operand << 1);
      rows[k] = (negative[k] ? ~multiple : multiple) << (2 * k);
      negation[2*k] = negative[k];
    end
    rows[WEIGHT_DIGITS] = negation;
    return rows;
  endfunction

  // operand
  logic                            factor_valid;
  logic [1:0]                      factor_target;
  logic                            factor_last;
  logic signed [RESIDUAL_BITS-1:0] factor;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      factor_target <= TARGET_LIVE;
      factor_last <= 1'b0;
      factor <= '0;
    end else begin
      factor_valid <= 1'b0;
      if (residual_valid && residual_tag[7]) begin
        factor_valid <= 1'b1;
        factor_target <= TARGET_LIVE;
        factor_last <= 1'b0;
        factor <= RESIDUAL_BITS'($signed(residual));
      end else if (!second && stage[UNWRAPPED_STAGE]) begin
        factor_valid <= 1'b1;
        factor_target <= TARGET_SWEEP1;
        factor_last <= stage_last[UNWRAPPED_STAGE];
        factor <= unwrapped;
      end else if (second && stage[RESIDUAL_STAGE]) begin
        factor_valid <= 1'b1;
        factor_target <= TARGET_SWEEP2;
        factor_last <= stage_last[RESIDUAL_STAGE];
        factor <= RESIDUAL_BITS'($signed(second_residual));
      end
    end
  end

  // Booth digits of the three weights, from the read word of the cycle before
  logic [2:0][WEIGHT_BITS-1:0]      weights;
  logic [2:0][WEIGHT_BITS+1:0]      weights_padded;
  logic [2:0][WEIGHT_DIGITS-1:0]    digit_once;
  logic [2:0][WEIGHT_DIGITS-1:0]    digit_twice;
  logic [2:0][WEIGHT_DIGITS-1:0]    digit_negative;

  assign weights[0] = weight_word[20:0];
  assign weights[1] = weight_word[41:21];
  assign weights[2] = weight_word[62:42];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      weights_padded[n] = {weights[n][WEIGHT_SIGN], weights[n], 1'b0};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      digit_once <= '0;
      digit_twice <= '0;
      digit_negative <= '0;
    end else begin
      for (int n = 0; n < 3; n++) begin
        for (int k = 0; k < WEIGHT_DIGITS; k++) begin
          digit_once[n][k] <= weights_padded[n][2*k+1] ^ weights_padded[n][2*k];
          digit_twice[n][k] <= (weights_padded[n][2*k+2] & ~weights_padded[n][2*k+1] & ~weights_padded[n][2*k])
                             | (~weights_padded[n][2*k+2] & weights_padded[n][2*k+1] & weights_padded[n][2*k]);
          digit_negative[n][k] <= weights_padded[n][2*k+2] & ~(weights_padded[n][2*k+1] & weights_padded[n][2*k]);
        end
      end
    end
  end

  // Products. What the sum stage does with them is decoded here, so its wide selects and enables are flops.
  mac_rows_t [2:0]                  product_tree;
  logic                             product_valid;
  logic [1:0]                       product_target;
  logic                             product_last;
  logic                             product_sweep1;
  logic                             product_accumulate;
  logic                             product_zero;
  logic                             product_partial;
  mac_t [2:0][PRODUCT_ROWS-1:0]     product;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      product_tree[n] = compress(product_rows(digit_once[n], digit_twice[n], digit_negative[n], mac_t'(factor)),
                                 PRODUCT_IN, 3);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_target <= TARGET_LIVE;
      product_last <= 1'b0;
      product_sweep1 <= 1'b0;
      product_accumulate <= 1'b0;
      product_zero <= 1'b0;
      product_partial <= 1'b0;
      product <= '0;
    end else begin
      product_valid <= factor_valid;
      product_target <= factor_target;
      product_last <= factor_last;
      product_sweep1 <= factor_target == TARGET_SWEEP1;
      product_accumulate <= factor_valid
                          & ((factor_target == TARGET_SWEEP1) | ((factor_target == TARGET_LIVE) & acquired));
      product_zero <= factor_valid & (factor_target == TARGET_LIVE) & ~acquired;
      product_partial <= factor_valid & (factor_target == TARGET_SWEEP2) & partial_on;
      for (int n = 0; n < 3; n++) begin
        product[n] <= product_tree[n][PRODUCT_ROWS-1:0];
      end
    end
  end

  // carry-save sums: the running sum of sweep 1, which the live update also writes, and the partial sums
  mac_t [2:0][1:0]             accumulator;
  mac_t [2:0][1:0]             partial;
  mac_rows_t [2:0]             sum_rows;
  mac_rows_t [2:0]             sum_tree;
  logic                        sum_valid;
  logic [1:0]                  sum_target;
  logic                        sum_last;
  logic [7:0]                  freq_low;
  logic [4:0]                  rate_low;
  logic                        freq_carry;
  logic                        rate_carry;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      sum_rows[n] = '0;
      sum_rows[n][PRODUCT_ROWS-1:0] = product[n];
      sum_rows[n][PRODUCT_ROWS] = product_sweep1 ? accumulator[n][0] : partial[n][0];
      sum_rows[n][PRODUCT_ROWS+1] = product_sweep1 ? accumulator[n][1] : partial[n][1];
      sum_tree[n] = compress(sum_rows[n], PRODUCT_ROWS + 2, 3);
    end
  end

  // carries out of the bits that the frequency and rate corrections drop, for the resolve stage
  assign freq_low = 8'(sum_tree[1][0][6:0]) + 8'(sum_tree[1][1][6:0]);
  assign rate_low = 5'(sum_tree[2][0][3:0]) + 5'(sum_tree[2][1][3:0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      partial <= '0;
      sum_valid <= 1'b0;
      sum_target <= TARGET_LIVE;
      sum_last <= 1'b0;
      freq_carry <= 1'b0;
      rate_carry <= 1'b0;
      sweep2_done <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_target <= product_target;
      sum_last <= product_last;
      if (sweep1_start || product_zero) begin
        freq_carry <= 1'b0;
        rate_carry <= 1'b0;
      end else if (product_accumulate) begin
        freq_carry <= freq_low[7];
        rate_carry <= rate_low[4];
      end
      sweep2_done <= product_valid & (product_target == TARGET_SWEEP2) & product_last;
      for (int n = 0; n < 3; n++) begin
        if (sweep1_start || product_zero) begin
          accumulator[n] <= '0;
        end else if (product_accumulate) begin
          accumulator[n] <= sum_tree[n][1:0];
        end
        if (sweep2_start) begin
          partial[n] <= '0;
        end else if (product_partial) begin
          partial[n] <= sum_tree[n][1:0];
        end
      end
    end
  end

  // Corrections reduced to 40 bits, and the base plus correction. Each is the sum of two rows that keep the
  // wanted bits, with the carry out of the dropped bits as a carry in, and it is added in two halves: the low
  // half in the cycle after the sum stage and the high half in the next, while the running sum and the base
  // hold still. The live correction is zero while the acquired flag is clear.
  localparam int HALF = MODEL_BITS / 2;

  logic [2:0][MODEL_BITS-1:0] kept_sum;
  logic [2:0][MODEL_BITS-1:0] kept_carry;
  logic [2:0]                 kept_in;
  logic [2:0][MODEL_BITS-1:0] base;
  logic [2:0][MODEL_BITS-1:0] base_sum;
  logic [2:0][MODEL_BITS-1:0] base_majority;
  logic [2:0][MODEL_BITS-1:0] base_carry;
  logic [2:0][HALF+1:0]       corr_low_sum;
  logic [2:0][HALF:0]         corr_low;
  logic [2:0][HALF:0]         corrected_low;
  logic [2:0][HALF:0]         corr_high;
  logic [2:0][HALF:0]         corrected_high;
  logic                       low_live;
  logic                       low_last;

  assign kept_sum[0] = {accumulator[0][0][34:0], 5'b0};
  assign kept_carry[0] = {accumulator[0][1][34:0], 5'b0};
  assign kept_in[0] = 1'b0;
  assign kept_sum[1] = accumulator[1][0][46:7];
  assign kept_carry[1] = accumulator[1][1][46:7];
  assign kept_in[1] = freq_carry;
  assign kept_sum[2] = accumulator[2][0][43:4];
  assign kept_carry[2] = accumulator[2][1][43:4];
  assign kept_in[2] = rate_carry;
  assign base[0] = base_phase;
  assign base[1] = base_freq;
  assign base[2] = base_rate;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      base_sum[n] = base[n] ^ kept_sum[n] ^ kept_carry[n];
      base_majority[n] = (base[n] & kept_sum[n]) | (base[n] & kept_carry[n]) | (kept_sum[n] & kept_carry[n]);
      base_carry[n] = {base_majority[n][MODEL_BITS-2:0], kept_in[n]};
      corr_low_sum[n] = {1'b0, kept_sum[n][HALF-1:0], 1'b1} + {1'b0, kept_carry[n][HALF-1:0], kept_in[n]};
      corr_high[n] = {kept_sum[n][MODEL_BITS-1:HALF], 1'b1}
                   + {kept_carry[n][MODEL_BITS-1:HALF], corr_low[n][HALF]};
      corrected_high[n] = {base_sum[n][MODEL_BITS-1:HALF], 1'b1}
                        + {base_carry[n][MODEL_BITS-1:HALF], corrected_low[n][HALF]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_low <= '0;
      corrected_low <= '0;
      low_live <= 1'b0;
      low_last <= 1'b0;
      corr_phase <= '0;
      corr_freq <= '0;
      corr_rate <= '0;
      corrected_phase <= '0;
      corrected_freq <= '0;
      corrected_rate <= '0;
      live_ready <= 1'b0;
      sweep1_done <= 1'b0;
    end else begin
      for (int n = 0; n < 3; n++) begin
        corr_low[n] <= corr_low_sum[n][HALF+1:1];
        corrected_low[n] <= {1'b0, base_sum[n][HALF-1:0]} + {1'b0, base_carry[n][HALF-1:0]};
      end
      corr_phase <= {corr_high[0][HALF:1], corr_low[0][HALF-1:0]};
      corr_freq <= {corr_high[1][HALF:1], corr_low[1][HALF-1:0]};
      corr_rate <= {corr_high[2][HALF:1], corr_low[2][HALF-1:0]};
      corrected_phase <= {corrected_high[0][HALF:1], corrected_low[0][HALF-1:0]};
      corrected_freq <= {corrected_high[1][HALF:1], corrected_low[1][HALF-1:0]};
      corrected_rate <= {corrected_high[2][HALF:1], corrected_low[2][HALF-1:0]};
      low_live <= sum_valid & (sum_target == TARGET_LIVE);
      low_last <= sum_valid & (sum_target == TARGET_SWEEP1) & sum_last;
      live_ready <= low_live;
      sweep1_done <= low_last;
    end
  end

  // checks
  always @(posedge gated_clk) begin
    if (rst_n) begin
      residual_not_lost: assert (!(residual_valid && held_valid && !held_write));
    end
  end

endmodule
