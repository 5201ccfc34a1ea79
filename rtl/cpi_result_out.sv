// Four-record result queue; entry 0 is the output register of the east port
module cpi_result_out
  import cpi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // from the sequencer
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [1:0]  push_kind,
  input  logic [7:0]  push_block,
  input  logic [95:0] push_data,

  // result port
  output logic        result_valid,
  input  logic        result_ready,
  output logic [1:0]  result_kind,
  output logic [7:0]  result_block,
  output logic [95:0] result_data
);

  localparam int DEPTH = 4;
  localparam int RECORD_BITS = 106;

  logic [DEPTH-1:0]                  filled;
  logic [DEPTH-1:0][RECORD_BITS-1:0] entry;
  logic [RECORD_BITS-1:0]            record;
  logic                              push;
  logic                              pop;

  assign record = {push_kind, push_block, push_data};
  assign push_ready = ~filled[DEPTH-1];
  assign push = push_valid & push_ready;
  assign pop = filled[0] & result_ready;

  // Entries move down on a pop, and a push lands in the first free entry after the move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      entry <= '0;
    end else begin
      for (int n = 0; n < DEPTH; n++) begin
        if (pop && n < DEPTH - 1 && filled[(n + 1) % DEPTH]) begin
          entry[n] <= entry[(n + 1) % DEPTH];
        end else if (push && (pop ? filled[n] : (!filled[n] && (n == 0 || filled[(n + DEPTH - 1) % DEPTH])))) begin
          entry[n] <= record;
        end
      end
      if (push && !pop) begin
        filled <= {filled[DEPTH-2:0], 1'b1};
      end else if (pop && !push) begin
        filled <= {1'b0, filled[DEPTH-1:1]};
      end
    end
  end

  assign result_valid = filled[0];
  assign result_kind = entry[0][RECORD_BITS-1:RECORD_BITS-2];
  assign result_block = entry[0][RECORD_BITS-3:96];
  assign result_data = entry[0][95:0];

endmodule
