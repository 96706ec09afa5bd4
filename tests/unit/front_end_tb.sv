// Front end window bench

`timescale 1ns/1ps

module front_end_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  cfg_guard;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        fe_wr_valid;
  logic [31:0] fe_wr_data;
  logic        fe_old_valid = 1'b0;
  logic [31:0] fe_old_data = '0;
  logic        fe_sym_end;
  logic [1:0]  fe_slip;
  logic        timing_lock;
  logic [7:0]  frac_offset;

  always #5.593 clk = ~clk;

  front_end dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_guard        (cfg_guard),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .int_offset       (5'd0),
    .int_offset_valid (1'b0),
    .fe_wr_valid      (fe_wr_valid),
    .fe_wr_data       (fe_wr_data),
    .fe_old_valid     (fe_old_valid),
    .fe_old_data      (fe_old_data),
    .fe_sym_end       (fe_sym_end),
    .fe_slip          (fe_slip),
    .timing_lock      (timing_lock),
    .frac_offset      (frac_offset)
  );

  // Return the word written 512 samples before, three cycles after the write
  logic [31:0] buffer [512];
  int          pointer = 0;
  logic [31:0] old_pipe [2];
  logic [1:0]  valid_pipe = '0;

  initial foreach (buffer[k]) buffer[k] = '0;

  always @(negedge clk) begin
    valid_pipe <= {valid_pipe[0], fe_wr_valid};
    old_pipe[1] <= old_pipe[0];
    if (fe_wr_valid) begin
      old_pipe[0] <= buffer[pointer];
      buffer[pointer] <= fe_wr_data;
      pointer <= (pointer + 1) % 512;
    end
    fe_old_valid <= valid_pipe[1];
    fe_old_data <= old_pipe[1];
  end

  // Report each window end with the index of its last sample
  int samples = 0;

  always @(negedge clk)
    if (fe_sym_end)
      $display("WINDOW %0d lock %0d", samples - 1, timing_lock);

  // Play the case file, one sample every 40 clk cycles
  initial begin
    string path;
    int file;
    int guard;
    int unsigned word;
    logic signed [9:0] code_i;
    logic signed [9:0] code_q;

    if (!$value$plusargs("samples=%s", path))
      $fatal(1, "no +samples given");
    if (!$value$plusargs("guard=%d", guard))
      $fatal(1, "no +guard given");
    cfg_guard = guard[1:0];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    while ($fscanf(file, "%h", word) == 1) begin
      code_i = word[19:10];
      code_q = word[9:0];
      @(negedge clk);
      smp_valid <= 1'b1;
      smp_i <= 12'(code_i) <<< 1;
      smp_q <= 12'(code_q) <<< 1;
      samples++;
      @(negedge clk);
      smp_valid <= 1'b0;
      repeat (38) @(posedge clk);
    end
    $display("UNIT DONE %0d samples", samples);
    $finish;
  end

endmodule
