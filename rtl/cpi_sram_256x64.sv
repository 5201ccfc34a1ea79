// Registered wrapper of the kit's 256x64 single-port SRAM
module cpi_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;

  // The enable is cleared asynchronously, so the macro never samples an access
  // whose address or data were captured while the core reset was arriving.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= req;
    end
  end

  // Address, data and mask have no reset and load only with their access. The
  // enables also keep synthesis from merging equal registers of several banks,
  // which would leave one register driving macros far apart.
  always_ff @(posedge clk) begin
    if (req) begin
      write_q <= write;
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (req && write) begin
      wdata_q <= wdata;
      wmask_q <= wmask;
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable_q & ~scan_mode),
    .A_WEN(write_q),
    .A_REN(~write_q),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM(wmask_q),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
