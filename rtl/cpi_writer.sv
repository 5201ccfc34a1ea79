// Distribution register: every symbol of an open block goes to its lane, live and into its half of a bank word
module cpi_writer
  import cpi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // registered symbol
  input  logic                        sym_valid,
  input  logic                        sym_commit,
  input  logic [LANE_BITS-1:0]        sym_lane,
  input  logic [GROUP_BITS-1:0]       sym_group,
  input  logic [9:0]                  sym_i,
  input  logic [9:0]                  sym_q,

  // symbol bus to the lanes
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0]            lane_first,
  output logic [9:0]                  bus_i,
  output logic [9:0]                  bus_q,
  output logic [BANK_ADDR_BITS-1:0]   bus_addr,
  output logic                        bus_half
);

  localparam int SPB = LANE_SYMBOLS_PER_BLOCK;

  // first lane-symbol of the slot being written
  logic [LANE_SYMBOL_BITS-1:0] slot_base;
  logic [LANE_SYMBOL_BITS-1:0] lane_symbol;
  logic [LANE_SYMBOL_BITS-1:0] next_base;

  assign lane_symbol = slot_base + LANE_SYMBOL_BITS'(sym_group);
  assign next_base = slot_base + LANE_SYMBOL_BITS'(SPB);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_base <= '0;
    end else if (sym_commit) begin
      slot_base <= (next_base == LANE_SYMBOL_BITS'(LANE_HISTORY)) ? '0 : next_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_first <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] <= sym_valid & (sym_lane == LANE_BITS'(l));
        lane_first[l] <= sym_valid & (sym_lane == LANE_BITS'(l)) & (sym_group == '0);
      end
    end
  end

  // shared bus, loaded only with symbols of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_i <= '0;
      bus_q <= '0;
      bus_addr <= '0;
      bus_half <= 1'b0;
    end else if (sym_valid) begin
      bus_i <= sym_i;
      bus_q <= sym_q;
      bus_addr <= lane_symbol[LANE_SYMBOL_BITS-1:1];
      bus_half <= lane_symbol[0];
    end
  end

endmodule
