package cpi_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int BLOCK_SYMBOLS = 36;
  localparam int HISTORY_BLOCKS = 56;
  localparam int LANE_SYMBOLS_PER_BLOCK = BLOCK_SYMBOLS / LANES;
  localparam int LANE_HISTORY = HISTORY_BLOCKS * LANE_SYMBOLS_PER_BLOCK;
  localparam int BANK_WORDS = LANE_HISTORY / 2;
  localparam int PASS_CYCLES = LANE_HISTORY;

  // number formats
  localparam int SAMPLE_BITS = 10;
  localparam int MODEL_BITS = 40;
  localparam int TIME_BITS = 32;
  localparam int TAU_BITS = 27;
  localparam int GAP_BITS = 20;
  localparam int TRIG_BITS = 11;
  localparam int LANE_SUM_BITS = 25;
  localparam int BLOCK_SUM_BITS = 28;
  localparam int CORDIC_IN_BITS = 17;
  localparam int ANGLE_BITS = 16;
  localparam int RESIDUAL_BITS = 24;
  localparam int WEIGHT_BITS = 21;
  localparam int MAC_BITS = 51;

  // result record kinds
  localparam logic [1:0] KIND_LIVE_MODEL = 2'd0;
  localparam logic [1:0] KIND_BLOCK_SUM = 2'd1;
  localparam logic [1:0] KIND_REFINED_MODEL = 2'd2;

  // control
  localparam int LANE_BITS = $clog2(LANES);
  localparam int GROUP_BITS = $clog2(LANE_SYMBOLS_PER_BLOCK);
  localparam int SLOT_BITS = 6;
  localparam int LANE_SYMBOL_BITS = 9;
  localparam int BANK_ADDR_BITS = 8;
  localparam int EVAL_STAGES = 5;
  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};

endpackage
