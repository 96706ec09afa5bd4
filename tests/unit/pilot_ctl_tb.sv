// Pilot control testbench

`timescale 1ns / 1ps

module pilot_ctl_tb;

  localparam int  BINS = 512;
  localparam int  CARRIERS = 433;
  localparam int  FRAME = 204;
  localparam int  MAX_SYMBOLS = 400;
  localparam int  TAG_WINDOW = 20;
  localparam real PI = 3.141592653589793;

  // Run settings
  int    offset = 0;
  string case_name = "layer_a";
  string case_dir = "tests/cases/unit";
  bit    manual = 1'b0;
  int    manual_layer = 37;
  int    guard = 16;
  int    period = 2000;
  real   snr_db = 20.0;
  real   amplitude = 1100.0;
  real   echo_gain = 0.45;
  int    echo_delay = 3;
  int    reset_symbol = -1;
  int    seed = 1;

  // Case
  int           first_position = -1;
  int           symbols = 0;
  int           tmcc_layer = -1;
  int           tmcc_unsupported = -1;
  logic [865:0] carrier_class [MAX_SYMBOLS];
  logic [3:0]   tmcc_sign [MAX_SYMBOLS];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.593 clk = ~clk;

  // Unit ports
  logic        fft_out_valid = 1'b0;
  logic [8:0]  fft_out_bin = '0;
  logic [15:0] fft_out_re = '0;
  logic [15:0] fft_out_im = '0;
  logic        fft_done = 1'b0;
  logic        cfg_manual;
  logic [7:0]  cfg_layer;
  logic [4:0]  int_offset;
  logic        int_offset_valid;
  logic        sym_tag_valid;
  logic [7:0]  sym_tag;
  logic        sym_tag_locked;
  logic [7:0]  tmcc_params;
  logic        tmcc_valid;
  logic        unsupported;
  logic [7:0]  layer_active;
  logic        layer_active_valid;
  logic        frame_lock;

  pilot_ctl u_pilot_ctl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .fft_out_valid      (fft_out_valid),
    .fft_out_bin        (fft_out_bin),
    .fft_out_re         (fft_out_re),
    .fft_out_im         (fft_out_im),
    .fft_done           (fft_done),
    .fe_sym_end         (1'b0),
    .fe_slip            (2'd0),
    .timing_lock        (1'b0),
    .cfg_manual         (cfg_manual),
    .cfg_layer          (cfg_layer),
    .int_offset         (int_offset),
    .int_offset_valid   (int_offset_valid),
    .sym_tag_valid      (sym_tag_valid),
    .sym_tag            (sym_tag),
    .sym_tag_locked     (sym_tag_locked),
    .tmcc_params        (tmcc_params),
    .tmcc_valid         (tmcc_valid),
    .unsupported        (unsupported),
    .layer_active       (layer_active),
    .layer_active_valid (layer_active_valid),
    .frame_lock         (frame_lock)
  );

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("pilot_ctl_tb: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int position(int symbol);
    return (first_position + symbol) % FRAME;
  endfunction

  function automatic int expected_layer();
    return manual ? manual_layer : tmcc_layer;
  endfunction

  // Demodulate QPSK and 16QAM only
  function automatic bit expected_unsupported();
    return (expected_layer() % 4 != 1) && (expected_layer() % 4 != 2);
  endfunction

  // Draw noise and data from a seeded generator
  logic [31:0] random_state;

  function automatic real uniform();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (real'(random_state) + 1.0) / 4294967297.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  function automatic logic [15:0] quantize(real value);
    real rounded;
    rounded = (value >= 0.0) ? value + 0.5 : value - 0.5;
    if (rounded > 32767.0) begin
      return 16'sd32767;
    end
    if (rounded < -32768.0) begin
      return 16'h8000;
    end
    return 16'($rtoi(rounded));
  endfunction

  // Observations
  int     done_symbol = -1;
  longint done_cycle [MAX_SYMBOLS];
  bit     tag_seen [MAX_SYMBOLS];
  int     tag_value [MAX_SYMBOLS];
  bit     tag_locked [MAX_SYMBOLS];
  int     offset_symbol = -1;
  longint lock_cycle = -1;
  int     lock_symbol = -1;
  longint tmcc_cycle = -1;
  int     tmcc_symbol = -1;
  bit     was_locked = 1'b0;
  bit     was_tmcc = 1'b0;

  // Reset in mid-traffic, with every control output checked while it is held
  int epoch_symbol = 0;

  task automatic core_reset();
    $display("pilot_ctl_tb: reset in symbol %0d", done_symbol + 1);
    @(negedge clk);
    rst_n         = 1'b0;
    fft_out_valid = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (int_offset_valid || sym_tag_valid || sym_tag_locked || frame_lock || tmcc_valid
          || unsupported || layer_active_valid) begin
        fail("control output high in reset");
      end
    end
    @(negedge clk);
    rst_n   = 1'b1;
    restart = 1'b1;
    epoch_symbol  = done_symbol + 2;
    offset_symbol = -1;
    lock_cycle    = -1;
    lock_symbol   = -1;
    tmcc_cycle    = -1;
    tmcc_symbol   = -1;
    was_locked    = 1'b0;
    was_tmcc      = 1'b0;
  endtask

  // Build one FFT output symbol
  real spectrum_re [BINS];
  real spectrum_im [BINS];

  task automatic make_symbol(int symbol, int residual, real common_phase, real sigma);
    int tmcc_index;
    tmcc_index = 0;
    for (int b = 0; b < BINS; b++) begin
      spectrum_re[b] = sigma * gaussian();
      spectrum_im[b] = sigma * gaussian();
    end
    for (int c = 0; c < CARRIERS; c++) begin
      real re;
      real im;
      real angle;
      real gain_re;
      real gain_im;
      real path_re;
      real path_im;
      int  b;
      case (carrier_class[symbol][2 * c +: 2])
        2'd0: begin
          re = (uniform() < 0.5) ? 0.70710678 : -0.70710678;
          im = (uniform() < 0.5) ? 0.70710678 : -0.70710678;
        end
        2'd1: begin
          re = 4.0 / 3.0;
          im = 0.0;
        end
        2'd3: begin
          re = -4.0 / 3.0;
          im = 0.0;
        end
        default: begin
          re = tmcc_sign[symbol][tmcc_index] ? -4.0 / 3.0 : 4.0 / 3.0;
          im = 0.0;
          tmcc_index++;
        end
      endcase

      // Pass a second path, then turn by the symbol's phase and the window's place in the guard
      angle = -2.0 * PI * real'(c - 216) * real'(echo_delay) / real'(BINS) + 1.0;
      gain_re = 1.0 + echo_gain * $cos(angle);
      gain_im = echo_gain * $sin(angle);
      angle = common_phase + 2.0 * PI * real'(c - 216) * real'(guard) / 4.0 / real'(BINS);
      path_re = re * gain_re - im * gain_im;
      path_im = re * gain_im + im * gain_re;
      b = (c - 216 + residual + 2 * BINS) % BINS;
      spectrum_re[b] += amplitude * (path_re * $cos(angle) - path_im * $sin(angle));
      spectrum_im[b] += amplitude * (path_re * $sin(angle) + path_im * $cos(angle));
    end
    if (tmcc_index != 4) begin
      fail($sformatf("symbol %0d of the case has %0d TMCC carriers", symbol, tmcc_index));
    end
  endtask

  // Stream it in a scrambled bin order with gaps, driven on the falling edge.
  // A reset in the symbol cuts it off after the given bin, and the symbol
  // after a reset starts in the first cycle out of it.
  bit restart = 1'b0;

  task automatic stream_symbol(int cut);
    for (int k = 0; k < BINS; k++) begin
      int b;
      b = (k * 173 + 29) % BINS;
      if (restart) begin
        restart = 1'b0;
      end else begin
        while (uniform() < 0.1) begin
          @(negedge clk);
          fft_out_valid = 1'b0;
        end
        @(negedge clk);
      end
      fft_out_valid = 1'b1;
      fft_out_bin   = 9'(b);
      fft_out_re    = quantize(spectrum_re[b]);
      fft_out_im    = quantize(spectrum_im[b]);
      if (k == cut) begin
        core_reset();
        return;
      end
    end
    @(negedge clk);
    fft_out_valid = 1'b0;
    fft_done      = 1'b1;
    @(negedge clk);
    fft_done = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin

      // Tags, one a symbol within the window after its last bin
      if (sym_tag_valid) begin
        if (done_symbol < 0) begin
          fail("sym_tag_valid before the first fft_done");
        end else if (tag_seen[done_symbol]) begin
          fail($sformatf("second tag for symbol %0d", done_symbol));
        end else begin
          if (cycle - done_cycle[done_symbol] > TAG_WINDOW) begin
            fail($sformatf("tag of symbol %0d came %0d cycles after fft_done", done_symbol,
                           cycle - done_cycle[done_symbol]));
          end
          tag_seen[done_symbol]   <= 1'b1;
          tag_value[done_symbol]  <= int'(sym_tag);
          tag_locked[done_symbol] <= sym_tag_locked;
        end
      end

      // Integer offset
      if (int_offset_valid) begin
        if (offset_symbol < 0) begin
          offset_symbol <= done_symbol;
          $display("pilot_ctl_tb: int_offset %0d valid after symbol %0d", $signed(int_offset), done_symbol);
        end
        if ($signed(int_offset) != offset) begin
          fail($sformatf("int_offset %0d, expected %0d", $signed(int_offset), offset));
        end
      end

      // Frame lock, which must hold once it is set
      if (frame_lock && !was_locked) begin
        lock_cycle  <= cycle;
        lock_symbol <= done_symbol;
        was_locked  <= 1'b1;
        $display("pilot_ctl_tb: frame_lock after symbol %0d (position %0d)", done_symbol,
                 done_symbol >= 0 ? position(done_symbol) : -1);
      end
      if (!frame_lock && was_locked) begin
        fail("frame_lock fell");
        was_locked <= 1'b0;
      end

      // TMCC layer A
      if (tmcc_valid && !was_tmcc) begin
        tmcc_cycle  <= cycle;
        tmcc_symbol <= done_symbol;
        was_tmcc    <= 1'b1;
        $display("pilot_ctl_tb: tmcc_valid after symbol %0d (position %0d), params %02x", done_symbol,
                 done_symbol >= 0 ? position(done_symbol) : -1, tmcc_params);
      end
      if (!tmcc_valid && was_tmcc) begin
        fail("tmcc_valid fell");
        was_tmcc <= 1'b0;
      end
      if (tmcc_valid && int'(tmcc_params) != tmcc_layer) begin
        fail($sformatf("tmcc_params %02x, expected %02x", tmcc_params, tmcc_layer));
      end

      // Layer in use
      if (layer_active_valid && int'(layer_active) != expected_layer()) begin
        fail($sformatf("layer_active %02x, expected %02x", layer_active, expected_layer()));
      end
      if (unsupported && !expected_unsupported()) begin
        fail("unsupported set for a supported layer");
      end
    end
  end

  // Checks once the run is over
  task automatic final_checks(int settle);
    int required_frame;
    int lock_frame;

    // Offset found in time to lock in the stream's first frame
    if (offset_symbol < 0 || offset_symbol > epoch_symbol + 24) begin
      fail($sformatf("int_offset_valid after symbol %0d, expected by symbol %0d", offset_symbol, epoch_symbol + 24));
    end
    if (!int_offset_valid || $signed(int_offset) != offset) begin
      fail($sformatf("at the end int_offset %0d valid %0d, expected %0d", $signed(int_offset),
                     int_offset_valid, offset));
    end

    // Frame lock at the end of the sync word of the first clean frame
    required_frame = settle + 2;
    while (required_frame < symbols && position(required_frame) != 0) begin
      required_frame++;
    end
    if (required_frame + 18 >= symbols) begin
      fail($sformatf("the stream has no frame start to lock on after symbol %0d", settle));
      return;
    end
    lock_frame = -1;
    if (lock_cycle < 0) begin
      fail("frame_lock never set");
    end else if (lock_symbol < 16 || position(lock_symbol) < 16 || position(lock_symbol) > 17
                 || lock_cycle < done_cycle[lock_symbol - position(lock_symbol) + 16]) begin
      fail($sformatf("frame_lock after symbol %0d (position %0d), expected after position 16",
                     lock_symbol, position(lock_symbol)));
    end else begin
      lock_frame = lock_symbol - position(lock_symbol);
      if (lock_frame > required_frame) begin
        fail($sformatf("frame_lock in the frame from symbol %0d, expected the one from symbol %0d",
                       lock_frame, required_frame));
      end
    end

    // SP phase and frame position of every symbol
    for (int symbol = settle + 4; symbol < symbols; symbol++) begin
      if (!tag_seen[symbol]) begin
        fail($sformatf("no tag for symbol %0d", symbol));
      end else if (tag_value[symbol] % 4 != position(symbol) % 4) begin
        fail($sformatf("symbol %0d: SP phase %0d, expected %0d", symbol, tag_value[symbol] % 4,
                       position(symbol) % 4));
      end
      if (lock_frame >= 0 && symbol >= lock_frame + 17) begin
        if (!tag_locked[symbol] || tag_value[symbol] != position(symbol)) begin
          fail($sformatf("symbol %0d: tag %0d locked %0d, expected %0d locked 1", symbol,
                         tag_value[symbol], tag_locked[symbol], position(symbol)));
        end
      end
      if (tag_locked[symbol] && tag_value[symbol] != position(symbol)) begin
        fail($sformatf("symbol %0d: locked tag %0d, expected %0d", symbol, tag_value[symbol], position(symbol)));
      end
      if (tag_locked[symbol] && (lock_frame < 0 || symbol < lock_frame + 16)) begin
        fail($sformatf("symbol %0d: tag locked before the sync word ended", symbol));
      end
    end

    // TMCC read within the lock frame, after its layer A bits
    if (lock_frame >= 0 && lock_frame + 36 >= symbols) begin
      $display("pilot_ctl_tb: the stream ends before B36 of the lock frame, TMCC is not checked");
    end else if (lock_frame >= 0) begin
      if (tmcc_cycle < 0) begin
        fail("tmcc_valid never set");
      end else if (tmcc_cycle < done_cycle[lock_frame + 36]) begin
        fail($sformatf("tmcc_valid after symbol %0d, before B36 arrived", tmcc_symbol));
      end else if (lock_frame + FRAME < symbols && tmcc_cycle > done_cycle[lock_frame + FRAME - 1] + TAG_WINDOW) begin
        fail($sformatf("tmcc_valid after symbol %0d, not within the lock frame", tmcc_symbol));
      end
    end

    // Layer in use at the end, from TMCC once it is read in automatic mode
    if (manual ? !layer_active_valid : (layer_active_valid != tmcc_valid)) begin
      fail($sformatf("layer_active_valid %0d at the end with tmcc_valid %0d", layer_active_valid, tmcc_valid));
    end
    if (layer_active_valid && unsupported != expected_unsupported()) begin
      fail($sformatf("unsupported %0d at the end, expected %0d", unsupported, expected_unsupported()));
    end
  endtask

  // Run
  initial begin
    int     handle;
    string  line;
    string  key;
    int     value;
    int     residual;
    int     last_residual;
    int     settle;
    real    phase;
    real    sigma;
    real    noisy_sigma;
    longint base;

    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("dir=%s", case_dir));
    void'($value$plusargs("manual=%d", manual));
    void'($value$plusargs("layer=%d", manual_layer));
    void'($value$plusargs("guard=%d", guard));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("snr=%f", snr_db));
    void'($value$plusargs("amplitude=%f", amplitude));
    void'($value$plusargs("echo=%f", echo_gain));
    void'($value$plusargs("echo_delay=%d", echo_delay));
    void'($value$plusargs("reset=%d", reset_symbol));
    random_state = 32'(seed) * 32'h9E3779B1 + 32'(offset + 100);

    // Load the case
    handle = $fopen({case_dir, "/tmcc_", case_name, ".txt"}, "r");
    if (handle == 0) begin
      $display("pilot_ctl_tb: ERROR: cannot open %s/tmcc_%s.txt", case_dir, case_name);
      $display("UNIT FAIL");
      $finish;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%s %d", key, value) == 2) begin
        case (key)
          "first_position": first_position = value;
          "symbols":        symbols = value;
          "layer":          tmcc_layer = value;
          "unsupported":    tmcc_unsupported = value;
          default: ;
        endcase
      end
    end
    $fclose(handle);
    if (first_position < 0 || symbols < FRAME || symbols > MAX_SYMBOLS || tmcc_layer < 0
        || tmcc_unsupported != int'(tmcc_layer % 4 != 1 && tmcc_layer % 4 != 2)) begin
      $display("pilot_ctl_tb: ERROR: case %s is incomplete or inconsistent", case_name);
      $display("UNIT FAIL");
      $finish;
    end
    for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
      carrier_class[symbol] = 'x;
      tmcc_sign[symbol] = 'x;
      tag_seen[symbol] = 1'b0;
      tag_locked[symbol] = 1'b0;
      tag_value[symbol] = -1;
      done_cycle[symbol] = -1;
    end
    $readmemh({case_dir, "/pilot_carriers.hex"}, carrier_class);
    $readmemh({case_dir, "/tmcc_", case_name, ".hex"}, tmcc_sign);
    if ($isunknown(carrier_class[symbols - 1]) || $isunknown(tmcc_sign[symbols - 1])) begin
      $display("pilot_ctl_tb: ERROR: the carrier files of %s hold fewer than %0d symbols", case_name, symbols);
      $display("UNIT FAIL");
      $finish;
    end

    sigma = amplitude * $pow(10.0, -snr_db / 20.0) / $sqrt(2.0);
    noisy_sigma = 4.0 * sigma;
    $display("pilot_ctl_tb: offset %0d carriers, guard %0d, case %s (layer %02x), %s mode, %0d symbols from position %0d",
             offset, guard, case_name, tmcc_layer, manual ? "manual" : "automatic", symbols, first_position);
    $display("pilot_ctl_tb: SNR %0.1f dB, echo %0.2f at %0d samples, amplitude %0.0f", snr_db, echo_gain,
             echo_delay, amplitude);

    // Reset
    cfg_manual = manual;
    cfg_layer  = 8'(manual_layer);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(negedge clk);
    base = cycle;

    // Stream every symbol through the offset that the NCO has left
    phase = 0.0;
    last_residual = offset;
    settle = -1;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      while (cycle < base + longint'(symbol) * longint'(period)) begin
        @(negedge clk);
      end
      residual = offset - (int_offset_valid ? int'($signed(int_offset)) : 0);
      if (symbol == epoch_symbol) begin
        settle = -1;
      end
      if (settle < 0 && int_offset_valid) begin
        settle = symbol;
      end
      phase = phase + 2.0 * PI * real'(residual) * real'(guard) / real'(BINS);
      phase = phase - 2.0 * PI * $floor(phase / (2.0 * PI));

      // Spoil the symbol in which the NCO changed, as its samples straddle the change
      make_symbol(symbol, residual, phase, (residual != last_residual) ? noisy_sigma : sigma);
      last_residual = residual;
      stream_symbol((symbol == reset_symbol) ? 200 : BINS);
      done_cycle[symbol] = cycle;
      done_symbol = symbol;
      if (symbol == reset_symbol) begin
        base = cycle - longint'(symbol + 1) * longint'(period);
        continue;
      end
      if (symbol % 32 == 31) begin
        $display("pilot_ctl_tb: %0d symbols at cycle %0d, %0d errors", symbol + 1, cycle, errors);
      end
    end
    repeat (period) @(negedge clk);

    // Report
    if (settle < 0) begin
      fail("int_offset_valid never set");
    end else begin
      final_checks(settle);
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("pilot_ctl_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
