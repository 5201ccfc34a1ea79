// Core side of the APB handshake and the register file.
// The core copies the bridge's address, data and direction when its synchronized request rises, serves the
// access, and raises the acknowledge, which falls again once the request is seen low. Register accesses are
// served at once; an access to an SRAM window waits while a block sequence runs and is dropped if the request
// falls first. After a core reset the reset status stays set, and requests are ignored, until the request has
// been seen low on two successive edges.
module cpi_regs
  import cpi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // handshake with the bridge
  input  logic                  request,
  input  logic [9:0]            request_addr,
  input  logic [31:0]           request_wdata,
  input  logic                  request_write,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  read_error,
  output logic                  core_reset_status,

  // control
  output logic                  ctrl_enable,
  output logic [1:0]            ctrl_window,
  output logic [15:0]           period,
  output logic [31:0]           init_phase,
  output logic [31:0]           init_freq,
  output logic [31:0]           init_rate,
  output logic                  load_model,
  output logic                  clear_short,
  output logic                  clear_orphan,
  output logic                  clear_restart,

  // status
  input  logic                  busy,
  input  logic                  commit_now,
  input  logic                  acquired,
  input  logic [5:0]            history,
  input  logic [7:0]            newest_block,
  input  logic [31:0]           blocks,
  input  logic [MODEL_BITS-1:0] model_phase,
  input  logic [MODEL_BITS-1:0] model_freq,
  input  logic [MODEL_BITS-1:0] model_rate,
  input  logic [15:0]           pass_cycles,
  input  logic [15:0]           err_short,
  input  logic [15:0]           err_orphan,
  input  logic [15:0]           err_restart,
  input  logic [LANES-1:0]      parity_error,
  input  logic                  parity_valid,

  // SRAM windows, through the estimator
  output logic                  ram_active,
  output logic                  ram_req,
  output logic                  ram_phase,
  output logic                  ram_write,
  output logic [7:0]            ram_addr,
  output logic                  ram_half,
  output logic [31:0]           ram_wdata,
  input  logic [63:0]           phase_word,
  input  logic [63:0]           weight_word
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT,
    ACCESS,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic [1:0]  refill;
  logic        low_seen;
  logic        start;
  logic [1:0]  access_count;

  logic [9:0]  addr_copy;
  logic [31:0] wdata_copy;
  logic        write_copy;

  logic        in_registers;
  logic        in_phases;
  logic        in_weights;
  logic [7:0]  index;
  logic [31:0] register_value;
  logic        register_known;

  logic [15:0]          err_parity;
  logic [LANES-1:0]     parity_q;
  logic [3:0]           parity_count;
  logic [16:0]          parity_sum;

  // request synchronizer and the core-reset status
  cpi_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      refill <= '0;
      low_seen <= 1'b0;
      core_reset_status <= 1'b1;
    end else begin
      request_seen <= request_sync;
      refill <= {refill[0], 1'b1};
      low_seen <= refill[1] & ~request_sync;
      if (refill[1] && !request_sync && low_seen) begin
        core_reset_status <= 1'b0;
      end
    end
  end

  assign start = (state == IDLE) & request_sync & ~request_seen & ~core_reset_status;

  // copy of the bridge's access registers
  always_ff @(posedge clk) begin
    if (start) begin
      addr_copy <= request_addr;
      wdata_copy <= request_wdata;
      write_copy <= request_write;
    end
  end

  // decode: registers 0x000-0x3FF, phases 0x400-0x5FF, weights 0x800-0xFFF
  assign in_registers = addr_copy[9:8] == 2'b00;
  assign in_phases = addr_copy[9:7] == 3'b010;
  assign in_weights = addr_copy[9];
  assign index = addr_copy[7:0];

  always_comb begin
    register_known = 1'b1;
    case (index)
      8'd0: register_value = ID_VALUE;
      8'd1: register_value = {29'b0, ctrl_window, ctrl_enable};
      8'd2: register_value = {16'b0, period};
      8'd3: register_value = init_phase;
      8'd4: register_value = init_freq;
      8'd5: register_value = init_rate;
      8'd6: register_value = '0;
      8'd7: register_value = {8'b0, newest_block, 2'b0, history, 6'b0, acquired, busy};
      8'd8: register_value = model_phase[MODEL_BITS-1:8];
      8'd9: register_value = model_freq[MODEL_BITS-1:8];
      8'd10: register_value = model_rate[MODEL_BITS-1:8];
      8'd11: register_value = {16'b0, pass_cycles};
      8'd12: register_value = {16'b0, err_short};
      8'd13: register_value = {16'b0, err_orphan};
      8'd14: register_value = {16'b0, err_parity};
      8'd15: register_value = {16'b0, err_restart};
      8'd16: register_value = blocks;
      default: begin
        register_value = '0;
        register_known = 1'b0;
      end
    endcase
  end

  // access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      ram_req <= 1'b0;
      access_count <= '0;
    end else begin
      ram_req <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (in_phases || in_weights) begin
            state <= WAIT;
          end else begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        WAIT: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (!busy && !commit_now) begin
            ram_req <= 1'b1;
            access_count <= '0;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          access_count <= access_count + 1'b1;
          if (write_copy ? access_count == 2'd1 : access_count == 2'd3) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ram_active = state == ACCESS;
  assign ram_phase = in_phases;
  assign ram_write = write_copy;
  assign ram_addr = in_phases ? {2'b0, addr_copy[6:1]} : addr_copy[8:1];
  assign ram_half = addr_copy[0];
  assign ram_wdata = wdata_copy;

  // Read data, held while the acknowledge is high. A register read is taken at the decode, an SRAM read
  // from the estimator's read register four cycles after the request. An SRAM write is acknowledged only
  // after the macro has sampled it, so a core reset after the acknowledge cannot lose it.
  always_ff @(posedge clk) begin
    if (state == DECODE && !(in_phases || in_weights)) begin
      read_data <= (write_copy || !in_registers) ? '0 : register_value;
      read_error <= !in_registers || !register_known;
    end else if (state == ACCESS && !write_copy && access_count == 2'd3) begin
      read_data <= in_phases ? (ram_half ? phase_word[63:32] : phase_word[31:0])
                             : (ram_half ? weight_word[63:32] : weight_word[31:0]);
      read_error <= 1'b0;
    end else if (state == ACCESS && write_copy && access_count == 2'd1) begin
      read_data <= '0;
      read_error <= 1'b0;
    end
  end

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_window <= 2'd3;
      period <= 16'h05C4;
      init_phase <= '0;
      init_freq <= '0;
      init_rate <= '0;
      load_model <= 1'b0;
      clear_short <= 1'b0;
      clear_orphan <= 1'b0;
      clear_restart <= 1'b0;
    end else begin
      load_model <= 1'b0;
      clear_short <= 1'b0;
      clear_orphan <= 1'b0;
      clear_restart <= 1'b0;
      if (state == DECODE && write_copy && in_registers) begin
        case (index)
          8'd1: begin
            ctrl_enable <= wdata_copy[0];
            ctrl_window <= wdata_copy[2:1];
          end
          8'd2: period <= wdata_copy[15:0];
          8'd3: init_phase <= wdata_copy;
          8'd4: init_freq <= wdata_copy;
          8'd5: init_rate <= wdata_copy;
          8'd6: load_model <= wdata_copy[0];
          8'd12: clear_short <= 1'b1;
          8'd13: clear_orphan <= 1'b1;
          8'd15: clear_restart <= 1'b1;
          default: begin
          end
        endcase
      end
    end
  end

  // parity errors of valid slots, up to one per lane and cycle
  always_comb begin
    parity_count = '0;
    for (int l = 0; l < LANES; l++) begin
      parity_count = parity_count + 4'(parity_q[l]);
    end
  end

  assign parity_sum = {1'b0, err_parity} + 17'(parity_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q <= '0;
      err_parity <= '0;
    end else begin
      parity_q <= parity_error & {LANES{parity_valid}};
      if (state == DECODE && write_copy && in_registers && index == 8'd14) begin
        err_parity <= 16'(parity_count);
      end else if (parity_sum[16]) begin
        err_parity <= 16'hFFFF;
      end else begin
        err_parity <= parity_sum[15:0];
      end
    end
  end

endmodule
