// APB3 slave in the apb_pclk domain, passing each access to the core through a four-phase handshake.
// An access starts on any cycle with apb_psel high and none in flight: address, data and direction are
// captured and the request is raised. apb_pready follows the synchronized acknowledge, or the synchronized
// core-reset status, which ends the access with apb_pslverr and no effect, and stays high until the access
// phase has taken it. The core never serves a request that rose while its reset status was set, so the
// request may be raised whatever the status shows.
module cpi_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the core
  output logic        request,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_reset_status
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic       status_sync;
  logic [1:0] quiet;
  logic [1:0] waited;
  logic       start;

  cpi_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  cpi_sync u_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_reset_status),
    .q(status_sync)
  );

  // A new request waits until the request has been low for three edges. By then the core has answered the
  // low request (dropped its acknowledge, cleared its reset status) and both synchronizers show it, also
  // after our own reset, when they read 0 for two edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (request) begin
      quiet <= '0;
    end else if (quiet != 2'd3) begin
      quiet <= quiet + 1'b1;
    end
  end

  assign start = (state == IDLE) & apb_psel & (quiet == 2'd3) & ~acknowledge_sync;

  // A core that left reset just before seeing our request rise serves it, and its cleared status reaches us
  // at most three edges after the rise. So the status counts as an error only from the third edge on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (state != WAIT) begin
      waited <= '0;
    end else if (waited != 2'd3) begin
      waited <= waited + 1'b1;
    end
  end

  // access registers, held while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      request_addr <= apb_paddr[11:2];
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= core_error;
            apb_prdata <= core_rdata;
            state <= RESPOND;
          end else if (status_sync && waited == 2'd3) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= RESPOND;
          end
        end
        default: begin
          if (apb_psel && apb_penable) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
