// Two-port SRAM 1024x32

module sram_2p_1024x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         a_req,
  input  logic         a_we,
  input  logic [9:0]   a_addr,
  input  logic [31:0]  a_wdata,
  input  logic [31:0]  a_wmask,
  output logic [31:0]  a_rdata,
  input  logic         b_req,
  input  logic         b_we,
  input  logic [9:0]   b_addr,
  input  logic [31:0]  b_wdata,
  input  logic [31:0]  b_wmask,
  output logic [31:0]  b_rdata,

  input  logic         bist_en,
  input  logic         bist_a_req,
  input  logic         bist_a_we,
  input  logic [9:0]   bist_a_addr,
  input  logic [31:0]  bist_a_wdata,
  input  logic [31:0]  bist_a_wmask,
  input  logic         bist_b_req,
  input  logic         bist_b_we,
  input  logic [9:0]   bist_b_addr,
  input  logic [31:0]  bist_b_wdata,
  input  logic [31:0]  bist_b_wmask
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_done;
  logic        b_read_done;
  logic        a_rdata_clk;
  logic        b_rdata_clk;

  // Hold the read and write enables low while deselected, because the kit's
  // Liberty charges the clock pin for an enable that is high.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_req),
    .A_WEN       (a_req & a_we),
    .A_REN       (a_req & ~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_req),
    .A_BIST_WEN  (bist_a_req & bist_a_we),
    .A_BIST_REN  (bist_a_req & ~bist_a_we),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   (bist_a_wmask),
    .B_CLK       (clk),
    .B_MEN       (b_req),
    .B_WEN       (b_req & b_we),
    .B_REN       (b_req & ~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_wmask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_req),
    .B_BIST_WEN  (bist_b_req & bist_b_we),
    .B_BIST_REN  (bist_b_req & ~bist_b_we),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   (bist_b_wmask)
  );

  // Note the reads of the ports in use
  always_ff @(posedge clk) begin
    a_read_done <= bist_en ? (bist_a_req && !bist_a_we) : (a_req && !a_we);
    b_read_done <= bist_en ? (bist_b_req && !bist_b_we) : (b_req && !b_we);
  end

  // Register every output bit at the pin edge, with nothing in between.
  // Each port's registers are clocked only in the cycle after its read.
  clock_gate u_a_rdata_gate (
    .clk         (clk),
    .enable      (a_read_done),
    .test_enable (scan_en),
    .gclk        (a_rdata_clk)
  );

  clock_gate u_b_rdata_gate (
    .clk         (clk),
    .enable      (b_read_done),
    .test_enable (scan_en),
    .gclk        (b_rdata_clk)
  );

  always_ff @(posedge a_rdata_clk) begin
    a_rdata <= a_dout;
  end

  always_ff @(posedge b_rdata_clk) begin
    b_rdata <= b_dout;
  end

endmodule
