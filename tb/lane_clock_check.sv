// Lane clock gating against the specification, bound into marfik_cpi for RTL runs of the testbench
module lane_clock_check
  import cpi_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_mode,
  input logic pilot_valid,
  input logic pilot_ready,
  input logic pilot_start
);

  // the drain ends at this edge after the one that accepts a block's 36th symbol
  localparam int DRAIN_END = 553;

  logic [LANES-1:0] lane_clock;
  logic [LANES-1:0] lane_symbol;
  logic [LANES-1:0] lane_enable;

  // The lanes' gated clocks are read by name, which the sign-off's testbench may not do and a netlist does
  // not keep, so scripts/lane_clock.py runs this checker beside the testbench on the RTL only.
  for (genvar l = 0; l < LANES; l++) begin : g_tap
    assign lane_clock[l] = g_lane[l].u_lane.lane_clk;
    assign lane_symbol[l] = g_lane[l].u_lane.symbol_valid;
    assign lane_enable[l] = g_lane[l].u_lane.enable;
  end

  // framing at the port, as the interface specification gives it
  bit block_open = 1'b0;
  int block_fill = 0;
  int since_commit = DRAIN_END;
  bit committed = 1'b0;
  bit running = 1'b0;
  longint edge_count = 0;

  task automatic clear_framing();
    block_open = 1'b0;
    block_fill = 0;
    since_commit = DRAIN_END;
    committed = 1'b0;
  endtask

  // a reset between two edges clears the framing too
  always @(negedge core_rst_n) clear_framing();

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      clear_framing();
      running = scan_mode;
    end else begin
      running = scan_mode || block_open || since_commit < DRAIN_END;
      if (since_commit < DRAIN_END) since_commit++;
      if (pilot_valid && pilot_ready) begin
        if (pilot_start) begin
          block_open = 1'b1;
          block_fill = 1;
        end else if (block_open) begin
          block_fill++;
        end
        if (block_open && block_fill == 36) begin
          block_open = 1'b0;
          since_commit = 0;
          committed = 1'b1;
        end
      end
    end
  end

  // edges of each lane's clock, compared half a cycle after each core_clk edge
  longint lane_edges [LANES];
  longint checked_edges [LANES];
  longint running_edges [LANES];
  longint stopped_edges [LANES];
  longint idle_edges [LANES];
  longint failures = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_count
    always @(posedge lane_clock[l]) lane_edges[l]++;
  end

  always @(negedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (running && lane_edges[l] != checked_edges[l] + 1) begin
        failures++;
        $display("[%0.3f ns] lane clock: lane %0d has %0d edges at core_clk edge %0d, where it must run",
                 $realtime, l, lane_edges[l] - checked_edges[l], edge_count);
        $error("lane clock stopped where it must run");
      end
      if (!running && lane_edges[l] != checked_edges[l]) begin
        failures++;
        $display("[%0.3f ns] lane clock: lane %0d has %0d edges at core_clk edge %0d, where it must be stopped",
                 $realtime, l, lane_edges[l] - checked_edges[l], edge_count);
        $error("lane clock runs where it must be stopped");
      end
      if (running) running_edges[l]++;
      else stopped_edges[l]++;
      if (!running && committed) idle_edges[l]++;
      checked_edges[l] = lane_edges[l];
    end
  end

  // The arguments for two mutants that no port can show rest on these two facts, so every run checks them:
  // no lane holds a symbol while the sequencer's enable is low, and the estimator never has a residual
  // waiting, or the sequencer in the pass or drain, while a sweep reads the phase SRAM.
  longint symbol_outside = 0;
  longint sweep_collisions = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_symbol[l] && !lane_enable[l]) begin
          symbol_outside++;
          $error("lane %0d holds a symbol while the sequencer's lane enable is low", l);
        end
      end
      if (u_ls.sweep_read && (u_ls.held_valid || u_sequencer.pass_mode)) begin
        sweep_collisions++;
        $error("a sweep read meets a held residual or the pass");
      end
    end
  end

  final begin
    for (int l = 0; l < LANES; l++) begin
      $display("LANE_CLOCK lane %0d: %0d edges where it runs, %0d stopped cycles (%0d after a sequence), %0d failures",
               l, running_edges[l], stopped_edges[l], idle_edges[l], failures);
    end
    $display("LANE_CLOCK symbols outside the lane enable %0d, sweep reads meeting a residual or the pass %0d",
             symbol_outside, sweep_collisions);
  end

endmodule

bind marfik_cpi lane_clock_check u_lane_clock_check (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .scan_mode(scan_mode),
  .pilot_valid(pilot_valid),
  .pilot_ready(pilot_ready),
  .pilot_start(pilot_start)
);
