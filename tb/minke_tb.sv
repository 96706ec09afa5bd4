// Minke-DEMOD top-level testbench
`timescale 1ns/1ps
module minke_tb;
  import minke_tb_pkg::*;

  // register map
  localparam logic [6:0] ID            = 7'h00;
  localparam logic [6:0] VERSION       = 7'h01;
  localparam logic [6:0] CONTROL       = 7'h02;
  localparam logic [6:0] ACCESS        = 7'h03;
  localparam logic [6:0] BIST_CONTROL  = 7'h04;
  localparam logic [6:0] BIST_STATUS   = 7'h05;
  localparam logic [6:0] BIST_PASS     = 7'h06;
  localparam logic [6:0] BIST_FAIL     = 7'h07;
  localparam logic [6:0] MODE          = 7'h10;
  localparam logic [6:0] LAYER_MANUAL  = 7'h11;
  localparam logic [6:0] LAYER_ACTIVE  = 7'h12;
  localparam logic [6:0] TMCC_LAYER    = 7'h13;
  localparam logic [6:0] STATUS        = 7'h14;
  localparam logic [6:0] FREQ_OFFSET   = 7'h15;
  localparam logic [6:0] BURST_LAST    = 7'h16;
  localparam logic [6:0] BURST_MAX     = 7'h17;
  localparam logic [6:0] PACKETS       = 7'h18;
  localparam logic [6:0] PACKET_ERRORS = 7'h19;
  localparam logic [6:0] RS_CORRECTED  = 7'h1A;
  localparam logic [6:0] SYMBOLS       = 7'h1B;
  localparam logic [6:0] AGC_CONFIG    = 7'h1C;
  localparam logic [6:0] AGC_LEVEL     = 7'h1D;
  localparam logic [6:0] SAMPLES       = 7'h1E;

  localparam logic [15:0] CORE_RESET   = 16'h0001;
  localparam logic [15:0] SAMPLE_RESET = 16'h0002;
  localparam logic [15:0] BIST_SELECT  = 16'h0004;

  localparam int BURST_LIMIT = 12000;
  localparam int FIRST_SYNC_BYTE = 2447;

  // burst start after the sample's adc_clk period, about 21 clk cycles
  localparam real BURST_DELAY_MIN = 11.0;
  localparam real BURST_DELAY_MAX = 31.0;

  // window end after the symbol's last sample (placement and 40 ppm drift)
  localparam real LATE_SAMPLES = 2.0;

  // the sample port clock of the real tuner
  localparam realtime ADC_PERIOD_REAL = 123.047;

  // Runs other than the workload clock the sample port at 28.875 ns, so a
  // sample comes every 462 ns (41.3 clk cycles), above the 40-cycle minimum.
  localparam realtime ADC_PERIOD_FAST = 28.875;

  // SPI read window after the frame start (address complete to bit 16)
  localparam realtime READ_EARLIEST = 750.0;
  localparam realtime READ_LATEST = 1550.0;

  // ports
  logic       clk = 0;
  logic       rst_n = 1;
  logic       adc_clk;
  logic       adc_valid;
  logic [9:0] adc_i;
  logic [9:0] adc_q;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       ts_clk;
  logic       ts_valid;
  logic       ts_sync;
  logic       ts_err;
  logic [7:0] ts_data;
  logic       agc_pwm;
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [7:0] scan_out;

  minke_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_valid (adc_valid),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .ts_clk    (ts_clk),
    .ts_valid  (ts_valid),
    .ts_sync   (ts_sync),
    .ts_err    (ts_err),
    .ts_data   (ts_data),
    .agc_pwm   (agc_pwm),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_out  (scan_out)
  );

  spi_master host (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  sample_source source (
    .adc_clk   (adc_clk),
    .adc_valid (adc_valid),
    .adc_i     (adc_i),
    .adc_q     (adc_q)
  );

  ts_receiver receiver (
    .clk      (clk),
    .ts_clk   (ts_clk),
    .ts_valid (ts_valid),
    .ts_sync  (ts_sync),
    .ts_err   (ts_err),
    .ts_data  (ts_data)
  );

  // core clock
  realtime period_ns = 11.186;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      clk = ~clk;
    end
  end

  // count agc_pwm density
  longint clk_cycles = 0;
  longint agc_high = 0;
  always @(posedge clk) begin
    clk_cycles++;
    agc_high += longint'(agc_pwm);
  end

  //--------------------------------------------------------------------------
  // Case parameters
  //--------------------------------------------------------------------------

  string test_name = "workload";
  string phases[$];
  int phase = 0;
  int corrected_per_packet = 2;
  string cases_dir = "tests/cases";
  string case_name = "";
  string params[string];
  int guard_code = 3;
  int guard_samples = 128;
  int symbol_samples = 640;
  int layer_code = 0;
  int layer_mod = 0;
  real offset_carriers = 0;
  int case_symbols = 0;
  int case_packets = 0;
  int first_frame_symbol = 0;
  int packets_needed = 1;
  realtime real_rate_since = 0;
  int deliverable = 0;
  realtime adc_period = ADC_PERIOD_FAST;

  function automatic int param_int(string key, int fallback);
    if (!params.exists(key))
      return fallback;
    return params[key].atoi();
  endfunction

  function automatic real param_real(string key, real fallback);
    if (!params.exists(key))
      return fallback;
    return params[key].atoreal();
  endfunction

  // Packets that the chip can deliver from the case file. The last symbol
  // completes only if the file holds its last sample. Three symbols wait in
  // the carrier store and 18 in the time deinterleaver after the frame start,
  // and the Viterbi decoder keeps back up to 256 steps of the last symbol.
  function automatic int deliverable_packets(int samples, int rate);
    int numerator[5] = '{1, 2, 3, 5, 7};
    int denominator[5] = '{2, 3, 4, 6, 8};
    int complete = int'($floor(real'(samples) * (1.0 + param_real("sfo_ppm", 0.0) * 1e-6) / real'(symbol_samples)));
    int frame_start = (204 - first_frame_symbol) % 204;
    int decoded = complete - frame_start - 3 - 18;
    int bits = layer_mod == 1 ? 2 : 4;
    int bytes;
    if (decoded <= 0)
      return 0;
    bytes = decoded * 384 * bits * numerator[rate] / denominator[rate] / 8 - 32;
    if (bytes < FIRST_SYNC_BYTE + 204)
      return 0;
    return (bytes - FIRST_SYNC_BYTE) / 204;
  endfunction

  function automatic int code_of(string key, string value);
    string v = value.tolower();
    case (key)
      "guard":
        case (v)
          "1/32", "16": return 0;
          "1/16", "32": return 1;
          "1/8", "64": return 2;
          "1/4", "128": return 3;
          "0", "1", "2", "3": return v.atoi();
          default: ;
        endcase
      "modulation":
        case (v)
          "dqpsk", "0": return 0;
          "qpsk", "1": return 1;
          "16qam", "qam16", "2": return 2;
          "64qam", "qam64", "3": return 3;
          default: ;
        endcase
      "rate":
        case (v)
          "1/2", "0": return 0;
          "2/3", "1": return 1;
          "3/4", "2": return 2;
          "5/6", "3": return 3;
          "7/8", "4": return 4;
          default: ;
        endcase
      "interleave":
        case (v)
          "0": return 0;
          "1": return 1;
          "2": return 2;
          "4": return 3;
          default: ;
        endcase
      default: ;
    endcase
    fail($sformatf("params.txt: %s %s is not understood", key, value));
    return 0;
  endfunction

  task automatic load_case(string name);
    string dir = {cases_dir, "/", name};
    string key;
    string value;
    int file;
    int code;

    case_name = name;
    file = $fopen({dir, "/params.txt"}, "r");
    if (file == 0)
      fail($sformatf("cannot open %s/params.txt", dir));
    while (1) begin
      code = $fscanf(file, "%s %s\n", key, value);
      if (code != 2)
        break;
      params[key] = value;
    end
    $fclose(file);
    foreach (params[k])
      $display("case %s: %s %s", name, k, params[k]);

    if (!params.exists("guard") || !params.exists("modulation") || !params.exists("rate") ||
        !params.exists("interleave") || !params.exists("symbols"))
      fail($sformatf("%s/params.txt lacks a layer or length key", dir));
    guard_code = code_of("guard", params["guard"]);
    guard_samples = 16 << guard_code;
    symbol_samples = 512 + guard_samples;
    layer_mod = code_of("modulation", params["modulation"]);
    layer_code = layer_mod | (code_of("rate", params["rate"]) << 2) | (code_of("interleave", params["interleave"]) << 5);
    offset_carriers = param_real("offset_carriers", 0.0);
    case_symbols = param_int("symbols", 0);
    case_packets = param_int("packets", 0);
    first_frame_symbol = param_int("first_frame_symbol", 0);
    deliverable = deliverable_packets(param_int("samples", case_symbols * symbol_samples),
                                      code_of("rate", params["rate"]));

    // Only the short case has a single path. On the others the window may
    // end anywhere in the guard, which then holds no interference.
    early_samples = name == "short" ? LATE_SAMPLES : real'(guard_samples);

    receiver.load({dir, "/ts.hex"});
    source.open_file({dir, "/samples.hex"});
    source.symbol_samples = symbol_samples;
    source.sample_ratio = 1.0 + param_real("sfo_ppm", 0.0) * 1e-6;
    $display("case %s: guard %0d samples, layer 0x%02h, %0d symbols, %0d expected packets",
             name, guard_samples, layer_code, case_symbols, receiver.expected_packets);
  endtask

  //--------------------------------------------------------------------------
  // Register access
  //--------------------------------------------------------------------------

  realtime read_lo = 0;
  realtime read_hi = 0;
  bit last_ack = 0;
  bit last_refused = 0;

  task automatic access(input bit read, input logic [6:0] address, input logic [15:0] wdata,
                        output logic [15:0] rdata, input int bits = 32);
    logic [31:0] rx;
    host.transfer({read, address, 8'h00, wdata}, rx, bits);
    read_lo = host.frame_start + READ_EARLIEST;
    read_hi = host.frame_start + READ_LATEST + 8 * period_ns;
    rdata = rx[15:0];
    last_ack = rx[16];
    last_refused = rx[17];
    if (bits < 32)
      return;
    if (rx[31:18] != 0)
      fail($sformatf("spi_miso bits 31:18 are 0x%04h in the frame to 0x%02h", rx[31:18], address));
    if (!read && rx[17:0] != 0)
      fail($sformatf("write frame to 0x%02h returned 0x%05h in bits 17:0", address, rx[17:0]));
    if (read && last_ack && last_refused)
      fail($sformatf("read of 0x%02h both acknowledged and refused", address));
    if (read && !last_ack && rdata != 0)
      fail($sformatf("unacknowledged read of 0x%02h returned data 0x%04h", address, rdata));
    if (address < 7'h10 && last_refused)
      fail($sformatf("system register 0x%02h refused", address));
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    access(0, address, data, unused);
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [15:0] data);
    access(1, address, 16'h0000, data);
    if (last_refused)
      fail($sformatf("read of 0x%02h refused at %s", address, ns($realtime)));
    if (!last_ack)
      fail($sformatf("read of 0x%02h not acknowledged by bit 16", address));
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value, input string what);
    logic [15:0] data;
    read_reg(address, data);
    if ((data & mask) != value)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address, data, value, mask));
  endtask

  task automatic expect_refused(input bit read, input logic [6:0] address, input logic [15:0] wdata);
    logic [15:0] data;
    access(read, address, wdata, data);
    if (read && !last_refused)
      fail($sformatf("read of core register 0x%02h not refused while the core is in reset (0x%04h)", address, data));
    if (read && data != 0)
      fail($sformatf("refused read of 0x%02h returned 0x%04h", address, data));
    refused_accesses++;
  endtask

  //--------------------------------------------------------------------------
  // Monitor over SPI
  //--------------------------------------------------------------------------

  int refused_accesses = 0;
  logic [15:0] status = 0;
  logic [15:0] status_seen = 0;
  bit burst_prev = 0;
  realtime prev_lo = 0;
  realtime prev_hi = 0;
  realtime timing_lock_time = -1;
  bit burst_check = 1;
  int bursts_started = 0;
  int bursts_checked = 0;
  int bursts_unchecked = 0;
  bit max_cleared = 0;
  bit bursts_held = 0;
  int burst_since_clear = 0;
  int burst_checked_max = 0;
  real early_samples = LATE_SAMPLES;
  int polls = 0;
  int burst_last_max = 0;
  int peak_cycles = -1;
  realtime peak_start = 0;
  realtime peak_end = 0;
  int burst_max_floor = 0;

  // SAMPLES follows the source from a base taken while it was paused
  bit samples_check = 0;
  int unsigned samples_base = 0;
  int unsigned strobes_base = 0;
  int samples_slack = 0;

  task automatic rebase_samples();
    logic [15:0] data;
    bit running = source.running;
    source.pause();
    read_reg(SAMPLES, data);
    source.running = running;
    samples_base = data;
    strobes_base = source.strobes;
    samples_slack = 0;
    samples_check = 1;
  endtask

  task automatic check_samples();
    logic [15:0] data;
    int unsigned low;
    int unsigned high;
    read_reg(SAMPLES, data);
    if (!samples_check)
      return;
    // A sample counts within one adc_clk period and five clk cycles of its edge.
    low = source.count_before(read_lo - adc_period - 5 * period_ns) - strobes_base;
    high = source.count_before(read_hi) - strobes_base;
    if (source.strobes - source.count_before(read_lo - adc_period - 5 * period_ns) >= 60)
      fail("sample history too short for the SAMPLES check");
    if (16'(data - samples_base - low + samples_slack) > 16'(high - low + samples_slack))
      fail($sformatf("SAMPLES reads %0d, expected %0d to %0d", data, 16'(samples_base + low - samples_slack), 16'(samples_base + high)));
  endtask

  function automatic realtime symbol_end_before(realtime t);
    realtime found = -1;
    for (int i = source.symbol_end.size() - 1; i >= 0; i--)
      if (source.symbol_end[i] < t) begin
        found = source.symbol_end[i];
        break;
      end
    return found;
  endfunction

  function automatic bit packets_flowing();
    return receiver.matched > 0 &&
           $realtime - receiver.last_packet_end < 2.0 * symbol_samples * 16 * adc_period;
  endfunction

  // compare BURST_LAST with the time from the symbol's last sample to the fall
  task automatic burst_ended(realtime fall_lo, realtime fall_hi);
    logic [15:0] last;
    realtime start;
    real spacing;
    real low;
    real high;
    real latest;

    read_reg(BURST_LAST, last);
    if (real'(last) + adc_period / period_ns + BURST_DELAY_MIN > BURST_LIMIT)
      fail($sformatf("BURST_LAST %0d, so the burst ends over %0d cycles after its sample", last, BURST_LIMIT));
    if (last == 0)
      fail("BURST_LAST is 0 after a burst");
    if (int'(last) > burst_last_max)
      burst_last_max = last;
    if (int'(last) > burst_max_floor)
      burst_max_floor = last;
    start = symbol_end_before(fall_lo);
    if (!burst_check || timing_lock_time < 0 || start < 0 || start < timing_lock_time) begin
      bursts_unchecked++;
      if (max_cleared)
        fail($sformatf("burst of %0d cycles ended without a timing lock after BURST_MAX was cleared", last));
      return;
    end

    // The burst starts one adc_clk period and about 21 clk cycles after the
    // edge that took the window's last sample. That sample is the symbol's
    // last on one path, and lies in the symbol's own guard on several.
    spacing = 16.0 * adc_period;
    latest = start + LATE_SAMPLES * spacing;
    low = (fall_lo - latest - adc_period) / period_ns - BURST_DELAY_MAX;
    high = (fall_hi - start + early_samples * spacing - adc_period) / period_ns - BURST_DELAY_MIN;
    if (last < low || last > high)
      fail($sformatf("BURST_LAST %0d, but the ports allow %0.0f to %0.0f cycles for the burst after the sample at %s",
                     last, low, high, ns(start)));
    if (fall_lo - latest > BURST_LIMIT * period_ns)
      fail($sformatf("burst still active %0.0f cycles after the sample at %s", (fall_lo - latest) / period_ns, ns(start)));
    bursts_checked++;
    if (int'(last) > burst_checked_max)
      burst_checked_max = last;
    if (max_cleared && int'(last) > burst_since_clear)
      burst_since_clear = last;
    if (bursts_checked <= 3 || bursts_checked % 10 == 0)
      $display("[%0t] burst %0d: BURST_LAST %0d, ports allow %0.0f to %0.0f cycles", $time, bursts_checked, last, low, high);
    if (packets_flowing() && int'(last) > peak_cycles) begin
      peak_cycles = last;
      peak_start = start;
      peak_end = fall_hi;
    end
  endtask

  task automatic check_burst_max();
    logic [15:0] value;
    read_reg(BURST_MAX, value);
    if (value > BURST_LIMIT)
      fail($sformatf("BURST_MAX %0d above %0d", value, BURST_LIMIT));
    if (value < burst_max_floor)
      fail($sformatf("BURST_MAX %0d below a burst of %0d cycles seen since it was cleared", value, burst_max_floor));
  endtask

  // forget the burst in progress, as after a reset
  task automatic reset_monitor();
    burst_prev = 0;
    timing_lock_time = -1;
  endtask

  task automatic poll();
    logic [15:0] now;
    realtime lo;
    realtime hi;

    read_reg(STATUS, now);
    lo = read_lo;
    hi = read_hi;
    polls++;
    status_seen |= now;
    if (now[6:0] != status[6:0])
      $display("[%0t] STATUS 0x%04h: timing %0d freq %0d frame %0d tmcc %0d unsupported %0d decoding %0d ts %0d",
               $time, now, now[0], now[1], now[2], now[3], now[4], now[5], now[6]);
    if (now[0] && timing_lock_time < 0)
      timing_lock_time = hi;
    if (!now[0])
      timing_lock_time = -1;
    if (!burst_prev && now[7])
      bursts_started++;
    if (bursts_held && burst_prev && !now[7])
      fail($sformatf("burst ended with an unsupported layer in use (STATUS 0x%04h)", now));
    if (burst_prev && !now[7] && lo - prev_hi < 5000 * period_ns)
      burst_ended(prev_lo, hi);
    burst_prev = now[7];
    prev_lo = lo;
    prev_hi = hi;
    status = now;

    if (polls % 16 == 0)
      check_samples();
    if (polls % 64 == 0)
      check_burst_max();
  endtask

  task automatic poll_for(realtime duration);
    realtime deadline = $realtime + duration;
    while ($realtime < deadline)
      poll();
  endtask

  // wait for a burst, the sign of live traffic
  task automatic poll_until_burst(string what, bit required = 1);
    realtime deadline = $realtime + 30.0 * symbol_samples * 16 * adc_period;
    int started = bursts_started;
    while (bursts_started == started || !status[7]) begin
      if (!required && source.finished) begin
        $display("[%0t] case ended before a burst %s", $time, what);
        return;
      end
      if ($realtime > deadline || (source.finished && $realtime > source.last_strobe + 100000.0))
        fail($sformatf("no burst %s (STATUS 0x%04h)", what, status));
      poll();
    end
  endtask

  // the receiver locks again and a burst checks out at the ports
  task automatic poll_until_measured_burst(string what);
    realtime deadline = $realtime + 40.0 * symbol_samples * 16 * adc_period;
    int checked = bursts_checked;
    while (bursts_checked == checked) begin
      if ($realtime > deadline)
        fail($sformatf("no burst measured %s within 40 symbols (STATUS 0x%04h)", what, status));
      poll();
    end
    $display("[%0t] burst measured %s: BURST_LAST %0d", $time, what, burst_checked_max);
  endtask

  task automatic poll_until_status(logic [15:0] mask, realtime limit, string what);
    realtime deadline = $realtime + limit;
    while ((status & mask) != mask) begin
      if ($realtime > deadline)
        fail($sformatf("%s not reached within %s (STATUS 0x%04h)", what, ns(limit), status));
      poll();
    end
  endtask

  //--------------------------------------------------------------------------
  // Checks always on
  //--------------------------------------------------------------------------

  bit outputs_checked = 0;
  bit core_in_reset = 0;

  always @(scan_out, agc_pwm, spi_miso, ts_clk)
    if (outputs_checked && $isunknown({scan_out, agc_pwm, spi_miso, ts_clk}))
      fail("unknown value on an output");

  always @(scan_out)
    if (outputs_checked && scan_out != 0)
      fail($sformatf("scan_out 0x%02h while test_mode is 0", scan_out));

  always @(posedge ts_valid)
    if (core_in_reset && outputs_checked)
      fail("ts_valid rises while the core is in reset");

  //--------------------------------------------------------------------------
  // Common steps
  //--------------------------------------------------------------------------

  task automatic hold_reset(realtime duration);
    receiver.checking = 0;
    outputs_checked = 0;
    rst_n = 0;
    #(duration);
    if (ts_clk || ts_valid || ts_sync || ts_err || ts_data != 0 || spi_miso || agc_pwm)
      fail($sformatf("outputs not low in rst_n: ts_clk %0d valid %0d sync %0d err %0d data 0x%02h miso %0d agc %0d",
                     ts_clk, ts_valid, ts_sync, ts_err, ts_data, spi_miso, agc_pwm));
  endtask

  // release rst_n, between clk edges
  task automatic release_reset();
    rst_n = 1;
    reset_monitor();
    core_in_reset = 0;
    fork
      begin
        #(4 * period_ns);
        receiver.fall_cycle = -1;
        receiver.resync();
        receiver.checking = 1;
        outputs_checked = 1;
      end
    join_none
  endtask

  // registers as they leave rst_n
  task automatic check_reset_values();
    expect_reg(ID, 16'hFFFF, 16'h4D4B, "ID");
    expect_reg(VERSION, 16'hFFFF, 16'h0100, "VERSION");
    expect_reg(CONTROL, 16'hFFFF, 16'h0000, "CONTROL after reset");
    expect_reg(ACCESS, 16'hFFFF, 16'h0000, "ACCESS after reset");
    expect_reg(BIST_STATUS, 16'hFFFF, 16'h0000, "BIST_STATUS after reset");
    expect_reg(BIST_PASS, 16'hFFFF, 16'h0000, "BIST_PASS after reset");
    expect_reg(BIST_FAIL, 16'hFFFF, 16'h0000, "BIST_FAIL after reset");
    for (int a = 8; a < 16; a++)
      expect_reg(7'(a), 16'hFFFF, 16'h0000, "unmapped system address");
    expect_reg(MODE, 16'hFFFF, 16'h000C, "MODE after reset");
    expect_reg(LAYER_MANUAL, 16'hFFFF, 16'h0025, "LAYER_MANUAL after reset");
    expect_reg(BURST_LAST, 16'hFFFF, 16'h0000, "BURST_LAST after reset");
    expect_reg(BURST_MAX, 16'hFFFF, 16'h0000, "BURST_MAX after reset");
    expect_reg(PACKETS, 16'hFFFF, 16'h0000, "PACKETS after reset");
    expect_reg(PACKET_ERRORS, 16'hFFFF, 16'h0000, "PACKET_ERRORS after reset");
    expect_reg(RS_CORRECTED, 16'hFFFF, 16'h0000, "RS_CORRECTED after reset");
    expect_reg(SYMBOLS, 16'hFFFF, 16'h0000, "SYMBOLS after reset");
    expect_reg(AGC_CONFIG, 16'hFFFF, 16'h2200, "AGC_CONFIG after reset");
    expect_reg(AGC_LEVEL, 16'hFFFF, 16'h0800, "AGC_LEVEL after reset");
    expect_reg(7'h1F, 16'hFFFF, 16'h0000, "unmapped core address");
    expect_reg(7'h7F, 16'hFFFF, 16'h0000, "unmapped core address");
    burst_max_floor = 0;
  endtask

  // RW registers hold what was written, read-only ones ignore writes
  task automatic check_register_file();
    write_reg(ID, 16'h1234);
    write_reg(STATUS, 16'hFFFF);
    write_reg(7'h7F, 16'hFFFF);
    expect_reg(ID, 16'hFFFF, 16'h4D4B, "ID after a write");
    expect_reg(STATUS, 16'hFFFF, 16'h0000, "STATUS after a write");
    expect_reg(7'h7F, 16'hFFFF, 16'h0000, "unmapped address after a write");
    write_reg(AGC_CONFIG, 16'h3155);
    write_reg(LAYER_MANUAL, 16'h00AA);
    write_reg(MODE, 16'h0009);
    expect_reg(AGC_CONFIG, 16'h33FF, 16'h3155, "AGC_CONFIG read back");
    expect_reg(LAYER_MANUAL, 16'h00FF, 16'h00AA, "LAYER_MANUAL read back");
    expect_reg(MODE, 16'h000D, 16'h0009, "MODE read back");
    write_reg(AGC_CONFIG, 16'h2200);
  endtask

  task automatic configure(bit manual);
    logic [15:0] mode = 16'((guard_code << 2) | int'(manual));
    logic [15:0] layer = 16'(layer_code);

    // give automatic mode an unsupported manual layer that it must not use
    if (!manual)
      layer = layer | 16'h0003;
    write_reg(MODE, mode);
    write_reg(LAYER_MANUAL, layer);
    expect_reg(MODE, 16'hFFFF, mode, "MODE read back");
    expect_reg(LAYER_MANUAL, 16'hFFFF, layer, "LAYER_MANUAL read back");
    $display("[%0t] configured: %0s mode, MODE 0x%04h, LAYER_MANUAL 0x%04h", $time,
             manual ? "manual" : "automatic", mode, layer);
  endtask

  task automatic bring_up(bit manual);
    #(3.3 * period_ns);
    hold_reset(200.0);
    release_reset();
    #(20 * period_ns);
    check_reset_values();
    check_register_file();
    configure(manual);
  endtask

  task automatic start_samples();
    source.start(adc_period);
    source.report_every = adc_period > 100.0 ? 5 : 10;
    rebase_samples();
  endtask

  // compare the pwm density with AGC_LEVEL over 4096 cycles
  task automatic check_agc();
    logic [15:0] level0;
    logic [15:0] level1;
    longint high0;
    longint cycles0;
    longint high;
    bit running = source.running;

    // hold the level still by pausing the samples
    source.pause();
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_reg(AGC_LEVEL, level0);
      @(posedge clk);
      high0 = agc_high;
      cycles0 = clk_cycles;
      wait (clk_cycles == cycles0 + 4096);
      high = agc_high - high0;
      read_reg(AGC_LEVEL, level1);
      if (level0 == level1) begin
        if (high < int'(level0[11:0]) - 2 || high > int'(level0[11:0]) + 2)
          fail($sformatf("agc_pwm high for %0d of 4096 cycles with AGC_LEVEL %0d", high, level0[11:0]));
        $display("[%0t] agc_pwm density %0d/4096 with AGC_LEVEL %0d", $time, high, level0[11:0]);
        source.running = running;
        return;
      end
    end
    fail("AGC_LEVEL never steady for 4096 cycles");
  endtask

  // wait until the TS port is between packets
  task automatic wait_ts_idle();
    while (receiver.position >= 0 || ts_valid)
      @(posedge ts_clk);
  endtask

  // counters and layer registers against what the ports saw
  task automatic check_counters();
    logic [15:0] value;
    wait_ts_idle();
    read_reg(PACKETS, value);
    if (value != 16'(receiver.received) && value != 16'(receiver.received + 1))
      fail($sformatf("PACKETS %0d, but %0d packets seen on the TS port", value, receiver.received));
    read_reg(PACKET_ERRORS, value);
    if (value != 16'(receiver.errored) && value != 16'(receiver.errored + 1))
      fail($sformatf("PACKET_ERRORS %0d, but %0d packets with ts_err seen", value, receiver.errored));
    read_reg(SYMBOLS, value);
    if (int'(value) > bursts_started + 1 || int'(value) + 4 < bursts_started)
      fail($sformatf("SYMBOLS %0d after %0d bursts", value, bursts_started));
    $display("[%0t] PACKETS %0d, PACKET_ERRORS %0d, SYMBOLS %0d, bursts %0d", $time,
             receiver.received, receiver.errored, value, bursts_started);
  endtask

  // The model corrects no byte in the packets that the chip delivers in
  // these runs, so two a packet, and one packet that may have started since,
  // leave room for the chip's fixed-point soft values. A decoder that weighs
  // its soft values wrongly corrects several times more in the notched
  // channel of qam16_r34.
  task automatic check_corrected();
    logic [15:0] value;
    int limit = corrected_per_packet * (receiver.received + 1);
    read_reg(RS_CORRECTED, value);
    $display("[%0t] RS_CORRECTED %0d after %0d packets, %0d allowed", $time, value, receiver.received, limit);
    if (int'(value) > limit)
      fail($sformatf("RS_CORRECTED %0d after %0d packets, above %0d a packet", value, receiver.received,
                     corrected_per_packet));
  endtask

  task automatic check_layer(bit manual);
    logic [15:0] value;
    read_reg(TMCC_LAYER, value);
    if (value != (16'h8000 | 16'(layer_code)))
      fail($sformatf("TMCC_LAYER 0x%04h, expected 0x%04h", value, 16'h8000 | 16'(layer_code)));
    read_reg(LAYER_ACTIVE, value);
    if (value != (16'h8000 | 16'(layer_code)))
      fail($sformatf("LAYER_ACTIVE 0x%04h, expected 0x%04h", value, 16'h8000 | 16'(layer_code)));
    check_offset();
  endtask

  // integer offset signed, fraction in 1/256 carrier
  task automatic check_offset();
    logic [15:0] value;
    real estimate;
    real error;
    int whole;
    int fraction;
    read_reg(FREQ_OFFSET, value);
    if (value[7:5] != 0)
      fail($sformatf("FREQ_OFFSET 0x%04h has bits 7:5 set", value));
    whole = int'($signed(value[4:0]));
    if (whole < -8 || whole > 8)
      fail($sformatf("FREQ_OFFSET 0x%04h: integer offset %0d out of -8 to +8", value, whole));
    fraction = int'($signed(value[15:8]));
    estimate = whole + fraction / 256.0;
    error = estimate - offset_carriers;
    if (error < 0)
      error = -error;
    $display("[%0t] FREQ_OFFSET 0x%04h: %0.3f carriers, case offset %0.3f", $time, value, estimate, offset_carriers);
    if (error > 0.1)
      fail($sformatf("FREQ_OFFSET 0x%04h gives %0.3f carriers, case offset %0.3f", value, estimate, offset_carriers));
  endtask

  // SAMPLES against the source, stopped for the read
  task automatic check_samples_final();
    logic [15:0] value;
    source.pause();
    read_reg(SAMPLES, value);
    if (samples_check && 16'(value - samples_base) != 16'(source.strobes - strobes_base))
      fail($sformatf("SAMPLES %0d after %0d samples since it read %0d", value, source.strobes - strobes_base, samples_base));
  endtask

  task automatic finish_checks(int min_bursts = 3);
    check_burst_max();
    if (bursts_checked < min_bursts)
      fail($sformatf("only %0d bursts measured against BURST_LAST", bursts_checked));
    if (status_seen[4])
      fail("STATUS.UNSUPPORTED seen for a supported layer");
  endtask

  task automatic pass();
    if (failed || passed)
      return;
    if (phase + 1 < phases.size()) begin
      $display("[%0t] BENCH PHASE %s done", $time, phases[phase]);
      return;
    end
    passed = 1;
    $display("[%0t] %0d SPI frames, %0d bursts measured, %0d packets matched, %0d clk cycles",
             $time, host.frames, bursts_checked, receiver.matched, clk_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // stream the case until its packets have been received
  task automatic stream_to_end(int needed);
    realtime drain = 4.0 * symbol_samples * 16 * adc_period;
    while (1) begin
      poll();
      if ((source.finished || needed > 0) && receiver.matched >= needed)
        break;
      if (source.finished && $realtime > source.last_strobe + drain)
        break;
    end
    $display("[%0t] stream done: %0d symbols, %0d packets received, %0d matched", $time,
             source.symbols, receiver.received, receiver.matched);
    if (receiver.matched < needed)
      fail($sformatf("%0d packets matched in order, %0d needed (%0d received, %0d with ts_err)",
                     receiver.matched, needed, receiver.received, receiver.errored));
    if (needed > 0 && params.exists("first_packet_sequence") &&
        receiver.first_index != param_int("first_packet_sequence", 0))
      fail($sformatf("first packet delivered is number %0d of the stream, expected %0d",
                     receiver.first_index, param_int("first_packet_sequence", 0)));
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // data runs: clean TS from one case
  task automatic run_data(bit manual, bit figures, bit reset_in_packet = 0);
    logic [15:0] burst_max;
    int checked;
    bring_up(manual);
    start_samples();
    poll_until_status(16'h0001, 30.0 * symbol_samples * 16 * adc_period, "TIMING_LOCK");
    check_agc();

    // The workload acquires on the fast sample clock and moves to the
    // tuner's clock once the decoders run, well ahead of the first packet.
    // Every packet and every burst of the figures then comes at the real rate.
    if (figures) begin
      poll_until_status(16'h0027, 60.0 * symbol_samples * 16 * adc_period, "DECODING");
      adc_period = ADC_PERIOD_REAL;
      source.period_ns = adc_period;
      real_rate_since = $realtime;
      $display("[%0t] adc_clk now %0.3f ns", $time, adc_period);

      // clear BURST_MAX after a burst at the real rate, so that every burst in it is measured
      checked = bursts_checked;
      while (bursts_checked == checked && !source.finished)
        poll();
      write_reg(BURST_MAX, 16'h0000);
      burst_max_floor = 0;
      max_cleared = 1;
    end

    stream_to_end(packets_needed);
    if ((status_seen & 16'h006F) != 16'h006F)
      fail($sformatf("STATUS bits seen 0x%04h, expected timing, freq, frame, tmcc, decoding and ts lock", status_seen));
    check_layer(manual);
    check_counters();
    check_corrected();
    check_samples_final();
    finish_checks();
    if (reset_in_packet) begin
      source.running = 1;
      core_reset_in_packet();
    end
    if (figures) begin
      read_reg(BURST_MAX, burst_max);
      if (receiver.first_match_time < real_rate_since)
        fail("a packet came before the sample clock reached the real rate");
      if (peak_cycles < 0)
        fail("no burst measured while packets were delivered");
      if (burst_max != burst_since_clear)
        fail($sformatf("BURST_MAX %0d, but the largest burst measured at the ports since its clear was %0d",
                       burst_max, burst_since_clear));
      $display("FIGURE burst_cycles %0d", burst_max);
      $display("FIGURE peak_start_ns %0.0f", peak_start);
      $display("FIGURE peak_end_ns %0.0f", peak_end);
      $display("FIGURE packets %0d", receiver.matched);
      $display("FIGURE packet_rate_per_s %0.1f", receiver.matched / (($realtime - receiver.first_match_time) * 1e-9));
    end
    pass();
  endtask

  // CORE_RESET with a packet on the port, once the run's own packets are in
  task automatic core_reset_in_packet();
    logic [15:0] packets_before;
    realtime deadline = $realtime + 4.0 * symbol_samples * 16 * adc_period;
    realtime effect;
    int falls;

    while (!(receiver.position > 2 && receiver.position < 40)) begin
      if ($realtime > deadline)
        fail("no packet on the TS port for the CORE_RESET");
      @(posedge ts_clk);
    end
    $display("[%0t] CORE_RESET at byte %0d of a packet", $time, receiver.position);
    receiver.abort_allowed = 1;
    write_reg(CONTROL, CORE_RESET);
    effect = host.last_rise + 8 * period_ns;
    core_in_reset = 1;
    reset_monitor();
    samples_check = 0;
    falls = receiver.ts_clk_falls;
    #(effect + 17 * period_ns - $realtime);
    if (ts_valid)
      fail("ts_valid still high 16 clk cycles after CORE_RESET took effect");
    expect_refused(1, STATUS, 0);
    expect_refused(1, PACKETS, 0);
    expect_reg(CONTROL, 16'hFFFF, CORE_RESET, "CONTROL in core reset");
    #(4.0 * 16 * adc_period);
    if (receiver.ts_clk_falls - falls < 10)
      fail("ts_clk stopped in core reset");
    if (ts_valid || receiver.position >= 0)
      fail("TS active in core reset");
    if (receiver.aborted != 1)
      fail($sformatf("%0d packets cut by CORE_RESET, expected 1", receiver.aborted));

    // counters kept, STATUS cleared
    write_reg(CONTROL, 16'h0000);
    core_in_reset = 0;
    receiver.abort_allowed = 0;
    expect_reg(STATUS, 16'h007F, 16'h0000, "STATUS in the first frame after CORE_RESET");
    read_reg(PACKETS, packets_before);
    if (packets_before != 16'(receiver.received) && packets_before != 16'(receiver.received + 1))
      fail($sformatf("PACKETS %0d after CORE_RESET, but %0d packets and one cut seen", packets_before, receiver.received));
    expect_reg(ACCESS, 16'hFFFF, 16'h0201, "ACCESS after two refused reads");
  endtask

  // frequency offset: stop once the decoders run on the corrected carriers
  task automatic run_offset();
    bring_up(1);
    start_samples();
    poll_until_status(16'h0001, 30.0 * symbol_samples * 16 * adc_period, "TIMING_LOCK");
    poll_until_status(16'h0027, 60.0 * symbol_samples * 16 * adc_period, "FRAME_LOCK and DECODING");
    check_offset();
    check_samples();
    finish_checks();
    pass();
  endtask

  // pulse rst_n inside a frame, which must then be lost
  task automatic frame_under_reset(input bit read, input logic [6:0] address, input logic [15:0] wdata,
                                   input realtime at, input realtime width);
    logic [15:0] data;
    host.idle_gap();
    $display("[%0t] rst_n low %0.1f ns from %0.1f ns into a %s frame to 0x%02h", $time, width, at,
             read ? "read" : "write", address);
    fork
      access(read, address, wdata, data);
      begin
        #(at);
        hold_reset(width);
        release_reset();
      end
    join
    samples_check = 0;
    if (last_ack || last_refused || data != 0)
      fail($sformatf("%s frame to 0x%02h under rst_n returned acknowledge %0d, refusal %0d, data 0x%04h",
                     read ? "read" : "write", address, last_ack, last_refused, data));
  endtask

  // hold rst_n, then start a frame the given time after its rise
  task automatic reset_before_frame(realtime delay);
    host.idle_gap();
    hold_reset(7 * period_ns + 1.0);
    release_reset();
    #(delay);
  endtask

  // rst_n in mid-traffic, frames cut by it, and frames right after it
  task automatic run_reset_pin();
    realtime write_cuts[3] = '{20.0, 1830.0, 3160.0};
    realtime read_cuts[2] = '{20.0, 1000.0};

    bring_up(1);
    start_samples();
    poll_until_burst("before rst_n");

    // Lose write frames to short rst_n pulses before the first spi_sclk
    // edge, in the middle, and after the last edge. MODE then keeps its
    // reset value, and the next frame must work.
    foreach (write_cuts[i]) begin
      frame_under_reset(0, MODE, 16'h0000, write_cuts[i], i == 1 ? 10 * period_ns + 3.0 : 25.0);
      expect_reg(MODE, 16'hFFFF, 16'h000C, $sformatf("MODE after a write frame cut by rst_n at %0.0f ns", write_cuts[i]));
      expect_reg(CONTROL, 16'hFFFF, 16'h0000, "CONTROL after rst_n");
      configure(1);
    end

    // lose read frames to rst_n before and after the address is complete
    foreach (read_cuts[i]) begin
      frame_under_reset(1, VERSION, 16'h0000, read_cuts[i], 25.0);
      expect_reg(VERSION, 16'hFFFF, 16'h0100, "VERSION in the frame after a read cut by rst_n");
      expect_reg(ACCESS, 16'hFFFF, 16'h0000, "ACCESS after a read cut by rst_n");
    end
    configure(1);
    poll_for(4.0 * 16 * adc_period);

    // read VERSION in the first frame after rst_n, spi_cs_n falling with rst_n and 40 ns later
    $display("[%0t] rst_n, then a read of VERSION at once", $time);
    reset_before_frame(0.0);
    expect_reg(VERSION, 16'hFFFF, 16'h0100, "VERSION read as spi_cs_n falls with the rise of rst_n");
    reset_before_frame(40.0);
    expect_reg(VERSION, 16'hFFFF, 16'h0100, "VERSION read 40 ns after the rise of rst_n");
    configure(1);

    // write in the first frame after rst_n, with samples arriving
    $display("[%0t] rst_n, then a write frame at once", $time);
    reset_before_frame(0.0);
    write_reg(AGC_CONFIG, 16'h1123);
    expect_reg(AGC_CONFIG, 16'hFFFF, 16'h1123, "AGC_CONFIG written in the first frame after rst_n");
    reset_before_frame(60.0);
    write_reg(AGC_CONFIG, 16'h1124);
    expect_reg(AGC_CONFIG, 16'hFFFF, 16'h1124, "AGC_CONFIG written 60 ns after the rise of rst_n");
    write_reg(AGC_CONFIG, 16'h2200);
    configure(1);
    poll_for(4.0 * 16 * adc_period);

    // read in the first frame after rst_n, samples paused
    $display("[%0t] rst_n, then a read frame at once", $time);
    source.pause();
    reset_before_frame(0.0);
    expect_reg(MODE, 16'hFFFF, 16'h000C, "MODE read in the first frame after rst_n");
    expect_reg(SAMPLES, 16'hFFFF, 16'h0000, "SAMPLES after rst_n");
    check_reset_values();
    configure(1);
    rebase_samples();
    source.running = 1;
    poll_until_measured_burst("after rst_n");
    source.pause();
    check_samples_final();
    finish_checks(1);
    pass();
  endtask

  // CORE_RESET in a packet, refused accesses, an access right after it
  // CORE_RESET released with a sample a few clk cycles after the release
  task automatic core_reset_sample_at_release();
    logic [15:0] base;
    logic [15:0] value;
    int unsigned low;
    int unsigned high;
    realtime frame_end;

    source.pause();
    read_reg(SAMPLES, base);
    $display("[%0t] CORE_RESET with samples running, released with a sample at once", $time);
    receiver.abort_allowed = 1;
    write_reg(CONTROL, CORE_RESET);
    core_in_reset = 1;
    reset_monitor();
    samples_check = 0;
    source.running = 1;
    #(8.0 * 16 * adc_period);

    // The write lands a few clk cycles after its last spi_sclk edge. Stop
    // the samples 17 adc_clk cycles ahead, so that the forced one keeps the
    // 16-cycle spacing.
    host.idle_gap();
    frame_end = $realtime + 3150.0;
    fork
      write_reg(CONTROL, 16'h0000);
      begin
        #(frame_end - 17 * adc_period - $realtime);
        source.running = 0;
        #(frame_end - $realtime);
        source.sample_next = 1;
        source.running = 1;
      end
    join
    core_in_reset = 0;
    low = source.count_before(frame_end) + 3;
    wait (source.strobes > low);
    source.pause();
    read_reg(SAMPLES, value);
    low = source.strobes - source.count_before(frame_end + 16 * period_ns);
    high = source.strobes - source.count_before(frame_end);
    if (16'(value - base) < 16'(low) || 16'(value - base) > 16'(high))
      fail($sformatf("SAMPLES rose by %0d across a CORE_RESET release, expected %0d to %0d", 16'(value - base), low, high));
    receiver.abort_allowed = 0;
    receiver.resync();
    rebase_samples();
    source.running = 1;
    poll_until_measured_burst("after a CORE_RESET released with samples running");
  endtask

  task automatic run_reset_core();
    logic [15:0] value;
    logic [15:0] samples_before;
    int falls;
    realtime effect;

    bring_up(1);
    start_samples();
    poll_until_burst("before CORE_RESET");
    if (receiver.expected_packets > 0 && packets_needed > 0) begin
      while (receiver.matched < packets_needed)
        poll();
      while (!(receiver.position > 2 && receiver.position < 40))
        @(posedge ts_clk);
    end
    else
      while (!status[7])
        poll();

    // count samples, then reset the core with a packet on the port
    source.pause();
    read_reg(SAMPLES, samples_before);
    $display("[%0t] CORE_RESET at byte %0d of a packet", $time, receiver.position);
    receiver.abort_allowed = 1;
    write_reg(CONTROL, CORE_RESET);
    effect = host.last_rise + 8 * period_ns;
    core_in_reset = 1;
    reset_monitor();
    samples_check = 0;
    falls = receiver.ts_clk_falls;
    #(effect + 17 * period_ns - $realtime);
    if (ts_valid)
      fail("ts_valid still high 16 clk cycles after CORE_RESET took effect");
    receiver.resync();

    // samples in core reset are lost
    source.running = 1;

    // refuse core registers, keep system registers
    expect_refused(1, MODE, 0);
    expect_refused(0, MODE, 16'h0000);
    expect_refused(1, SAMPLES, 0);
    expect_reg(ACCESS, 16'hFFFF, 16'h0301, "ACCESS after three refused accesses");
    expect_reg(ID, 16'hFFFF, 16'h4D4B, "ID in core reset");
    expect_reg(CONTROL, 16'hFFFF, CORE_RESET, "CONTROL in core reset");
    write_reg(ACCESS, 16'h0000);
    expect_reg(ACCESS, 16'hFFFF, 16'h0000, "ACCESS after its clear");
    #(20.0 * 16 * adc_period);
    if (receiver.ts_clk_falls - falls < 10)
      fail("ts_clk stopped in core reset");
    if (ts_valid || receiver.position >= 0)
      fail("TS active in core reset");

    // release with samples paused, then access at once
    source.pause();
    write_reg(CONTROL, 16'h0000);
    core_in_reset = 0;
    receiver.abort_allowed = 0;
    expect_reg(STATUS, 16'h007F, 16'h0000, "STATUS in the first frame after CORE_RESET");
    expect_reg(MODE, 16'hFFFF, 16'((guard_code << 2) | 1), "MODE after a write refused in core reset");
    expect_reg(SAMPLES, 16'hFFFF, samples_before, "SAMPLES after samples sent in core reset");
    expect_reg(ACCESS, 16'hFFFF, 16'h0000, "ACCESS after the core left reset");
    rebase_samples();
    source.sample_next = 1;
    source.running = 1;
    poll_until_measured_burst("after CORE_RESET");
    core_reset_sample_at_release();
    source.pause();
    check_samples_final();
    finish_checks(1);
    pass();
  endtask

  // SAMPLE_RESET at both parities of the sample flag
  task automatic sample_reset_once(int parity, bit first_cycle);
    logic [15:0] value;
    int unsigned count;

    // set the parity with the source paused
    source.pause();
    read_reg(SAMPLES, value);
    if (value[0] != parity[0]) begin
      count = source.strobes;
      source.running = 1;
      wait (source.strobes == count + 1);
      source.pause();
      read_reg(SAMPLES, value);
    end
    if (value[0] != parity[0])
      fail($sformatf("SAMPLES %0d after one more sample", value));
    $display("[%0t] SAMPLE_RESET after %0d samples (%s), %s", $time, value, parity ? "odd" : "even",
             first_cycle ? "sample in the first cycle after it" : "samples paused at release");

    // hold the reset while filler samples arrive
    write_reg(CONTROL, SAMPLE_RESET);
    #(4 * adc_period);
    count = source.filler_sent;
    source.filler = 1;
    wait (source.filler_sent == count + 12);
    source.pause();
    expect_reg(SAMPLES, 16'hFFFF, value, "SAMPLES with SAMPLE_RESET held");
    expect_reg(CONTROL, 16'hFFFF, SAMPLE_RESET, "CONTROL with SAMPLE_RESET held");

    // release, with or without a sample in the first cycle
    if (first_cycle) begin
      write_reg(CONTROL, 16'h0000);
      count = source.strobes;
      source.sample_next = 1;
      source.running = 1;
      wait (source.strobes == count + 4);
      source.pause();
      read_reg(SAMPLES, count);
      if (16'(count) != 16'(value + 4) && 16'(count) != 16'(value + 3))
        fail($sformatf("SAMPLES %0d after 4 samples from the release at %0d", count, value));
    end
    else begin
      write_reg(CONTROL, 16'h0000);
      #(4 * adc_period);
      expect_reg(SAMPLES, 16'hFFFF, value, "SAMPLES as SAMPLE_RESET ends");
      expect_reg(CONTROL, 16'hFFFF, 16'h0000, "CONTROL after SAMPLE_RESET");
    end
    rebase_samples();
    source.running = 1;
  endtask

  task automatic run_reset_sample();
    bring_up(1);
    start_samples();
    poll_until_burst("before SAMPLE_RESET");
    if (packets_needed > 0)
      while (receiver.matched < 1)
        poll();
    sample_reset_once(0, 0);
    poll_for(1.0 * symbol_samples * 16 * adc_period);
    sample_reset_once(1, 0);
    poll_for(1.0 * symbol_samples * 16 * adc_period);
    sample_reset_once(0, 1);
    poll_until_measured_burst("after SAMPLE_RESET");
    source.pause();
    check_samples_final();
    finish_checks(1);
    pass();
  endtask

  // clears that meet the core's own updates
  task automatic run_meet();
    logic [15:0] value;
    logic [15:0] last;
    int tries = 0;
    int offset;
    realtime start;
    realtime aim;

    bring_up(1);
    start_samples();
    poll_until_burst("before the clears");

    // a cut frame writes nothing
    write_reg(AGC_CONFIG, 16'h2200);
    begin
      logic [15:0] unused;
      access(0, AGC_CONFIG, 16'h0155, unused, 31);
    end
    expect_reg(AGC_CONFIG, 16'hFFFF, 16'h2200, "AGC_CONFIG after a cut frame");

    // START without BIST_SELECT is ignored
    write_reg(BIST_CONTROL, 16'h0001);
    expect_reg(BIST_STATUS, 16'hFFFF, 16'h0000, "BIST_STATUS after START without BIST_SELECT");

    // clear BURST_MAX as bursts end, at offsets around the end
    while (tries < 7 && !source.finished) begin
      while (!status[7] && !source.finished)
        poll();
      start = read_lo;
      if (burst_last_max == 0) begin
        while (status[7])
          poll();
        continue;
      end
      read_reg(BURST_LAST, last);
      offset = (tries % 7) * 100 - 350;
      aim = start + (real'(last) + offset) * period_ns;
      if (aim - 32 * 100.0 - 4 * period_ns > $realtime) begin
        #(aim - 32 * 100.0 - 4 * period_ns - $realtime);
        write_reg(BURST_MAX, 16'h0000);
        burst_max_floor = 0;
        while (status[7])
          poll();
        read_reg(BURST_MAX, value);
        read_reg(BURST_LAST, last);
        if (value != 0 && value != last)
          fail($sformatf("BURST_MAX %0d after a clear as a burst of %0d cycles ended", value, last));
        $display("[%0t] BURST_MAX cleared %0d cycles from the burst end: BURST_MAX %0d, BURST_LAST %0d",
                 $time, offset, value, last);
        tries++;
      end
      else
        while (status[7])
          poll();
    end
    if (tries < 1)
      fail($sformatf("only %0d clears of BURST_MAX at a burst end", tries));

    // clear the packet counters while packets arrive
    for (int i = 0; i < 4 && receiver.matched > 0; i++) begin
      write_reg(RS_CORRECTED, 16'h0000);
      write_reg(PACKET_ERRORS, 16'h0000);
      read_reg(RS_CORRECTED, value);
      if (value > 16)
        fail($sformatf("RS_CORRECTED %0d just after its clear", value));
      read_reg(PACKET_ERRORS, value);
      if (value > 1)
        fail($sformatf("PACKET_ERRORS %0d just after its clear", value));
    end

    source.pause();
    check_samples_final();
    finish_checks(0);
    pass();
  endtask

  // memory BIST of every macro, and the BIST select against the datapath
  task automatic run_bist();
    logic [15:0] value;
    int refused = 0;
    realtime limit;

    bring_up(1);
    start_samples();
    poll_until_burst("before BIST");

    // BIST_SELECT stops the datapath at once
    write_reg(CONTROL, BIST_SELECT);
    core_in_reset = 1;
    reset_monitor();
    samples_check = 0;
    receiver.abort_allowed = 1;
    expect_refused(1, STATUS, 0);
    source.pause();
    write_reg(ACCESS, 16'h0000);
    refused_accesses = 0;

    // run BIST, with refused accesses until the count saturates
    $display("[%0t] BIST start", $time);
    write_reg(BIST_CONTROL, 16'h0001);
    expect_reg(BIST_STATUS, 16'h0003, 16'h0001, "BIST_STATUS after START");
    write_reg(BIST_CONTROL, 16'h0001);
    limit = $realtime + 2e6 * period_ns;
    while (1) begin
      read_reg(BIST_STATUS, value);
      if (value[1])
        break;
      if (!value[0])
        fail($sformatf("BIST_STATUS 0x%04h: neither running nor done", value));
      if ($realtime > limit)
        fail("BIST not done");
      if (refused_accesses < 260)
        expect_refused(1, MODE, 0);
      else
        #(20000.0);
    end
    while (refused_accesses < 260)
      expect_refused(1, MODE, 0);
    $display("[%0t] BIST done: BIST_STATUS 0x%04h", $time, value);
    if (value != 16'h0006)
      fail($sformatf("BIST_STATUS 0x%04h at the end, expected done and all pass", value));
    expect_reg(BIST_PASS, 16'hFFFF, 16'h3FFF, "BIST_PASS");
    expect_reg(BIST_FAIL, 16'hFFFF, 16'h0000, "BIST_FAIL");
    expect_reg(ACCESS, 16'hFFFF, 16'hFF01, "ACCESS after 256 refused accesses");

    // BIST_SELECT written 0 in a run stops it
    write_reg(BIST_CONTROL, 16'h0001);
    expect_reg(BIST_STATUS, 16'h0003, 16'h0001, "BIST_STATUS after a second START");
    #(50000.0);
    write_reg(CONTROL, 16'h0000);
    core_in_reset = 0;
    expect_reg(BIST_STATUS, 16'h0003, 16'h0000, "BIST_STATUS after BIST_SELECT fell in a run");
    expect_reg(MODE, 16'hFFFF, 16'((guard_code << 2) | 1), "MODE after BIST");
    write_reg(ACCESS, 16'h0000);
    expect_reg(ACCESS, 16'hFFFF, 16'h0000, "ACCESS after its clear");

    // the datapath acquires again on memories that BIST wrote
    receiver.abort_allowed = 0;
    receiver.resync();
    rebase_samples();
    source.running = 1;
    poll_until_measured_burst("after BIST");
    source.pause();
    check_samples_final();
    finish_checks(1);
    pass();
  endtask

  // 64QAM in manual mode, then the window tracking of the looped short case,
  // whose every pass is one sample short of whole symbols
  task automatic run_unsupported();
    logic [15:0] layer = 16'(layer_code) | 16'h0003;

    bring_up(1);
    write_reg(LAYER_MANUAL, layer);
    start_samples();
    poll_until_status(16'h0001, 30.0 * symbol_samples * 16 * adc_period, "TIMING_LOCK");

    // hold the burst open and count nothing while the layer is unsupported
    $display("[%0t] LAYER_MANUAL 0x%04h: 64QAM for 4 symbols", $time, layer);
    bursts_held = 1;
    poll_for(4.0 * symbol_samples * 16 * adc_period);
    if ((status & 16'h00B0) != 16'h0090)
      fail($sformatf("STATUS 0x%04h with 64QAM, expected unsupported and a burst without decoding", status));
    expect_reg(LAYER_ACTIVE, 16'hFFFF, 16'h8000 | layer, "LAYER_ACTIVE with 64QAM");
    expect_reg(TMCC_LAYER, 16'h4000, 16'h4000, "TMCC_LAYER.UNSUPPORTED with 64QAM");
    expect_reg(BURST_LAST, 16'hFFFF, 16'h0000, "BURST_LAST with 64QAM");
    expect_reg(SYMBOLS, 16'hFFFF, 16'h0000, "SYMBOLS with 64QAM");
    expect_reg(PACKETS, 16'hFFFF, 16'h0000, "PACKETS with 64QAM");

    // INTERLEAVE codes 4 to 7 are reserved and leave a QPSK layer unsupported
    for (int code = 4; code < 8; code++) begin
      logic [15:0] reserved = (16'(layer_code) & 16'hFF1F) | 16'(code << 5);
      $display("[%0t] LAYER_MANUAL 0x%04h: reserved INTERLEAVE code %0d", $time, reserved, code);
      write_reg(LAYER_MANUAL, reserved);
      poll_for(1.0 * symbol_samples * 16 * adc_period);
      if ((status & 16'h00B0) != 16'h0090)
        fail($sformatf("STATUS 0x%04h with INTERLEAVE code %0d, expected unsupported and a burst without decoding",
                       status, code));
      expect_reg(LAYER_ACTIVE, 16'hFFFF, 16'h8000 | reserved, "LAYER_ACTIVE with a reserved INTERLEAVE code");
      expect_reg(TMCC_LAYER, 16'h4000, 16'h4000, "TMCC_LAYER.UNSUPPORTED with a reserved INTERLEAVE code");
      expect_reg(SYMBOLS, 16'hFFFF, 16'h0000, "SYMBOLS with a reserved INTERLEAVE code");
      expect_reg(PACKETS, 16'hFFFF, 16'h0000, "PACKETS with a reserved INTERLEAVE code");
    end

    // A supported layer ends the burst. The window must then follow a slip
    // of one sample every 8 symbols, four times.
    bursts_held = 0;
    write_reg(LAYER_MANUAL, 16'(layer_code));
    poll();
    if (status[4])
      fail($sformatf("STATUS 0x%04h: UNSUPPORTED after LAYER_MANUAL went back to QPSK", status));
    status_seen = status;
    poll_until_measured_burst("after 64QAM");
    poll_for(32.0 * symbol_samples * 16 * adc_period);
    source.pause();
    check_samples_final();
    finish_checks(24);
    pass();
  endtask

  //--------------------------------------------------------------------------
  // Layer change, restart, BIST stop and frames at the rise of rst_n
  //--------------------------------------------------------------------------

  localparam string RULE_LAYER_CHANGE =
    "interface specification, Operation: a change of the layer in use takes effect at a frame start";
  localparam string RULE_RESTART =
    "interface specification, Operation: the first packet is the one whose sync byte is byte 2,447 of the first decoded frame";
  localparam string RULE_BIST_STOP =
    "interface specification, Where requests meet: BIST_SELECT written 0 while BIST runs keeps the bits of the macros already tested";
  localparam string RULE_FRAME_IN_RESET =
    "interface specification, SPI frames and rst_n: a frame is lost if rst_n is low between the fall and the rise of spi_cs_n";

  // CONTROL = 0 this many cycles after START lands 25,000 cycles into the
  // fourth group, after its 512x32, 256x64, 256x16 and 1024x16 runs
  localparam int BIST_STOP_CYCLES = 148168;
  localparam logic [15:0] BIST_PASS_AT_STOP = 16'h3F9F;

  // symbols of the stream before the first frame start
  function automatic int frame_offset();
    return (204 - first_frame_symbol) % 204;
  endfunction

  // LAYER_MANUAL written inside frame 1 for a broadcast that changes layer at
  // frame 2. Frame 1 must be delivered whole. In frame 2 only the packets
  // that its first 120 cells reach may be flagged, which are those before
  // the one whose sync byte is byte 2,447, as after a start.
  task automatic run_layer_change(int position);
    int change_code = param_int("change_modulation", 0) | (param_int("change_rate", 0) << 2);
    int first_sequence = param_int("first_packet_sequence", 0);
    int straddling;
    int needed;

    // expected packets of ts.hex: the one that starts in frame 1's last byte
    // and the 11 after it carry bytes of frame 2's first 120 cells
    straddling = first_sequence - 11 + param_int("frame_packets", 0) - 1;
    needed = straddling + 14;
    if (needed > receiver.expected_packets)
      fail($sformatf("%s holds %0d packets, %0d needed", case_name, receiver.expected_packets, needed));
    bring_up(1);
    start_samples();
    poll_until_status(16'h0001, 30.0 * symbol_samples * 16 * adc_period, "TIMING_LOCK");
    poll_until_status(16'h0027, 60.0 * symbol_samples * 16 * adc_period, "FRAME_LOCK and DECODING");
    if (source.symbols >= frame_offset() + 204)
      fail($sformatf("FRAME_LOCK after %0d symbols, not in the first frame", source.symbols));

    // write the broadcast's next layer inside frame 1
    while (source.symbols < frame_offset() + position)
      poll();
    rule = RULE_LAYER_CHANGE;
    receiver.err_first = straddling;
    receiver.err_last = straddling + 11;
    write_reg(LAYER_MANUAL, 16'(change_code));
    $display("[%0t] LAYER_MANUAL 0x%04h written at frame 1 position %0d, expected packets %0d to %0d may be flagged",
             $time, change_code, source.symbols - frame_offset(), straddling, straddling + 11);

    // every packet in order up to two past the window
    while (receiver.first_index < 0 || receiver.first_index + receiver.matched + receiver.flagged < needed) begin
      poll();
      if (source.finished && $realtime > source.last_strobe + 4.0 * symbol_samples * 16 * adc_period)
        fail($sformatf("stream ended after %0d packets in order (%0d flagged), expected packets up to %0d",
                       receiver.matched + receiver.flagged, receiver.flagged, needed - 1));
    end
    if (receiver.first_index != first_sequence)
      fail($sformatf("first packet delivered is number %0d of the stream, expected %0d", receiver.first_index,
                     first_sequence));
    $display("[%0t] frame 1 whole, %0d of the packets reached by frame 2's first 120 cells flagged, %0d in order",
             $time, receiver.flagged, receiver.matched + receiver.flagged);
    expect_reg(LAYER_ACTIVE, 16'hFFFF, 16'h8000 | 16'(change_code), "LAYER_ACTIVE in frame 2");
    rule = "";
    receiver.err_first = -1;
    receiver.err_last = -1;
    check_samples_final();
    finish_checks();
    pass();
  endtask

  // ADC codes 0 until FRAME_LOCK and DECODING have fallen, then the signal
  // again. The restart without a reset must deliver the same first packet as
  // a start after a reset.
  task automatic run_silence();
    int frames;
    int expected;
    int needed = 3;

    source.silence_start = param_int("silence_start", 0);
    source.silence_samples = param_int("silence_samples", 0);
    if (source.silence_samples == 0)
      fail($sformatf("%s/params.txt gives no silence", case_name));
    bring_up(1);
    start_samples();
    poll_until_status(16'h0001, 30.0 * symbol_samples * 16 * adc_period, "TIMING_LOCK");
    poll_until_status(16'h0027, 60.0 * symbol_samples * 16 * adc_period, "FRAME_LOCK and DECODING");

    // packets of the first start, until the silence begins
    while (source.sent < source.silence_start)
      poll();
    if (receiver.matched < 1 || receiver.first_index != param_int("first_packet_sequence", 0))
      fail($sformatf("first start: %0d packets matched from number %0d, expected some from %0d", receiver.matched,
                     receiver.first_index, param_int("first_packet_sequence", 0)));
    $display("[%0t] %0d packets before the silence, from number %0d", $time, receiver.matched, receiver.first_index);

    // take the packets of the silence unchecked
    receiver.compare = 0;
    receiver.abort_allowed = 1;
    burst_check = 0;
    while (status[2]) begin
      if (source.finished)
        fail("FRAME_LOCK did not fall in the silence");
      poll();
    end
    $display("[%0t] FRAME_LOCK fell %0d symbols into the silence", $time, source.symbols - source.silence_start / symbol_samples);
    while (status[5]) begin
      if (source.finished)
        fail("DECODING did not fall after the silence began");
      poll();
    end
    while (!status[2]) begin
      if (source.finished)
        fail("FRAME_LOCK not set again after the silence");
      poll();
    end

    // the frame in which FRAME_LOCK returned is the new first decoded frame
    frames = (int'(source.symbols) - frame_offset()) / 204;
    expected = param_int("first_packet_sequence", 0) + frames * param_int("frame_packets", 0);
    $display("[%0t] FRAME_LOCK again in frame %0d, first packet expected: number %0d", $time, frames + 1, expected);
    rule = RULE_RESTART;
    receiver.resync();
    receiver.received = 0;
    receiver.errored = 0;
    receiver.matched = 0;
    receiver.skipped = 0;
    receiver.first_index = -1;
    receiver.compare = 1;
    receiver.abort_allowed = 0;
    burst_check = 1;
    while (receiver.matched < needed) begin
      if (receiver.received > 0 && receiver.first_index < 0)
        break;
      if (source.finished && $realtime > source.last_strobe + 4.0 * symbol_samples * 16 * adc_period)
        fail($sformatf("%0d packets after the restart, %0d matched, %0d needed", receiver.received,
                       receiver.matched, needed));
      poll();
    end
    if (receiver.first_index != expected || receiver.received != receiver.matched)
      fail($sformatf("after the restart in frame %0d the first packet is %s, expected number %0d (%0d packets, %0d with ts_err)",
                     frames + 1, receiver.first_index < 0 ? "not in the stream" : $sformatf("number %0d", receiver.first_index),
                     expected, receiver.received, receiver.errored));
    $display("[%0t] restart: first packet number %0d, %0d in order", $time, receiver.first_index, receiver.matched);
    rule = "";
    source.silence_samples = 0;
    check_samples_final();
    finish_checks();
    pass();
  endtask

  localparam string RULE_DECODING_UNSUPPORTED =
    "interface specification, STATUS.DECODING: set at the frame start at which the decoders start, cleared at a frame start with an unsupported layer";
  localparam string RULE_UNSUPPORTED_FRAME =
    "interface specification, STATUS.UNSUPPORTED: a frame that takes this layer is not demodulated and gives no packets";

  // frame positions of the writes of an unsupported layer and back
  localparam int UNSUPPORTED_WRITE = 60;
  localparam int SUPPORTED_WRITE = 65;

  // LAYER_MANUAL turned to 64QAM in frame 1 while packets flow, so that frame
  // 2 is unsupported, and back in frame 2. DECODING must fall at the start of
  // frame 2 and rise at the start of frame 3, no packet may come in between,
  // and the decoders must restart at frame 3 as after a reset.
  task automatic run_layer_unsupported();
    logic [15:0] supported;
    logic [15:0] unsupported;
    int unsigned frame2;
    int unsigned frame3;
    int expected;
    int needed = 3;
    bit written_back = 0;

    new_phase();
    if (source.period_ns == 0)
      source.period_ns = adc_period;
    switch_case("layer_unsupported");
    source.loop = 0;
    supported = 16'(layer_code);
    unsupported = supported | 16'h0003;
    frame2 = frame_offset() + 204;
    frame3 = frame_offset() + 408;
    expected = param_int("first_packet_sequence", 0) + 2 * param_int("frame_packets", 0);
    bring_up(1);
    start_samples();
    poll_until_status(16'h0001, 30.0 * symbol_samples * 16 * adc_period, "TIMING_LOCK");
    poll_until_status(16'h0027, 60.0 * symbol_samples * 16 * adc_period, "FRAME_LOCK and DECODING");
    if (source.symbols >= frame2)
      fail($sformatf("FRAME_LOCK after %0d symbols, not in the first frame", source.symbols));

    // packets of frame 1, then 64QAM from frame 2 on
    while (source.symbols < frame_offset() + UNSUPPORTED_WRITE)
      poll();
    if (receiver.matched < 1 || receiver.first_index != param_int("first_packet_sequence", 0))
      fail($sformatf("frame 1: %0d packets matched from number %0d, expected some from %0d", receiver.matched,
                     receiver.first_index, param_int("first_packet_sequence", 0)));
    write_reg(LAYER_MANUAL, unsupported);
    $display("[%0t] LAYER_MANUAL 0x%04h written at frame 1 position %0d, after %0d packets", $time, unsupported,
             source.symbols - frame_offset(), receiver.matched);

    // Let the packets of frame 1 that have reached the decoders out. The
    // port may drop the rest of a packet whose bytes stop as decoding stops.
    receiver.abort_allowed = 1;
    while (source.symbols < frame2 + 5)
      poll();
    if (!status[4])
      fail($sformatf("STATUS 0x%04h at frame 2 position 5: UNSUPPORTED clear with LAYER_MANUAL 0x%04h", status,
                     unsupported));
    wait_ts_idle();
    $display("[%0t] frame 2 position %0d: %0d packets of frame 1 delivered, from number %0d", $time,
             source.symbols - frame2, receiver.matched, receiver.first_index);
    receiver.resync();
    receiver.received = 0;
    receiver.errored = 0;
    receiver.matched = 0;
    receiver.skipped = 0;
    receiver.first_index = -1;
    receiver.abort_allowed = 0;

    // frame 2 neither decoded nor delivered, with the layer supported again inside it
    while (source.symbols < frame3 + 2) begin
      if (source.symbols >= frame2 + SUPPORTED_WRITE && !written_back) begin
        write_reg(LAYER_MANUAL, supported);
        written_back = 1;
        $display("[%0t] LAYER_MANUAL 0x%04h written at frame 2 position %0d", $time, supported,
                 source.symbols - frame2);
      end
      poll();
      if (status[5]) begin
        rule = RULE_DECODING_UNSUPPORTED;
        fail($sformatf("STATUS 0x%04h at frame 2 position %0d: DECODING set in a frame that took LAYER_MANUAL 0x%04h",
                       status, source.symbols - frame2, unsupported));
      end
      // A packet before the frame 3 restart breaks the restart rule once the
      // layer is supported again.
      if (receiver.received > 0) begin
        rule = written_back ? RULE_RESTART : RULE_UNSUPPORTED_FRAME;
        fail($sformatf("packet on the TS port at frame 2 position %0d, in a frame that took LAYER_MANUAL 0x%04h (%s)",
                       source.symbols - frame2, unsupported,
                       receiver.first_index < 0 ? "not in the stream" : $sformatf("number %0d", receiver.first_index)));
      end
    end

    // the restart at frame 3 as after a reset
    rule = RULE_RESTART;
    while (receiver.received == 0) begin
      if (source.finished && $realtime > source.last_strobe + 4.0 * symbol_samples * 16 * adc_period)
        fail("no packet after the layer was supported again");
      poll();
    end
    if (receiver.first_index != expected || receiver.errored > 0)
      fail($sformatf("after the restart in frame 3 the first packet is %s, expected number %0d, with ts_err %0d",
                     receiver.first_index < 0 ? "not in the stream" : $sformatf("number %0d", receiver.first_index),
                     expected, receiver.errored));
    if (!status[5]) begin
      rule = RULE_DECODING_UNSUPPORTED;
      fail($sformatf("STATUS 0x%04h at the first packet of frame 3: DECODING clear", status));
    end
    rule = RULE_RESTART;
    while (receiver.matched < needed) begin
      if (source.finished && $realtime > source.last_strobe + 4.0 * symbol_samples * 16 * adc_period)
        fail($sformatf("%0d packets after the restart, %0d matched, %0d needed", receiver.received,
                       receiver.matched, needed));
      poll();
    end
    if (receiver.received != receiver.matched)
      fail($sformatf("after the restart %0d packets received, %0d matched in order", receiver.received, receiver.matched));
    $display("[%0t] restart at frame 3: first packet number %0d, %0d in order", $time, receiver.first_index,
             receiver.matched);
    rule = "";

    // UNSUPPORTED was seen on purpose
    status_seen = status;
    source.pause();
    check_samples_final();
    finish_checks(0);
    switch_case("short");
    source.loop = 1;
    pass();
  endtask

  // BIST stopped in its fourth group keeps the results of the first three
  // groups and of the macros of the fourth that have finished
  task automatic run_bist_stop();
    realtime start;
    realtime frame_end;

    bring_up(1);
    write_reg(CONTROL, BIST_SELECT);
    core_in_reset = 1;
    receiver.abort_allowed = 1;
    write_reg(BIST_CONTROL, 16'h0001);
    start = host.last_rise;
    expect_reg(BIST_STATUS, 16'h0003, 16'h0001, "BIST_STATUS after START");

    // place the last spi_sclk edge of the stop the given cycles after START's
    frame_end = start + BIST_STOP_CYCLES * period_ns;
    #(frame_end - 3150.0 - $realtime);
    write_reg(CONTROL, 16'h0000);
    if (host.last_rise - frame_end > 0.01 || frame_end - host.last_rise > 0.01)
      fail($sformatf("BIST stop frame ended at %s, aimed at %s", ns(host.last_rise), ns(frame_end)));
    core_in_reset = 0;
    $display("[%0t] BIST stopped %0d cycles after START", $time, BIST_STOP_CYCLES);
    rule = RULE_BIST_STOP;
    expect_reg(BIST_STATUS, 16'h0003, 16'h0000, "BIST_STATUS after a stop in the fourth group");
    expect_reg(BIST_PASS, 16'hFFFF, BIST_PASS_AT_STOP, "BIST_PASS after a stop in the fourth group");
    expect_reg(BIST_FAIL, 16'hFFFF, 16'h0000, "BIST_FAIL after a stop in the fourth group");
    rule = "";
    receiver.abort_allowed = 0;
    pass();
  endtask

  // one frame with spi_cs_n 'offset' after the rise of rst_n, which ends 11
  // clk cycles of reset that rose 'phase' clk periods after a clk edge
  bit miso_low = 0;

  always @(posedge spi_miso)
    if (miso_low)
      fail("spi_miso high in a frame begun while rst_n was low");

  task automatic frame_at_rise(input logic [31:0] tx, input realtime offset, input real phase,
                               output logic [31:0] rx);
    host.idle_gap();
    @(posedge clk);
    #(phase * period_ns);
    fork
      begin
        hold_reset(11 * period_ns);
        release_reset();
      end
      begin
        #(11 * period_ns + offset);
        miso_low = offset < 0;
        host.transfer(tx, rx, 32, offset < 0 ? 85.0 - offset : 85.0);
        miso_low = 0;
      end
    join
    samples_check = 0;
  endtask

  task automatic run_frame_at_reset();
    real phases_of_clk[3] = '{0.1, 0.5, 0.9};
    logic [31:0] rx;

    bring_up(1);
    foreach (phases_of_clk[i]) begin
      $display("[%0t] spi_cs_n 2 ns before the rise of rst_n, %0.1f clk periods after a clk edge", $time,
               phases_of_clk[i]);
      rule = RULE_FRAME_IN_RESET;

      // a read of VERSION is lost
      frame_at_rise({1'b1, VERSION, 24'h000000}, -2.0, phases_of_clk[i], rx);
      if (rx != 0)
        fail($sformatf("read of VERSION begun 2 ns before the rise of rst_n returned 0x%08h", rx));

      // a write of AGC_CONFIG is lost
      frame_at_rise({1'b0, AGC_CONFIG, 8'h00, 16'h1155}, -2.0, phases_of_clk[i], rx);
      expect_reg(AGC_CONFIG, 16'hFFFF, 16'h2200, "AGC_CONFIG after a write begun 2 ns before the rise of rst_n");
      expect_reg(ACCESS, 16'hFFFF, 16'h0000, "ACCESS after a frame lost to rst_n");
      rule = "";

      // frames 2 ns after the rise are accepted
      frame_at_rise({1'b1, VERSION, 24'h000000}, 2.0, phases_of_clk[i], rx);
      if (rx != 32'h00010100)
        fail($sformatf("read of VERSION begun 2 ns after the rise of rst_n returned 0x%08h", rx));
      frame_at_rise({1'b0, AGC_CONFIG, 8'h00, 16'h1156}, 2.0, phases_of_clk[i], rx);
      expect_reg(AGC_CONFIG, 16'hFFFF, 16'h1156, "AGC_CONFIG written 2 ns after the rise of rst_n");
    end
    write_reg(AGC_CONFIG, 16'h2200);
    pass();
  endtask

  //--------------------------------------------------------------------------
  // Window end and acquisition on a settling input
  //--------------------------------------------------------------------------

  localparam string RULE_WINDOW_END =
    "interface specification, Operation: on a channel of one path the FFT window ends with the symbol's last sample";
  localparam string RULE_ACQUIRE =
    "integration notes, Reset, step 4: after MODE.GUARD is written the core acquires";

  // symbol ends checked on each looped case
  localparam int WINDOW_CHECKS = 24;

  // time constant of the tuner's RC filter on agc_pwm
  localparam real TUNER_TAU_NS = 100000.0;

  // watchdog time of the tests that load their own cases, in symbols of 640 samples,
  // and of those that play them at the tuner's rate
  int own_case_symbols = 0;
  int own_case_symbols_real = 0;

  // Tuner gain, spanning tuner_range_db over the pulse density of agc_pwm
  // and giving tuner_scale at a density of 1/2
  bit tuner_on = 0;
  real tuner_density = 0.5;
  real tuner_scale = 1.0;
  real tuner_range_db = 40.0;

  always @(posedge clk)
    if (tuner_on) begin
      tuner_density += (real'(agc_pwm) - tuner_density) * period_ns / TUNER_TAU_NS;
      if (clk_cycles % 16 == 0)
        source.gain = tuner_scale * 10.0 ** (tuner_range_db * (tuner_density - 0.5) / 20.0);
    end

  // Hold the samples back before and after the last one of the next symbol.
  // A burst starts one adc_clk period and about 21 clk cycles after the
  // window's last sample is taken, and a STATUS read lands at least 750 ns
  // into its frame, so a read during a hold shows whether the window has
  // ended. The burst of the symbol before has ended by then, because a
  // symbol is longer than 12,000 cycles at any sample rate of the bench.
  task automatic check_window_end(int slack);
    int unsigned start = source.symbols;
    int unsigned symbol;
    int unsigned boundary;

    // start from a symbol end, so that the next one is a whole symbol ahead
    wait (source.symbols != start);
    symbol = source.pass_symbols + 1;
    if (source.loop && symbol > case_symbols) begin
      wait (source.pass_sent < symbol_samples);
      symbol = 1;
    end
    boundary = source.sent - source.pass_sent + source.symbol_boundary(symbol);

    // all but the last sample
    source.hold_at = boundary - 1 - slack;
    wait (source.sent == source.hold_at);
    poll();
    if (read_lo < source.last_strobe + adc_period + BURST_DELAY_MAX * period_ns)
      fail("STATUS read too soon after the held sample");
    if (status[7])
      fail($sformatf("a burst started with the samples held %0d before the last of symbol %0d, so the FFT window ends early",
                     1 + slack, source.symbols + 1));

    // up to the last sample
    source.hold_at = boundary + slack;
    wait (source.sent == source.hold_at);
    poll();
    if (read_lo < source.last_strobe + adc_period + BURST_DELAY_MAX * period_ns)
      fail("STATUS read too soon after the held sample");
    if (!status[7])
      fail($sformatf("no burst with the samples held %0d after the last of symbol %0d, so the FFT window ends late",
                     slack, source.symbols));
    source.hold_at = '1;
    $display("[%0t] window ends with sample %0d, the last of symbol %0d%s", $time, boundary, source.symbols,
             slack > 0 ? $sformatf(", within %0d", slack) : "");
  endtask

  // A clean path at guard 1/4 and 1/8, where the window must stay at the
  // symbol end once the timing is found
  task automatic run_window_guard();
    string names[2] = '{"window_quarter", "window_eighth"};

    foreach (names[i]) begin
      new_phase();
      if (source.period_ns == 0)
        source.period_ns = adc_period;
      switch_case(names[i]);
      source.loop = 1;
      early_samples = LATE_SAMPLES;
      bring_up(1);
      start_samples();
      poll_until_status(16'h0001, 30.0 * symbol_samples * 16 * adc_period, "TIMING_LOCK");
      poll_until_measured_burst("after TIMING_LOCK");

      // every symbol end from here on
      rule = RULE_WINDOW_END;
      for (int check = 0; check < WINDOW_CHECKS; check++)
        check_window_end(0);
      rule = "";
      $display("[%0t] %s: window at the symbol end for %0d symbols after TIMING_LOCK", $time, names[i], WINDOW_CHECKS);
      source.pause();
      check_samples_final();
      finish_checks(1);
    end
    switch_case("short");
    source.loop = 1;
    pass();
  endtask

  // Play a case from rst_n at its own level and DC offset, through the tuner
  // when it gives a range. The frame start comes after the level has
  // settled, so the receiver must lock in the first frame, end the window at
  // the symbol end, remove the offset and deliver the packets clean.
  task automatic acquire_case(string name, int packets);
    int unsigned frame_start;
    int unsigned reported = 0;

    new_phase();
    if (source.period_ns == 0)
      source.period_ns = adc_period;
    switch_case(name);
    source.loop = 0;
    early_samples = LATE_SAMPLES;
    frame_start = (204 - first_frame_symbol) % 204;
    bring_up(1);
    tuner_scale = param_real("level_codes", 0.0) / param_real("rms_codes", 1.0);
    tuner_range_db = param_real("tuner_range_db", 0.0);
    tuner_density = 0.5;
    tuner_on = params.exists("tuner_range_db");
    source.gain = tuner_scale;
    source.dc_i = param_int("dc_i", 0);
    source.dc_q = param_int("dc_q", 0);
    $display("[%0t] %s: %0.0f codes RMS%s, DC %0d and %0d codes, frame start at symbol %0d", $time, name,
             param_real("level_codes", 0.0), tuner_on ? " at AGC_LEVEL 0x800" : "", source.dc_i, source.dc_q,
             frame_start);
    start_samples();

    // lock and decoding in the first frame
    rule = RULE_ACQUIRE;
    while ((status & 16'h0027) != 16'h0027) begin
      if (source.symbols > frame_start + 40)
        fail($sformatf("%s: STATUS 0x%04h 40 symbols after the first frame start, expected timing, freq and frame lock and decoding",
                       name, status));
      if (source.symbols >= reported + 4) begin
        reported = source.symbols;
        $display("[%0t] %s: input %0.0f codes RMS after %0d symbols", $time, name,
                 param_real("rms_codes", 0.0) * source.gain, source.symbols);
      end
      poll();
    end
    check_offset();
    rule = RULE_WINDOW_END;
    for (int check = 0; check < 4; check++)
      check_window_end(source.sample_ratio == 1.0 ? 0 : 1);

    // clean packets from the first one
    rule = RULE_ACQUIRE;
    while (receiver.matched < packets) begin
      if (receiver.errored > 0)
        fail($sformatf("%s: packet with ts_err after acquisition (%0d received)", name, receiver.received));
      if (source.finished && $realtime > source.last_strobe + 4.0 * symbol_samples * 16 * adc_period)
        fail($sformatf("%s: %0d packets matched, %0d needed (%0d received)", name, receiver.matched, packets,
                       receiver.received));
      poll();
    end
    if (packets > 0 && receiver.first_index != param_int("first_packet_sequence", 0))
      fail($sformatf("%s: first packet delivered is number %0d of the stream, expected %0d", name,
                     receiver.first_index, param_int("first_packet_sequence", 0)));
    rule = "";
    $display("[%0t] %s: locked in the first frame, %0d packets clean", $time, name, receiver.matched);
    tuner_on = 0;
    source.gain = 1.0;
    source.dc_i = 0;
    source.dc_q = 0;
    source.pause();
    check_samples_final();
    finish_checks();
  endtask

  task automatic run_acquire_settle();
    acquire_case("acquire_agc", 1);
    acquire_case("acquire_dc", 2);
    switch_case("short");
    source.loop = 1;
    pass();
  endtask

  localparam string RULE_WINDOW_ECHO =
    "interface specification, Operation: with a second path inside the guard of less than 5/3 of the first's power the window ends at most G samples before and at most 2 samples after the first path's last sample";
  localparam string RULE_ECHO_PACKETS =
    "interface specification, Operation: from the one whose sync byte is byte 2,447 of the first decoded frame on, the packets decoded from cells after acquisition are valid";

  // Hold the samples back around the end of every symbol in turn, as
  // check_window_end does for one, and allow the window to end from 'early'
  // samples before to 'late' samples after the symbol's last sample, which
  // is the first path's. The file is not looped.
  task automatic check_window_span(int early, int late, int unsigned last_symbol);
    int unsigned symbol = source.symbols + 1;
    int unsigned boundary;
    int unsigned checked = 0;
    int unsigned probe;

    if (source.symbol_boundary(symbol) < source.sent + early + 4)
      symbol++;
    for (; symbol <= last_symbol; symbol++) begin
      boundary = source.symbol_boundary(symbol);

      // all but the last early + 1 samples
      source.hold_at = boundary - 1 - early;
      wait (source.sent == source.hold_at);
      poll();
      if (read_lo < source.last_strobe + adc_period + BURST_DELAY_MAX * period_ns)
        fail("STATUS read too soon after the held sample");
      if (status[7])
        fail($sformatf("a burst started with the samples held %0d before the last of symbol %0d, so the FFT window ends more than %0d samples before the first path's last sample",
                       1 + early, symbol, early));

      // up to 'late' samples after the last
      source.hold_at = boundary + late;
      wait (source.sent == source.hold_at);
      poll();
      if (read_lo < source.last_strobe + adc_period + BURST_DELAY_MAX * period_ns)
        fail("STATUS read too soon after the held sample");

      // Step on one sample at a time to the burst, so that the failure
      // gives how late the window ends.
      if (!status[7]) begin
        probe = boundary + late;
        while (!status[7] && probe < boundary + 4 * guard_samples && probe + 1 < param_int("samples", 0)) begin
          probe++;
          source.hold_at = probe;
          wait (source.sent == source.hold_at);
          poll();
        end
        source.hold_at = '1;
        if (status[7])
          fail($sformatf("no burst with the samples held %0d after the last of symbol %0d, %0d symbols after TIMING_LOCK: the FFT window ends %0d samples after the first path's last sample",
                         late, symbol, checked, probe - boundary));
        fail($sformatf("no burst within %0d samples after the last of symbol %0d", probe - boundary, symbol));
      end
      checked++;
      if (checked <= 2 || checked % 20 == 0)
        $display("[%0t] window of symbol %0d ends within %0d before and %0d after the first path's last sample, %0d symbols checked",
                 $time, symbol, early, late, checked);
    end
    source.hold_at = '1;
    $display("[%0t] window at the first path for %0d symbols, up to symbol %0d", $time, checked, last_symbol);
  endtask

  // A second path inside the guard, weaker than 5/3 of the first, from
  // rst_n. From TIMING_LOCK on the window must end at the first path at every
  // symbol, and with packets set every packet delivered must be clean.
  task automatic run_window_echo(string name, bit packets = 1);
    realtime drain;

    new_phase();
    if (source.period_ns == 0)
      source.period_ns = adc_period;
    switch_case(name);
    source.loop = 0;
    bring_up(1);
    start_samples();
    poll_until_status(16'h0001, 30.0 * symbol_samples * 16 * adc_period, "TIMING_LOCK");
    $display("[%0t] %s: TIMING_LOCK after %0d symbols, frame start at symbol %0d", $time, name, source.symbols,
             frame_offset());

    // every symbol end but the file's last two
    rule = RULE_WINDOW_ECHO;
    check_window_span(guard_samples, int'(LATE_SAMPLES), case_symbols - 2);

    // packets from the first one clean
    if (packets) begin
      rule = RULE_ECHO_PACKETS;
      drain = 4.0 * symbol_samples * 16 * adc_period;
      while (receiver.matched < packets_needed) begin
        if (receiver.errored > 0)
          fail($sformatf("%s: packet %0d of the TS port has ts_err (%0d matched before it)", name, receiver.received,
                         receiver.matched));
        if (source.finished && $realtime > source.last_strobe + drain)
          fail($sformatf("%s: %0d packets matched, %0d needed (%0d received, %0d with ts_err)", name,
                         receiver.matched, packets_needed, receiver.received, receiver.errored));
        poll();
      end
      if (receiver.first_index != param_int("first_packet_sequence", 0) || receiver.errored > 0)
        fail($sformatf("%s: first packet delivered is number %0d of the stream, expected %0d, and %0d with ts_err", name,
                       receiver.first_index, param_int("first_packet_sequence", 0), receiver.errored));
      rule = "";
      $display("[%0t] %s: %0d packets clean from number %0d", $time, name, receiver.matched, receiver.first_index);
    end
    else
      $display("[%0t] %s: window checked, packets not checked", $time, name);
    source.pause();
    check_samples_final();
    finish_checks(0);
    switch_case("short");
    source.loop = 1;
    pass();
  endtask

  // Play a window_echo case at the tuner's sample rate, and give the next
  // phase of the run its own rate back
  task automatic run_window_echo_real(string name, bit packets);
    realtime period = adc_period;

    adc_period = ADC_PERIOD_REAL;
    source.period_ns = adc_period;
    $display("[%0t] %s: adc_clk %0.3f ns", $time, name, adc_period);
    run_window_echo(name, packets);
    adc_period = period;
    source.period_ns = adc_period;
  endtask

  //--------------------------------------------------------------------------
  // Integer offset beside the neighbouring segments
  //--------------------------------------------------------------------------

  localparam string RULE_NEIGHBOURS =
    "interface specification, STATUS, FREQ_LOCK: bins that no trial reaches give no vote, so the carriers of a neighbouring segment that the tuner passes there do not move the decision";

  // The decision falls after a symbol's burst and STATUS is read every 3.5 us,
  // under 8 samples, so the same decision is seen within a poll or two in
  // every case. A decision one symbol later is 528 samples late at guard 1/32.
  localparam int NEIGHBOUR_SLACK_SAMPLES = 64;

  // Play a case from rst_n until FREQ_LOCK, and give the samples sent by
  // then and the integer field of FREQ_OFFSET
  task automatic lock_frequency(string name, output int unsigned samples, output int whole);
    logic [15:0] offset;

    new_phase();
    if (source.period_ns == 0)
      source.period_ns = adc_period;
    switch_case(name);
    source.loop = 0;
    bring_up(1);
    start_samples();
    while (!status[1]) begin
      if (source.finished)
        fail($sformatf("%s: FREQ_LOCK not set within the %0d symbols of the case (STATUS 0x%04h)", name,
                       case_symbols, status));
      poll();
    end
    samples = source.sent;
    read_reg(FREQ_OFFSET, offset);
    whole = int'($signed(offset[4:0]));
    $display("[%0t] %s: FREQ_LOCK after %0d samples (symbol %0d), FREQ_OFFSET 0x%04h, integer %0d", $time, name,
             samples, source.symbols, offset, whole);
    source.pause();
  endtask

  // The same segment without and with the carriers of its neighbours, whose
  // bins lie outside every trial of the search. Steady carriers would vote
  // for the trial at their bin and turning ones against it.
  task automatic run_neighbours();
    string names[2] = '{"neighbours_steady", "neighbours_turning"};
    int unsigned clean_samples;
    int unsigned samples;
    int clean_whole;
    int whole;

    // lock without the neighbours
    lock_frequency("neighbours_clean", clean_samples, clean_whole);

    // lock with them, on the same segment and noise
    foreach (names[i]) begin
      rule = RULE_NEIGHBOURS;
      lock_frequency(names[i], samples, whole);
      $display("[%0t] %s: FREQ_LOCK %0d samples after the case without neighbours, integer offset %0d", $time,
               names[i], int'(samples) - int'(clean_samples), whole);
      if (samples > clean_samples + NEIGHBOUR_SLACK_SAMPLES || samples + NEIGHBOUR_SLACK_SAMPLES < clean_samples)
        fail($sformatf("%s: FREQ_LOCK after %0d samples, %0d without the neighbouring segments", names[i],
                       samples, clean_samples));
      if (whole != clean_whole || whole != int'(offset_carriers))
        fail($sformatf("%s: integer offset %0d, %0d without the neighbouring segments, case offset %0.3f",
                       names[i], whole, clean_whole, offset_carriers));
      rule = "";
    end
    pass();
  endtask

  //--------------------------------------------------------------------------
  // Run selection and watchdog
  //--------------------------------------------------------------------------

  // stream the next data case of a chained run from its start
  task automatic switch_case(string name);
    source.pause();
    if (source.file != 0)
      $fclose(source.file);
    source.finished = 0;
    source.sent = 0;
    source.pass_sent = 0;
    source.pass_symbols = 0;
    source.symbols = 0;
    source.symbol_end.delete();
    params.delete();
    load_case(name);
    receiver.resync();
    receiver.received = 0;
    receiver.errored = 0;
    receiver.aborted = 0;
    receiver.matched = 0;
    receiver.skipped = 0;
    receiver.first_index = -1;
    receiver.first_match_time = 0;
    receiver.last_packet_end = 0;
    packets_needed = deliverable;
    samples_check = 0;
    $display("[%0t] case %s: %0d packets needed", $time, name, packets_needed);
  endtask

  // clear the monitor between phases of one run
  task automatic new_phase();
    reset_monitor();
    bursts_started = 0;
    bursts_checked = 0;
    burst_checked_max = 0;
    burst_last_max = 0;
    burst_max_floor = 0;
    bursts_held = 0;
    status = 0;
    status_seen = 0;
    refused_accesses = 0;
    core_in_reset = 0;
    receiver.abort_allowed = 0;
  endtask

  // Run the tests in processes of their own
  // The simulator inlines every task into the process that calls it, and one
  // process with all the tests gives a C++ function that takes the compiler
  // most of an hour. Each process below is a function of its own.
  int handed_test = 0;

  task automatic hand_off(int test);
    handed_test = test;
    wait (handed_test == 0);
  endtask

  // window_guard
  initial forever begin
    wait (handed_test == 1);
    run_window_guard();
    handed_test = 0;
  end

  // acquire_settle
  initial forever begin
    wait (handed_test == 2);
    run_acquire_settle();
    handed_test = 0;
  end

  // layer_change_a
  initial forever begin
    wait (handed_test == 3);
    run_layer_change(84);
    handed_test = 0;
  end

  // layer_change_b
  initial forever begin
    wait (handed_test == 4);
    run_layer_change(95);
    handed_test = 0;
  end

  // silence
  initial forever begin
    wait (handed_test == 5);
    run_silence();
    handed_test = 0;
  end

  // bist_stop
  initial forever begin
    wait (handed_test == 6);
    run_bist_stop();
    handed_test = 0;
  end

  // frame_at_reset
  initial forever begin
    wait (handed_test == 7);
    run_frame_at_reset();
    handed_test = 0;
  end

  // offset2
  initial forever begin
    wait (handed_test == 8);
    run_offset();
    handed_test = 0;
  end

  // reset_pin
  initial forever begin
    wait (handed_test == 9);
    run_reset_pin();
    handed_test = 0;
  end

  // reset_core
  initial forever begin
    wait (handed_test == 10);
    run_reset_core();
    handed_test = 0;
  end

  // reset_sample
  initial forever begin
    wait (handed_test == 11);
    run_reset_sample();
    handed_test = 0;
  end

  // meet
  initial forever begin
    wait (handed_test == 12);
    run_meet();
    handed_test = 0;
  end

  // bist
  initial forever begin
    wait (handed_test == 13);
    run_bist();
    handed_test = 0;
  end

  // unsupported
  initial forever begin
    wait (handed_test == 14);
    run_unsupported();
    handed_test = 0;
  end

  // window_echo_quarter
  initial forever begin
    wait (handed_test == 15);
    run_window_echo("window_echo_quarter");
    handed_test = 0;
  end

  // window_echo_sixteenth
  initial forever begin
    wait (handed_test == 16);
    run_window_echo("window_echo_sixteenth");
    handed_test = 0;
  end

  // window_echo_turned
  initial forever begin
    wait (handed_test == 19);
    run_window_echo("window_echo_turned");
    handed_test = 0;
  end

  // window_echo_strong
  initial forever begin
    wait (handed_test == 20);
    run_window_echo_real("window_echo_strong", 1);
    handed_test = 0;
  end

  // window_echo_far
  initial forever begin
    wait (handed_test == 21);
    run_window_echo_real("window_echo_far", 0);
    handed_test = 0;
  end

  // layer_unsupported
  initial forever begin
    wait (handed_test == 17);
    run_layer_unsupported();
    handed_test = 0;
  end

  // neighbours
  initial forever begin
    wait (handed_test == 18);
    run_neighbours();
    handed_test = 0;
  end

  initial begin
    realtime limit;
    string rest;
    int comma;
    void'($value$plusargs("test=%s", test_name));

    // A run may chain looped-case tests, separated by commas, to save the
    // bench's run count. Each phase starts from its own rst_n.
    rest = test_name;
    while (rest.len() > 0) begin
      comma = -1;
      for (int i = 0; i < rest.len(); i++)
        if (rest[i] == ",") begin
          comma = i;
          break;
        end
      if (comma < 0) begin
        phases.push_back(rest);
        rest = "";
      end
      else begin
        phases.push_back(rest.substr(0, comma - 1));
        rest = rest.substr(comma + 1, rest.len() - 1);
      end
    end
    foreach (phases[i])
      case (phases[i])
        "workload", "qpsk_r23", "qam16_r78", "offset2", "window_move", "qam16_r34", "qam16_r34_low_snr",
        "sfo_plus", "sfo_minus", "echo_strong", "frame_two", "tmcc_notch", "layer_change_a", "layer_change_b",
        "silence": begin
          if (source.loop)
            fail($sformatf("data test %s cannot follow a looped-case test", phases[i]));
          if (i == 0)
            case_name = phases[i];
        end
        // These runs restart their case file whenever it ends, so their length
        // is set by the run and not by the case.
        "reset_pin", "reset_core", "reset_sample", "meet", "bist", "unsupported", "bist_stop",
        "frame_at_reset": begin
          if (i > 0 && case_name != "short")
            fail($sformatf("looped-case test %s cannot follow a data test", phases[i]));
          case_name = "short";
          source.loop = 1;
        end
        // These play cases of their own and leave the short case loaded.
        "window_guard", "acquire_settle", "window_echo_quarter", "window_echo_sixteenth",
        "window_echo_turned", "window_echo_strong", "window_echo_far", "layer_unsupported": begin
          if (i > 0 && case_name != "short")
            fail($sformatf("looped-case test %s cannot follow a data test", phases[i]));
          case_name = "short";
          source.loop = 1;
          case (phases[i])
            "window_guard": own_case_symbols += 120;
            "acquire_settle": own_case_symbols += 240;
            "window_echo_quarter": own_case_symbols += 190;
            "window_echo_sixteenth": own_case_symbols += 170;
            "window_echo_turned": own_case_symbols += 160;
            "window_echo_strong": own_case_symbols_real += 100;
            "window_echo_far": own_case_symbols_real += 60;
            default: own_case_symbols += 420;
          endcase
        end
        // This one plays cases of its own and may follow a data test.
        "neighbours": begin
          if (i == 0)
            case_name = "neighbours_clean";
          own_case_symbols += 80;
        end
        default: fail($sformatf("unknown test %s", phases[i]));
      endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    adc_period = ADC_PERIOD_FAST;
    // Run the sample port at the tuner's rate throughout, for power
    if ($test$plusargs("adc_real"))
      adc_period = ADC_PERIOD_REAL;
    if (case_name != "")
      load_case(case_name);
    packets_needed = deliverable;
    if (case_packets != deliverable)
      $display("case %s: %0d packets in params.txt, %0d deliverable from %0d samples", case_name, case_packets,
               deliverable, param_int("samples", 0));
    // Guard 1/4 and the long echo need only a few packets, and the next
    // packet serves the CORE_RESET in a packet.
    if (phases[0] == "qam16_r78" && packets_needed > 3)
      packets_needed = 3;
    void'($value$plusargs("packets=%d", packets_needed));
    $display("test %s: case %s, clk %0.3f ns, adc_clk %0.3f ns, %0d packets needed", test_name, case_name,
             period_ns, adc_period, packets_needed);

    // watchdog from the length of the case
    limit = phases.size() * ((source.loop ? 80 : case_symbols) + 10) * symbol_samples * 16.0 *
            (test_name == "workload" ? ADC_PERIOD_REAL : adc_period) +
            own_case_symbols * 640 * 16.0 * adc_period + own_case_symbols_real * 640 * 16.0 * ADC_PERIOD_REAL + 5e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog at %s", ns($realtime)));
      end
    join_none

    for (phase = 0; phase < phases.size(); phase++) begin
      $display("[%0t] phase %s", $time, phases[phase]);
      new_phase();
      if (phase > 0 && !source.loop && phases[phase] != "neighbours")
        switch_case(phases[phase]);
      case (phases[phase])
        "workload": run_data(1, 1);
        "qpsk_r23", "window_move", "qam16_r34", "sfo_plus", "sfo_minus", "echo_strong", "frame_two",
        "tmcc_notch": run_data(1, 0);
        // The model corrects one to eight bytes a packet in this case at 23 dB.
        "qam16_r34_low_snr": begin
          corrected_per_packet = 8;
          run_data(1, 0);
        end
        "qam16_r78": run_data(1, 0, 1);
        "offset2": hand_off(8);
        "reset_pin": hand_off(9);
        "reset_core": hand_off(10);
        "reset_sample": hand_off(11);
        "meet": hand_off(12);
        "bist": hand_off(13);
        "unsupported": hand_off(14);
        "window_echo_quarter": hand_off(15);
        "window_echo_sixteenth": hand_off(16);
        "window_echo_turned": hand_off(19);
        "window_echo_strong": hand_off(20);
        "window_echo_far": hand_off(21);
        "layer_unsupported": hand_off(17);
        "neighbours": hand_off(18);
        "window_guard": hand_off(1);
        "acquire_settle": hand_off(2);
        // LAYER_MANUAL written at frame 1 positions 84 and 95
        "layer_change_a": hand_off(3);
        "layer_change_b": hand_off(4);
        "silence": hand_off(5);
        "bist_stop": hand_off(6);
        "frame_at_reset": hand_off(7);
        default: ;
      endcase
    end
    fail("run ended without a verdict");
  end

endmodule
