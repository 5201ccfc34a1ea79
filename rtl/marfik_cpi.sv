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

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
