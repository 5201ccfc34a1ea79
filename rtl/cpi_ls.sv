// Estimator: the phase SRAM (block time and residual per slot), the weight SRAM, and three multiply-accumulates
// that turn residuals into corrections of phase, frequency and rate.
// The live update multiplies the newest residual by the position-0 weights, read at the commit, and adds the
// partial sums of the last sweep 2. Sweep 1 streams one window position a cycle through the unwrap and the
// multipliers. Sweep 2 streams the positions again, borrows the sequencer's model evaluator to take each
// residual against the sweep-1 correction, and leaves the partial sums for the next block.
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

  // model evaluator, borrowed in sweep 2
  output logic                   eval_valid,
  output logic [TAU_BITS-1:0]    eval_tau,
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

  // sweep 1 uses the weights three cycles after its read, sweep 2 after the evaluator as well
  localparam int SWEEP_STAGES = 4 + EVAL_STAGES + 1;
  localparam int SECOND_WEIGHT_READ = 4 + EVAL_STAGES - 2;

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
  // slot times

  logic [3:1]           own_read;
  logic [TIME_BITS-1:0] time_difference;

  assign time_difference = phase_word[TIME_BITS-1:0] - block_time;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_read <= '0;
      tau <= '0;
    end else begin
      own_read <= {own_read[2:1], busy & ~commit & (tau_read | sweep_read)};
      if (own_read[3]) begin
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

  logic live_stage;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_whole <= 1'b0;
      held_last <= 1'b0;
      held_slot <= '0;
      held_residual <= '0;
      live_residual <= '0;
      live_stage <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      live_stage <= residual_valid & residual_tag[7];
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
  logic [3:1]                  stage_first;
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
  assign weight_read = second ? stage[SECOND_WEIGHT_READ] : stage[1];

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
      stage_first <= {stage_first[2:1], sweep_read & (position == '0)};
      stage_last <= {stage_last[SWEEP_STAGES-1:1], sweep_read & (position == last_position)};
    end
  end

  // unwrap, one position a cycle, against the saturated value of the position before
  logic signed [RESIDUAL_BITS-1:0] unwrapped;
  logic signed [ANGLE_BITS-1:0]    stored_residual;
  logic signed [25:0]              unwrap_distance;
  logic signed [26:0]              unwrap_value;
  logic signed [RESIDUAL_BITS-1:0] unwrap_next;

  assign stored_residual = phase_word[47:32];
  assign unwrap_distance = 26'(unwrapped) - 26'(stored_residual) + 26'sd32768;
  assign unwrap_value = 27'(stored_residual) + 27'($signed({unwrap_distance[25:16], 16'b0}));

  always_comb begin
    if (stage_first[3] || !unwrap) begin
      unwrap_next = RESIDUAL_BITS'(stored_residual);
    end else if (unwrap_value > 27'sd8388607) begin
      unwrap_next = 24'sh7FFFFF;
    end else if (unwrap_value < -27'sd8388608) begin
      unwrap_next = -24'sh800000;
    end else begin
      unwrap_next = unwrap_value[RESIDUAL_BITS-1:0];
    end
  end

  // Sweep 2 takes only the low 16 bits of u, so those are what wait for the evaluator.
  logic [EVAL_STAGES-1:0][ANGLE_BITS-1:0] unwrapped_delay;
  logic [ANGLE_BITS-1:0]                  second_residual;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped <= '0;
      unwrapped_delay <= '0;
      second_residual <= '0;
    end else begin
      if (stage[3]) begin
        unwrapped <= unwrap_next;
      end
      unwrapped_delay <= {unwrapped_delay[EVAL_STAGES-2:0], unwrapped[ANGLE_BITS-1:0]};
      if (stage[4 + EVAL_STAGES]) begin
        second_residual <= unwrapped_delay[EVAL_STAGES-1] - eval_phase[MODEL_BITS-1:MODEL_BITS-ANGLE_BITS];
      end
    end
  end

  assign eval_valid = second & stage[4];
  assign eval_tau = tau;

  // ------------------------------------------------------------------
  // Multiply-accumulates: one stage of partial products, then one three-input add of the two partial
  // products and the running sum. The live update adds to the partial sums and writes the accumulator.

  logic                                   operand_valid;
  logic [1:0]                             operand_target;
  logic                                   operand_last;
  logic signed [RESIDUAL_BITS-1:0]        operand;
  logic [2:0][WEIGHT_BITS-1:0]            weights;

  always_comb begin
    operand_valid = 1'b0;
    operand_target = TARGET_LIVE;
    operand_last = 1'b0;
    operand = RESIDUAL_BITS'($signed(live_residual));
    if (live_stage) begin
      operand_valid = 1'b1;
    end else if (!second && stage[4]) begin
      operand_valid = 1'b1;
      operand_target = TARGET_SWEEP1;
      operand_last = stage_last[4];
      operand = unwrapped;
    end else if (second && stage[SWEEP_STAGES]) begin
      operand_valid = 1'b1;
      operand_target = TARGET_SWEEP2;
      operand_last = stage_last[SWEEP_STAGES];
      operand = RESIDUAL_BITS'($signed(second_residual));
    end
  end

  assign weights[0] = weight_word[20:0];
  assign weights[1] = weight_word[41:21];
  assign weights[2] = weight_word[62:42];

  logic                                   product_valid;
  logic [1:0]                             product_target;
  logic                                   product_last;
  logic [2:0][33:0]                       product_low;
  logic [2:0][32:0]                       product_high;
  logic [2:0][MAC_BITS-1:0]               accumulator;
  logic [2:0][MAC_BITS-1:0]               partial;
  logic [2:0][MAC_BITS-1:0]               sum;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_target <= '0;
      product_last <= 1'b0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_valid <= operand_valid;
      product_target <= operand_target;
      product_last <= operand_last;
      for (int n = 0; n < 3; n++) begin
        product_low[n] <= $signed(weights[n]) * $signed({1'b0, operand[11:0]});
        product_high[n] <= $signed(weights[n]) * $signed(operand[23:12]);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      sum[n] = ((product_target == TARGET_SWEEP1) ? accumulator[n] : partial[n])
             + MAC_BITS'($signed(product_low[n])) + MAC_BITS'($signed({product_high[n], 12'b0}));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      partial <= '0;
      live_ready <= 1'b0;
      sweep1_done <= 1'b0;
      sweep2_done <= 1'b0;
    end else begin
      live_ready <= product_valid & (product_target == TARGET_LIVE);
      sweep1_done <= product_valid & (product_target == TARGET_SWEEP1) & product_last;
      sweep2_done <= product_valid & (product_target == TARGET_SWEEP2) & product_last;
      if (sweep1_start) begin
        accumulator <= '0;
      end else if (product_valid && product_target != TARGET_SWEEP2) begin
        accumulator <= sum;
      end
      if (sweep2_start) begin
        partial <= '0;
      end else if (product_valid && product_target == TARGET_SWEEP2 && partial_on) begin
        partial <= sum;
      end
    end
  end

  // corrections reduced to 40 bits
  assign corr_phase = {accumulator[0][34:0], 5'b0};
  assign corr_freq = accumulator[1][46:7];
  assign corr_rate = accumulator[2][43:4];

  // checks
  always @(posedge gated_clk) begin
    if (rst_n) begin
      residual_not_lost: assert (!(residual_valid && held_valid && !held_write));
    end
  end

endmodule
