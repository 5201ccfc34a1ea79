// Four-record result queue: the output register of the east port and a three-entry ring behind it.
// A push goes into the output register when it is empty and into the ring otherwise, so only the output
// register and the ring's counters depend on result_ready, which arrives late from the east side. A push into
// an empty ring while the output record is taken is written into the ring and passed on at once.
module cpi_result_out
  import cpi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        edge_rst_n,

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

  localparam int RING = 3;
  localparam int RECORD_BITS = 106;

  logic                              output_full;
  logic [RECORD_BITS-1:0]            output_record;
  logic [RING-1:0][RECORD_BITS-1:0]  ring;
  logic [1:0]                        ring_count;
  logic [1:0]                        ring_read;
  logic [1:0]                        ring_write;
  logic [RECORD_BITS-1:0]            record;
  logic                              push;
  logic                              pop;
  logic                              to_ring;
  logic                              from_ring;
  logic                              ring_empty;

  assign record = {push_kind, push_block, push_data};
  assign push_ready = ~(output_full & (ring_count == 2'(RING)));
  assign push = push_valid & push_ready;
  assign pop = output_full & result_ready;
  assign ring_empty = ring_count == 2'd0;
  assign to_ring = push & output_full;
  assign from_ring = pop & (~ring_empty | to_ring);

  // ring, written without regard to result_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
      ring_count <= '0;
      ring_read <= '0;
      ring_write <= '0;
    end else begin
      ring_count <= ring_count + 2'(to_ring) - 2'(from_ring);
      if (to_ring) begin
        ring[ring_write] <= record;
        ring_write <= (ring_write == 2'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
      if (from_ring) begin
        ring_read <= (ring_read == 2'(RING - 1)) ? '0 : ring_read + 1'b1;
      end
    end
  end

  // The output register takes a core reset at the next edge, so a record on offer stays whole up to that edge.
  // The record is cleared one edge later, once result_valid is low.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      output_full <= 1'b0;
      output_record <= '0;
    end else if (!edge_rst_n) begin
      output_full <= 1'b0;
      if (!output_full) begin
        output_record <= '0;
      end
    end else begin
      if (pop) begin
        output_full <= ~ring_empty | to_ring;
        if (!ring_empty || to_ring) begin
          output_record <= ring_empty ? record : ring[ring_read];
        end
      end else if (!output_full && push) begin
        output_full <= 1'b1;
        output_record <= record;
      end
    end
  end

  assign result_valid = output_full;
  assign result_kind = output_record[RECORD_BITS-1:RECORD_BITS-2];
  assign result_block = output_record[RECORD_BITS-3:96];
  assign result_data = output_record[95:0];

endmodule
