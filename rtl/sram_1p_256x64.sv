// Single-port SRAM 256x64

module sram_1p_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  wmask,
  output logic [63:0]  rdata,

  input  logic         bist_en,
  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_wmask
);

  logic [63:0] dout;
  logic        read_done;
  logic        rdata_clk;

  // Hold the read and write enables low while deselected, because the kit's
  // Liberty charges the clock pin for an enable that is high.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (req & we),
    .A_REN       (req & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_req & bist_we),
    .A_BIST_REN  (bist_req & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_wmask)
  );

  // Note the read of the port in use
  always_ff @(posedge clk) begin
    read_done <= bist_en ? (bist_req && !bist_we) : (req && !we);
  end

  // Register every output bit at the pin edge, with nothing in between,
  // because the read leaves little of the period. The registers are clocked
  // only in the cycle after a read, since the macro's output holds between
  // reads.
  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

endmodule
