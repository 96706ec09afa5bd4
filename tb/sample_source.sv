// ADC sample source
`timescale 1ns/1ps
module sample_source (
  output logic       adc_clk,
  output logic       adc_valid,
  output logic [9:0] adc_i,
  output logic [9:0] adc_q
);
  import minke_tb_pkg::*;

  localparam int SPACING = 16;
  localparam int RING = 64;

  // set by the test before start
  realtime period_ns = 0;
  int symbol_samples = 640;
  real sample_ratio = 1.0;
  int unsigned pass_symbols = 0;
  int report_every = 10;

  // ADC codes 0 in place of file samples, from a count of file samples on
  int unsigned silence_start = 0;
  int unsigned silence_samples = 0;

  // level and DC offset of the file samples, and a count of file samples at
  // which they stop until the count is moved
  real gain = 1.0;
  int dc_i = 0;
  int dc_q = 0;
  int unsigned hold_at = '1;

  // controls
  bit running = 0;
  bit loop = 0;
  bit filler = 0;
  bit sample_next = 0;

  // state seen by the test
  bit finished = 0;
  int unsigned sent = 0;
  int unsigned pass_sent = 0;
  int passes = 0;
  int unsigned filler_sent = 0;
  int unsigned strobes = 0;
  int unsigned symbols = 0;
  realtime symbol_end[$];
  realtime strobe_time[RING];
  realtime last_strobe = 0;

  string path = "";
  int file = 0;
  int edges = 0;
  int since_sample = SPACING;
  bit presented = 0;
  bit presented_file = 0;
  logic [19:0] word;
  logic [19:0] last_word = 0;

  task automatic open_file(string name);
    path = name;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
  endtask

  // Count the samples to the end of a symbol of the file
  // A sampling offset stretches or shrinks every symbol by the clock ratio.
  function automatic int unsigned symbol_boundary(int unsigned index);
    return int'($floor(real'(index) * real'(symbol_samples) / sample_ratio + 0.5));
  endfunction

  // start the file again, with the symbol count from its first line
  function automatic void rewind();
    // A file one sample short of whole symbols ends its last symbol there,
    // and the next pass starts a sample early.
    if (pass_sent - symbol_boundary(pass_symbols) >= symbol_samples / 2) begin
      symbol_end.push_back(last_strobe);
      symbols++;
    end
    if (file != 0)
      $fclose(file);
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    finished = 0;
    pass_sent = 0;
    pass_symbols = 0;
    passes++;
  endfunction

  task automatic start(realtime period);
    period_ns = period;
    running = 1;
  endtask

  // stop presenting file samples, return after the last one is taken
  task automatic pause();
    running = 0;
    filler = 0;
    @(posedge adc_clk);
    @(posedge adc_clk);
  endtask

  // read the next file sample, or flag the end of the file
  function automatic bit next_sample(output logic [19:0] value);
    int code;
    value = 0;
    if (file == 0)
      return 0;
    code = $fscanf(file, "%h", value);
    if (code != 1 && loop) begin
      rewind();
      $display("[%0t] samples: file restarted, pass %0d", $time, passes + 1);
      code = $fscanf(file, "%h", value);
    end
    if (code != 1) begin
      $fclose(file);
      file = 0;
      finished = 1;
      return 0;
    end
    return 1;
  endfunction

  // number of samples presented before a time, from the recent history
  function automatic int unsigned count_before(realtime t);
    int unsigned count = strobes;
    while (count > 0 && strobes - count < RING && strobe_time[(count - 1) % RING] >= t)
      count--;
    return count;
  endfunction

  // scale a file sample and add the DC offset, within the ADC's range
  function automatic logic [19:0] apply_level(logic [19:0] value);
    int i;
    int q;
    if (gain == 1.0 && dc_i == 0 && dc_q == 0)
      return value;
    i = int'($floor(real'($signed(value[19:10])) * gain + 0.5)) + dc_i;
    q = int'($floor(real'($signed(value[9:0])) * gain + 0.5)) + dc_q;
    i = i > 511 ? 511 : i < -512 ? -512 : i;
    q = q > 511 ? 511 : q < -512 ? -512 : q;
    return {10'(i), 10'(q)};
  endfunction

  // A new period takes effect at a rising edge, so the input drive always
  // knows the length of the cycle that it is in.
  realtime cycle_ns = 0;
  initial begin
    adc_clk = 0;
    adc_valid = 0;
    adc_i = 0;
    adc_q = 0;
    wait (period_ns > 0);
    #(period_ns / 2);
    forever begin
      cycle_ns = period_ns;
      adc_clk = 1;
      #(cycle_ns / 2);
      adc_clk = 0;
      #(cycle_ns / 2);
    end
  end

  // drive each edge's inputs between the hold and setup limits
  initial begin
    realtime hold;
    realtime setup;
    wait (period_ns > 0);
    forever begin
      @(posedge adc_clk);
      hold = cycle_ns / 4 < 8.0 ? cycle_ns / 4 : 8.0;
      setup = cycle_ns / 2 < 50.0 ? cycle_ns / 2 : 50.0;

      // account for the sample taken at this edge
      if (presented) begin
        strobe_time[strobes % RING] = $realtime;
        strobes++;
        last_strobe = $realtime;
        if (presented_file) begin
          sent++;
          pass_sent++;
          if (pass_sent == symbol_boundary(pass_symbols + 1)) begin
            symbol_end.push_back($realtime);
            symbols++;
            pass_symbols++;
            if (symbols % report_every == 0)
              $display("[%0t] samples: %0d symbols sent", $time, symbols);
          end
        end
        else
          filler_sent++;
      end
      since_sample++;

      // leave the inputs undefined outside the setup and hold window
      #(hold);
      {adc_valid, adc_i, adc_q} = $urandom;

      // choose what the next edge carries
      presented = 0;
      presented_file = 0;
      if (since_sample >= SPACING || sample_next) begin
        if (filler) begin
          presented = 1;
          word = last_word ^ 20'h00401;
        end
        else if (running && !finished && sent >= silence_start && sent - silence_start < silence_samples) begin
          presented = 1;
          presented_file = 1;
          word = 0;
          last_word = word;
          if (sent == silence_start)
            $display("[%0t] samples: ADC codes 0 for %0d samples", $time, silence_samples);
        end
        else if (running && !finished && sent != hold_at && next_sample(word)) begin
          presented = 1;
          presented_file = 1;
          word = apply_level(word);
          last_word = word;
        end
      end
      if (presented) begin
        if (since_sample < SPACING)
          fail("sample source spacing below 16 adc_clk cycles");
        since_sample = 0;
        sample_next = 0;
      end

      #(cycle_ns - hold - setup);
      adc_valid = presented;
      if (presented)
        {adc_i, adc_q} = word;
    end
  end

endmodule
