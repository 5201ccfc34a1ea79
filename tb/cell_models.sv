// Functions of the kit cells that the RTL instantiates. Verilator cannot run the kit's models, which are
// built on user primitives, so the lane clock check uses these.
module sg13g2_dfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule
