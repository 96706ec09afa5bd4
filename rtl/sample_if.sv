// Sample capture, DC removal and power estimate

module sample_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sys_n,

  input  logic        adc_clk,
  input  logic        rst_adc_n,
  input  logic        rst_sample_n,
  input  logic        adc_valid,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,

  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,

  output logic        power_valid,
  output logic [15:0] power_level
);

  // Capture the port
  logic       capture_valid;
  logic [9:0] capture_i;
  logic [9:0] capture_q;

  always_ff @(posedge adc_clk or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      capture_valid <= 1'b0;
      capture_i     <= '0;
      capture_q     <= '0;
    end else begin
      capture_valid <= adc_valid;
      capture_i     <= adc_i;
      capture_q     <= adc_q;
    end
  end

  // Hold the sample and toggle its flag
  // The flag and holding register stay out of the sample reset, so that
  // releasing it never shows the core a toggle without a new sample.
  logic       hold_flag;
  logic [9:0] hold_i;
  logic [9:0] hold_q;

  always_ff @(posedge adc_clk or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      hold_flag <= 1'b0;
      hold_i    <= '0;
      hold_q    <= '0;
    end else if (capture_valid) begin
      hold_flag <= !hold_flag;
      hold_i    <= capture_i;
      hold_q    <= capture_q;
    end
  end

  // Bring the flag to clk
  // The synchronizer runs on the system reset, so that the core sees the
  // current flag in the first cycle after its own reset ends.
  logic flag_sync;

  sync_bit u_flag_sync (
    .clk   (clk),
    .rst_n (rst_sys_n),
    .d     (hold_flag),
    .q     (flag_sync)
  );

  // Detect a new sample
  logic flag_seen;
  logic primed;
  logic take;

  assign take = primed && (flag_sync != flag_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed    <= 1'b0;
      flag_seen <= 1'b0;
    end else begin
      primed    <= 1'b1;
      flag_seen <= flag_sync;
    end
  end

  // Remove the DC offset
  // The average leaks by 2^-12 a sample (a corner near 20 Hz), slow enough
  // to leave the carrier at DC intact. Twice the input less an 11-bit
  // average always fits 12 bits. The holding register is stable for 16
  // sample clocks after its flag, so it is read here directly.
  // After a core reset the leak starts at 2^-6 and steps to 2^-8, 2^-10 and
  // 2^-12 after 128, 512 and 2,048 samples, so that an offset present from
  // the start is gone before the timing search decides.
  localparam int LEAK_BITS = 12;

  logic signed [10+LEAK_BITS:0] dc_i;
  logic signed [10+LEAK_BITS:0] dc_q;
  logic signed [11:0]           clean_i;
  logic signed [11:0]           clean_q;

  assign clean_i = $signed({hold_i[9], hold_i, 1'b0}) - 12'($signed(dc_i[10+LEAK_BITS:LEAK_BITS]));
  assign clean_q = $signed({hold_q[9], hold_q, 1'b0}) - 12'($signed(dc_q[10+LEAK_BITS:LEAK_BITS]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      smp_i <= clean_i;
      smp_q <= clean_q;
    end
  end

  // Count the samples of the fast start
  logic [11:0]        settle_count;
  logic [2:0]         leak_shift;
  logic signed [22:0] step_i;
  logic signed [22:0] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (smp_valid && !settle_count[11]) begin
      settle_count <= settle_count + 12'd1;
    end
  end

  always_comb begin
    if (settle_count[11]) begin
      leak_shift = 3'd0;
    end else if (settle_count[10:9] != 2'd0) begin
      leak_shift = 3'd2;
    end else if (settle_count[8:7] != 2'd0) begin
      leak_shift = 3'd4;
    end else begin
      leak_shift = 3'd6;
    end
  end

  assign step_i = (11+LEAK_BITS)'($signed(smp_i)) <<< leak_shift;
  assign step_q = (11+LEAK_BITS)'($signed(smp_q)) <<< leak_shift;

  // Update the averages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_i <= '0;
      dc_q <= '0;
    end else if (smp_valid) begin
      dc_i <= dc_i + step_i;
      dc_q <= dc_q + step_q;
    end
  end

  // Square both parts by shift and add
  // A sample arrives at most once every 40 cycles, and the two squares
  // take 23. Each partial product drops its low six bits, so power_level
  // can come out up to 3 below the sum of squares over 2^14.
  logic [11:0] part;
  logic [10:0] magnitude;
  logic [10:0] multiplier;
  logic [21:0] addend;
  logic [4:0]  step;
  logic        squaring;
  logic [22:0] energy;
  logic [5:0]  count;

  assign part      = smp_valid ? smp_i : smp_q;
  assign magnitude = part[11] ? 11'(-part) : part[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squaring    <= 1'b0;
      step        <= '0;
      count       <= '0;
      energy      <= '0;
      power_valid <= 1'b0;
      power_level <= '0;
    end else begin
      power_valid <= 1'b0;

      // Start on a new sample
      if (smp_valid) begin
        squaring <= 1'b1;
        step     <= '0;
      end else if (squaring) begin
        step <= step + 5'd1;
        if (multiplier[0]) begin
          energy <= energy + 23'(addend[21:6]);
        end
      end

      // Finish a sample and a block of 64
      if (squaring && step == 5'd22) begin
        squaring <= 1'b0;
        count    <= count + 6'd1;
        if (count == 6'd63) begin
          power_valid <= 1'b1;
          power_level <= 16'(energy[22:8]);
          energy      <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid || step == 5'd10) begin
      multiplier <= magnitude;
      addend     <= 22'(magnitude);
    end else begin
      multiplier <= multiplier >> 1;
      addend     <= addend << 1;
    end
  end

endmodule
