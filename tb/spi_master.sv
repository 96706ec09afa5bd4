// SPI host
`timescale 1ns/1ps
module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  import minke_tb_pkg::*;

  localparam realtime HALF = 50.0;
  localparam realtime CS_GAP = 200.0;

  realtime frame_start = 0;
  realtime last_rise = 0;
  realtime cs_high_since = 0;
  int unsigned frames = 0;

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  // one 32-bit frame, cut after 'bits' rising edges when bits < 32, with
  // 'lead' from the fall of spi_cs_n to the first spi_sclk edge
  task automatic transfer(input logic [31:0] tx, output logic [31:0] rx, input int bits = 32,
                          input realtime lead = HALF);
    rx = 0;

    // keep the minimum deselect time
    if ($realtime < cs_high_since + CS_GAP)
      #(cs_high_since + CS_GAP - $realtime);

    spi_cs_n = 0;
    spi_mosi = tx[31];
    frame_start = $realtime;
    #(lead);
    for (int i = 31; i >= 32 - bits; i--) begin
      spi_sclk = 1;
      rx[i] = spi_miso;
      last_rise = $realtime;
      #(HALF);
      spi_sclk = 0;
      if (i > 0)
        spi_mosi = tx[i - 1];
      #(HALF);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    cs_high_since = $realtime;
    frames++;
    if ($isunknown(rx))
      fail($sformatf("spi_miso unknown in frame 0x%08h: 0x%08h", tx, rx));
  endtask

  // wait until a new frame may start
  task automatic idle_gap();
    if ($realtime < cs_high_since + CS_GAP)
      #(cs_high_since + CS_GAP - $realtime);
  endtask

endmodule
