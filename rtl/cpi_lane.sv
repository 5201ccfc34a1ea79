// Dechirp lane with its own bank of the pilot store.
// Live symbols, and in the pass the two halves of each stored word, are rotated by the lane's phase and added
// into the coherent accumulator. A live first symbol always passes through the three-entry queue and leaves it
// once its block's model is loaded, restarting the phase recursion and the accumulator. Bank writes go
// straight to the wrapper.
module cpi_lane
  import cpi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        pass_mode,

  input  logic        load,
  input  logic [39:0] load_phase,
  input  logic [39:0] load_freq,
  input  logic [39:0] load_rate,

  input  logic        live_valid,
  input  logic        live_first,
  input  logic [9:0]  live_i,
  input  logic [9:0]  live_q,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic        wr_half,
  input  logic [9:0]  wr_i,
  input  logic [9:0]  wr_q,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic [1:0]  rd_first,

  output logic        done,
  output logic [24:0] sum_i,
  output logic [24:0] sum_q,
  output logic        parity_error
);

  localparam int SYMBOLS = LANE_SYMBOLS_PER_BLOCK;
  localparam int COUNT_BITS = $clog2(SYMBOLS + 1);
  localparam logic [47:0] HALF0_MASK = 48'h0000_001F_FFFF;
  localparam logic [47:0] HALF1_MASK = 48'h03FF_FFE0_0000;

  logic                  lane_clk;
  logic                  lane_busy;

  logic [20:0]           write_half;
  logic [47:0]           bank_rdata;
  logic [1:0]            read_wait;
  logic [1:0][1:0]       read_wait_first;
  logic [47:0]           read_word;
  logic                  word_ready;
  logic [1:0]            word_first;
  logic                  second_ready;
  logic                  second_first;
  logic                  stored_valid;

  logic [20:0]           live_entry;
  logic [1:0]            queue_count;
  logic [2:0][20:0]      queue_entry;
  logic [20:0]           queue_head;
  logic [1:0]            queue_count_next;
  logic [2:0][20:0]      queue_entry_next;
  logic [20:0]           queue_head_next;
  logic                  queued;
  logic                  queue_push;
  logic                  queue_pop;

  logic                  waiting_valid;
  logic [20:0]           waiting_entry;
  logic [20:0]           stored_half;
  logic                  source_valid;
  logic                  source_first;
  logic [19:0]           source_symbol;
  logic                  model_loading;
  logic                  model_pending;
  logic                  take;
  logic [COUNT_BITS-1:0] symbol_count;
  logic                  last;

  logic [9:0]            phase;
  logic [9:0]            cosine_magnitude;
  logic [9:0]            sine_magnitude;
  logic                  cosine_negative;
  logic                  sine_negative;

  logic signed [10:0]    cosine;
  logic signed [10:0]    sine;

  logic                  symbol_valid;
  logic                  symbol_first;
  logic                  symbol_last;

  logic                  product_valid;
  logic                  product_first;
  logic                  product_last;

  logic                  rotated_valid;
  logic                  rotated_first;
  logic                  rotated_last;
  logic signed [20:0]    rotated_i;
  logic signed [20:0]    rotated_q;
  logic                  sum_clk;

  // lane clock, running while the sequencer asks for it or the lane has work
  assign lane_busy = load | model_loading | live_valid | rd_en | queued | (|read_wait) | word_ready
                   | second_ready | symbol_valid | product_valid | rotated_valid | done | parity_error;

  cpi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable | lane_busy),
    .scan_mode(scan_mode),
    .gated_clk(lane_clk)
  );

  // bank
  assign write_half = {^{wr_q, wr_i}, wr_q, wr_i};

  cpi_sram_256x48 u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .req(wr_en | rd_en),
    .write(wr_en),
    .addr(wr_en ? wr_addr : rd_addr),
    .wdata({6'b0, write_half, write_half}),
    .wmask(wr_half ? HALF1_MASK : HALF0_MASK),
    .rdata(bank_rdata)
  );

  // Read timing, with rd_en high in the cycle before edge R: the wrapper registers the access at R, the macro
  // samples it at R+1, read_word takes the word at R+2, and its halves enter the symbol stage (E2) at R+3
  // (half 0) and R+4 (half 1). read_word loads at every edge because the macro holds its output between
  // reads, and reads come every second cycle, so half 1 still finds its word there.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
      read_wait_first <= '0;
      word_ready <= 1'b0;
      word_first <= '0;
      second_ready <= 1'b0;
      second_first <= 1'b0;
      read_word <= '0;
    end else begin
      read_wait <= {read_wait[0], rd_en};
      read_wait_first <= {read_wait_first[0], rd_first};
      word_ready <= read_wait[1];
      word_first <= read_wait_first[1];
      second_ready <= word_ready;
      second_first <= word_first[1];
      read_word <= bank_rdata;
    end
  end

  // a stored half in the next cycle
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= read_wait[1] | word_ready;
    end
  end

  // Input queue. A live first symbol is queued even when its model is ready, so the choice between the next
  // model and the running phase comes from a register and not from the distribution wires. It costs one
  // cycle on the lane's first symbol only, never on the last symbol of a block. Three entries, because a
  // start symbol that drops a block of 5 or 6 symbols reaches lane 0 while that block's first symbol and
  // symbol 4 still wait for their model.
  assign live_entry = {live_first, live_q, live_i};
  assign queued = queue_count != 2'd0;
  assign queue_pop = ~stored_valid & queued & take;
  assign queue_push = live_valid & (queued | live_first);
  assign queue_head = queue_entry[0];
  assign queue_head_next = queue_entry_next[0];

  always_comb begin
    queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);
    queue_entry_next = queue_entry;
    if (queue_pop) begin
      queue_entry_next[0] = queue_entry[1];
      queue_entry_next[1] = queue_entry[2];
    end
    if (queue_push) begin
      case (queue_count - 2'(queue_pop))
        2'd0: queue_entry_next[0] = live_entry;
        2'd1: queue_entry_next[1] = live_entry;
        default: queue_entry_next[2] = live_entry;
      endcase
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_entry <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_entry <= queue_entry_next;
    end
  end

  // oldest live symbol, and the stored half of this cycle
  assign waiting_valid = queued | (live_valid & ~live_first);
  assign waiting_entry = queued ? queue_head : live_entry;
  assign stored_half = second_ready ? read_word[41:21] : read_word[20:0];

  // Stored halves come only in the pass and live symbols only outside it, so the source is chosen by the
  // local read pipeline and pass_mode is left to the checks.
  assign source_valid = stored_valid | waiting_valid;
  assign source_symbol = stored_valid ? stored_half[19:0] : waiting_entry[19:0];

  // Whether this cycle's symbol starts a block, from the next state of the read pipeline and the queue. It
  // selects the next model in front of the phase adders, so it must come straight from a flop. A live
  // symbol that bypasses the queue is never a first one.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_first <= 1'b0;
    end else if (read_wait[1] || word_ready) begin
      source_first <= word_ready ? word_first[1] : read_wait_first[1][0];
    end else begin
      source_first <= (queue_count_next != 2'd0) & queue_head_next[20];
    end
  end

  // A first symbol goes only once a model is pending. A stored half never waits, because the next half
  // follows in the next cycle. Note that a model left pending by a block dropped before it reached this
  // lane is taken by the next block's first symbol unless that block's load comes first.
  assign take = source_valid & (stored_valid | ~source_first | model_pending);

  // symbol count within the block
  assign last = ~source_first & (symbol_count == COUNT_BITS'(SYMBOLS - 1));

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (take) begin
      symbol_count <= source_first ? COUNT_BITS'(1) : symbol_count + 1'b1;
    end
  end

  // phase and its cosine and sine
  cpi_phase_acc #(
    .LANE(LANE)
  ) u_phase_acc (
    .clk(lane_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .load(load),
    .load_phase(load_phase),
    .load_freq(load_freq),
    .load_rate(load_rate),
    .first(source_first),
    .step(take),
    .loading(model_loading),
    .pending(model_pending),
    .phase(phase)
  );

  cpi_sincos u_sincos (
    .phase(phase),
    .cosine_magnitude(cosine_magnitude),
    .sine_magnitude(sine_magnitude),
    .cosine_negative(cosine_negative),
    .sine_negative(sine_negative)
  );

  assign cosine = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
  assign sine = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};

  // symbol stage (E2), with the symbol and its cosine and sine registered in the rotation
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
      symbol_last <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      symbol_valid <= take;
      symbol_first <= source_first;
      symbol_last <= last;
      parity_error <= stored_valid & (^stored_half);
    end
  end

  // rotation: symbol (E2), products (E3) and sums (E4)
  cpi_cmul u_cmul (
    .clk(lane_clk),
    .rst_n(rst_n),
    .symbol_i(source_symbol[9:0]),
    .symbol_q(source_symbol[19:10]),
    .cosine(cosine),
    .sine(sine),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      rotated_valid <= 1'b0;
      rotated_first <= 1'b0;
      rotated_last <= 1'b0;
    end else begin
      product_valid <= symbol_valid;
      product_first <= symbol_first;
      product_last <= symbol_last;
      rotated_valid <= product_valid;
      rotated_first <= product_first;
      rotated_last <= product_last;
    end
  end

  // Coherent accumulator (E5). The sum is valid while done is high and until the lane's next symbol is
  // added, which in the pass is the next cycle, so the tree captures it on done.
  cpi_clock_gate u_sum_gate (
    .clk(lane_clk),
    .enable(rotated_valid),
    .scan_mode(scan_mode),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= (rotated_first ? 25'd0 : sum_i) + 25'(rotated_i);
      sum_q <= (rotated_first ? 25'd0 : sum_q) + 25'(rotated_q);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= rotated_valid & rotated_last;
    end
  end

  // checks
  first_registered: assert property (@(posedge lane_clk) disable iff (!rst_n)
    source_first == (stored_valid ? (second_ready ? second_first : word_first[0]) : (queued & queue_head[20])));
  stored_registered: assert property (@(posedge lane_clk) disable iff (!rst_n)
    stored_valid == (word_ready | second_ready));
  queue_overflow: assert property (@(posedge lane_clk) disable iff (!rst_n)
    !(queue_push && !queue_pop && queue_count == 2'd3));
  pass_first_without_model: assert property (@(posedge lane_clk) disable iff (!rst_n)
    !(pass_mode && stored_valid && source_first && !model_pending));
  pass_model_overwritten: assert property (@(posedge lane_clk) disable iff (!rst_n)
    !(pass_mode && model_loading && model_pending && !(take && source_first)));
  live_symbol_in_pass: assert property (@(posedge lane_clk) disable iff (!rst_n)
    !(pass_mode && live_valid));
  reads_back_to_back: assert property (@(posedge lane_clk) disable iff (!rst_n)
    !(rd_en && read_wait[0]));
  read_during_write: assert property (@(posedge lane_clk) disable iff (!rst_n)
    !(rd_en && wr_en));

endmodule
