// Pilot port register, block framing and the framing error counts.
// Each accepted symbol is registered with its place in the block (lane and lane-symbol group), so the writer
// and the sequencer work from flops. The commit of a block, its 36th symbol, is also given before the
// accepting edge, because pilot_ready must fall in the very next cycle and a waiting APB SRAM access must not
// start in the commit cycle. A start symbol's gap is registered here, at the port, and the sequencer forms
// the block's effective gap from it.
module cpi_pilot_in
  import cpi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  edge_rst_n,

  // pilot port
  input  logic                  pilot_valid,
  output logic                  pilot_ready,
  input  logic                  pilot_start,
  input  logic [15:0]           pilot_gap,
  input  logic [9:0]            pilot_i,
  input  logic [9:0]            pilot_q,

  // control
  input  logic                  enable,
  input  logic                  seq_busy,
  input  logic                  seq_end,
  output logic                  commit_now,

  // registered symbol
  output logic                  sym_valid,
  output logic                  sym_start,
  output logic                  sym_commit,
  output logic [LANE_BITS-1:0]  sym_lane,
  output logic [GROUP_BITS-1:0] sym_group,
  output logic [9:0]            sym_i,
  output logic [9:0]            sym_q,
  output logic [15:0]           start_gap,
  output logic                  start_drop,
  output logic                  block_open,

  // error counts
  input  logic                  clear_short,
  input  logic                  clear_orphan,
  output logic [15:0]           err_short,
  output logic [15:0]           err_orphan
);

  localparam int SPB = LANE_SYMBOLS_PER_BLOCK;

  // After a start symbol that drops an open block, the lanes that never saw a first symbol of the dropped
  // block still hold its model as pending. We hold pilot_ready low for 5 cycles, so none of them takes the
  // stale one. The new block's load comes EVAL_STAGES + 1 cycles after the accepting edge, which is exactly in
  // time for a symbol accepted after the hold. A longer evaluation needs a longer hold, and the interface
  // specification fixes it at 5 cycles.
  localparam int DROP_HOLD = 5;

  logic                  accept;
  logic                  drop_now;
  logic                  orphan_now;
  logic                  last_place;
  logic [LANE_BITS-1:0]  lane_count;
  logic [GROUP_BITS-1:0] group_count;
  logic [2:0]            hold_count;
  logic [2:0]            hold_next;
  logic                  busy_next;

  assign accept = pilot_valid & pilot_ready;
  assign last_place = (lane_count == LANE_BITS'(LANES - 1)) & (group_count == GROUP_BITS'(SPB - 1));
  assign commit_now = accept & ~pilot_start & block_open & last_place;
  assign drop_now = accept & pilot_start & block_open;
  assign orphan_now = accept & ~pilot_start & ~block_open;

  // ready
  assign busy_next = commit_now | (seq_busy & ~seq_end);

  always_comb begin
    hold_next = hold_count;
    if (drop_now) begin
      hold_next = 3'(DROP_HOLD);
    end else if (hold_count != 3'd0) begin
      hold_next = hold_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_next;
    end
  end

  // A core reset clears pilot_ready at the next edge and never between edges, where the matched filter could
  // catch it changing
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      pilot_ready <= 1'b0;
    end else begin
      pilot_ready <= edge_rst_n & enable & ~busy_next & (hold_next == 3'd0);
    end
  end

  // start symbol's gap, and whether it drops an open block, valid with sym_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_gap <= '0;
      start_drop <= 1'b0;
    end else if (accept && pilot_start) begin
      start_gap <= pilot_gap;
      start_drop <= block_open;
    end
  end

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      lane_count <= '0;
      group_count <= '0;
    end else if (accept) begin
      if (pilot_start) begin
        block_open <= 1'b1;
        lane_count <= LANE_BITS'(1);
        group_count <= '0;
      end else if (block_open) begin
        if (last_place) begin
          block_open <= 1'b0;
        end
        if (lane_count == LANE_BITS'(LANES - 1)) begin
          lane_count <= '0;
          group_count <= group_count + 1'b1;
        end else begin
          lane_count <= lane_count + 1'b1;
        end
      end
    end
  end

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_start <= 1'b0;
      sym_commit <= 1'b0;
      sym_lane <= '0;
      sym_group <= '0;
      sym_i <= '0;
      sym_q <= '0;
    end else begin
      sym_valid <= accept & (pilot_start | block_open);
      sym_start <= accept & pilot_start;
      sym_commit <= commit_now;
      sym_lane <= pilot_start ? '0 : lane_count;
      sym_group <= pilot_start ? '0 : group_count;
      sym_i <= pilot_i;
      sym_q <= pilot_q;
    end
  end

  // error counts, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_short <= '0;
      err_orphan <= '0;
    end else begin
      if (clear_short) begin
        err_short <= 16'(drop_now);
      end else if (drop_now && err_short != 16'hFFFF) begin
        err_short <= err_short + 1'b1;
      end
      if (clear_orphan) begin
        err_orphan <= 16'(orphan_now);
      end else if (orphan_now && err_orphan != 16'hFFFF) begin
        err_orphan <= err_orphan + 1'b1;
      end
    end
  end

endmodule
