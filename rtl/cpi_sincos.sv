// Cosine and sine of a lane phase from the quarter-wave table, as magnitudes and signs
module cpi_sincos (
  input  logic [9:0] phase,
  output logic [9:0] cosine_magnitude,
  output logic [9:0] sine_magnitude,
  output logic       cosine_negative,
  output logic       sine_negative
);

  `include "cpi_sincos_table.svh"

  logic [1:0] quadrant;
  logic [7:0] index;
  logic [9:0] rising;
  logic [9:0] falling;

  assign quadrant = phase[9:8];
  assign index = phase[7:0];

  // TAB[a] and TAB[255 - a]
  assign rising = QUARTER_SINE[index];
  assign falling = QUARTER_SINE[~index];

  // quadrant folding
  assign cosine_magnitude = quadrant[0] ? rising : falling;
  assign sine_magnitude = quadrant[0] ? falling : rising;
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sine_negative = quadrant[1];

endmodule
