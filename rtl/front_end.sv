// OFDM front end

module front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  cfg_guard,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [4:0]  int_offset,
  input  logic        int_offset_valid,

  output logic        fe_wr_valid,
  output logic [31:0] fe_wr_data,
  input  logic        fe_old_valid,
  input  logic [31:0] fe_old_data,
  output logic        fe_sym_end,
  output logic [1:0]  fe_slip,

  output logic        timing_lock,
  output logic [7:0]  frac_offset
);

  localparam int SumBits = 20;
  localparam logic signed [3:0] VoteLimit = 4'sd4;
  localparam logic [2:0] CoarseMoves = 3'd5;
  localparam logic [1:0] CoarseLosses = 2'd3;

  typedef enum logic [2:0] {
    Idle,
    Rotate,
    WaitOld,
    Multiply,
    Accumulate
  } fe_state_t;

  typedef logic signed [SumBits-1:0] sum_t;

  logic                      datapath_clk;
  logic                      active;
  fe_state_t                 state;
  logic [3:0]                step;

  logic [1:0]                guard;
  logic [9:0]                guard_length;
  logic [9:0]                last_position;
  logic [9:0]                block_mask;
  logic [9:0]                position;
  logic [9:0]                next_position;
  logic                      warm;

  logic                      sample_pending;
  logic signed [11:0]        sample_i;
  logic signed [11:0]        sample_q;
  logic [24:0]               phase;
  logic signed [15:0]        frac_estimate;
  logic signed [4:0]         integer_offset;
  logic signed [4:0]         offset_target;
  logic                      first_estimate;

  logic                      cordic_start;
  logic                      cordic_vectoring;
  logic signed [21:0]        cordic_x_in;
  logic signed [21:0]        cordic_y_in;
  logic signed [15:0]        cordic_angle_in;
  logic                      cordic_busy;
  logic                      cordic_done;
  logic signed [21:0]        cordic_x;
  logic signed [21:0]        cordic_y;
  logic signed [15:0]        cordic_angle;
  logic                      vector_busy;

  logic signed [8:0]         current_i;
  logic signed [8:0]         current_q;
  logic signed [8:0]         old_i;
  logic signed [8:0]         old_q;
  logic signed [8:0]         factor_a;
  logic signed [8:0]         factor_b;
  logic signed [17:0]        product;
  logic signed [18:0]        product_re;
  logic signed [18:0]        product_im;
  sum_t                      corr_re;
  sum_t                      corr_im;

  sum_t                      early_re;
  sum_t                      early_im;
  sum_t                      center_re;
  sum_t                      center_im;
  sum_t                      late_re;
  sum_t                      late_im;
  sum_t                      block_re;
  sum_t                      block_im;
  sum_t                      moving_re;
  sum_t                      moving_im;

  sum_t                      add_a_re;
  sum_t                      add_a_im;
  sum_t                      add_b_re;
  sum_t                      add_b_im;
  sum_t                      add_re;
  sum_t                      add_im;
  sum_t                      magnitude_re;
  sum_t                      magnitude_im;
  logic [SumBits-1:0]        absolute_re;
  logic [SumBits-1:0]        absolute_im;
  logic [SumBits:0]          magnitude;
  logic [16:0]               energy;
  sum_t                      energy_half;
  sum_t                      early_energy;
  sum_t                      center_energy;
  sum_t                      late_energy;
  sum_t                      block_energy;
  sum_t                      moving_energy;
  sum_t                      search_a;
  sum_t                      search_b;
  sum_t                      search_sum;
  logic                      energy_block_step;
  logic                      energy_first_step;
  logic                      energy_second_step;
  logic                      energy_third_step;
  sum_t                      energy_base;
  sum_t                      energy_sum;
  sum_t                      metric_energy;
  sum_t                      bias_source;
  sum_t                      bias_shifted;
  logic [3:0]                bias_shift;
  sum_t                      bias_offset;
  sum_t                      bias_sum;
  sum_t                      biased_energy;
  logic signed [SumBits+1:0] metric;
  logic                      acquire_step;
  logic signed [SumBits+2:0] rising_share;
  logic signed [SumBits+2:0] falling_share;
  logic signed [SumBits+2:0] share;
  logic [3:0]                penalty_shift;
  logic signed [SumBits+1:0] center_penalty;
  logic signed [SumBits+2:0] wide_metric;
  logic                      correlation_shown;
  logic                      window_correlated;
  logic signed [SumBits+2:0] early_metric;
  logic signed [SumBits+2:0] center_metric;

  logic                      in_early;
  logic                      in_center;
  logic                      in_late;
  logic                      block_end;
  logic                      decision;
  logic                      window_full;

  logic                      searching;
  logic                      search_pass;
  logic signed [SumBits+2:0] best_metric;
  logic [9:0]                best_position;
  logic                      search_wins;
  logic                      search_found;
  logic                      found;
  logic [1:0]                loss_count;
  logic                      restart;
  logic [9:0]                search_end;
  logic                      late_wins;
  logic                      early_wins;
  logic signed [3:0]         vote;
  logic signed [3:0]         vote_next;
  logic [1:0]                slip_pending;
  logic [1:0]                slip_applied;
  logic [2:0]                quiet_count;
  logic                      window_start;
  logic                      early_start;
  logic                      center_start;
  logic                      late_start;
  logic                      finish_sample;
  logic [SumBits:0]          magnitude_hold;
  logic signed [SumBits+2:0] late_metric;
  logic [2:0]                spacing_log;
  logic                      long_guard;
  logic                      coarse;
  logic [2:0]                coarse_moves;
  logic [1:0]                coarse_losses;
  logic                      pair_correlated;
  logic                      single_step;
  logic                      level_first;
  logic                      level_second;
  logic [9:0]                spacing;
  logic [9:0]                slip_distance;
  logic                      fine;
  logic                      unused_bits;

  // Gate the datapath between samples
  assign active = sample_pending | (state != Idle) | cordic_busy | (guard != cfg_guard);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | smp_valid),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // Derive the symbol geometry
  assign guard_length = 10'd16 << guard;
  assign last_position = 10'd511 + guard_length;
  assign block_mask = (10'd4 << guard) - 10'd1;

  // Set the window spacing
  // The early and late windows sit spacing samples either side of the center
  // window. The spacing halves from half a block after the search down to one.
  // From guard 1/16 up, a coarse step of a whole block comes first, and each
  // step sums the metrics of two symbols. There the acquisition moves the
  // window early only, since a window that ends early stays inside the guard
  // while a late one takes in the next symbol, and tracking takes it late.
  assign spacing = 10'd1 << spacing_log;
  assign fine = (spacing_log == 3'd0);
  assign long_guard = (guard != 2'd0);
  assign coarse = long_guard && (spacing_log == 3'(guard) + 3'd2);
  assign level_second = long_guard && !fine && !searching && !level_first && !single_step;

  // Place the current sample in the correlation windows
  // The symbol ends at last_position, so the last guard_length samples of the
  // period are the copy of the guard interval. The flags are registered, which
  // is safe because the position holds for the whole sample.
  always_ff @(posedge datapath_clk) begin
    in_early <= (position >= 10'd512 - spacing) && (position <= last_position - spacing);
    in_center <= (position >= 10'd512);
    in_late <= (position >= 10'd512 + spacing) || (position < spacing);
    early_start <= (position == 10'd512 - spacing);
    center_start <= (position == 10'd512);
    late_start <= (position == 10'd512 + spacing);
    block_end <= ((position & block_mask) == block_mask);
    decision <= !searching && window_full && (position == spacing - 10'd1);
  end

  // Hold the incoming sample
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending <= 1'b0;
    end else if (smp_valid) begin
      sample_pending <= 1'b1;
    end else if (cordic_start && !cordic_vectoring) begin
      sample_pending <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (smp_valid) begin
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

  // Share the CORDIC between sample rotation and the offset angle
  always_comb begin
    cordic_start = 1'b0;
    cordic_vectoring = 1'b0;
    cordic_x_in = 22'(sample_i) <<< 2;
    cordic_y_in = 22'(sample_q) <<< 2;
    cordic_angle_in = -$signed(phase[24:9]);
    if (state == Idle && sample_pending && !cordic_busy && guard == cfg_guard) begin
      cordic_start = 1'b1;
    end
    if (state == Accumulate && step == 4'd11 && decision) begin
      cordic_start = 1'b1;
      cordic_vectoring = 1'b1;
      cordic_x_in = 22'(center_re);
      cordic_y_in = 22'(center_im);
    end
  end

  fe_cordic u_cordic (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .vectoring (cordic_vectoring),
    .x_in      (cordic_x_in),
    .y_in      (cordic_y_in),
    .angle_in  (cordic_angle_in),
    .busy      (cordic_busy),
    .done      (cordic_done),
    .x_out     (cordic_x),
    .y_out     (cordic_y),
    .angle_out (cordic_angle)
  );

  // Follow the integer offset while it is valid
  // A new offset is taken after the last sample of a symbol, so that no
  // symbol and no guard correlation mixes two offsets.
  assign offset_target = int_offset_valid ? int_offset : 5'sd0;

  // Advance the NCO and close the frequency loop
  // The residual angle of the guard correlation in turns is the remaining
  // offset in carriers. The first estimate is taken whole, later ones at 1/4.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frac_estimate <= '0;
      integer_offset <= '0;
      first_estimate <= 1'b1;
      vector_busy <= 1'b0;
    end else begin
      if (finish_sample && position == last_position) begin
        integer_offset <= offset_target;
      end
      if (cordic_start && !cordic_vectoring) begin
        phase <= phase + 25'($signed({integer_offset, 16'd0})) + 25'(frac_estimate);
      end
      if (cordic_start) begin
        vector_busy <= cordic_vectoring;
      end
      if (cordic_done && vector_busy) begin
        first_estimate <= 1'b0;
        if (first_estimate) begin
          frac_estimate <= frac_estimate + cordic_angle;
        end else begin
          frac_estimate <= frac_estimate + (cordic_angle >>> 2);
        end
      end
    end
  end

  assign frac_offset = frac_estimate[15:8];

  // Multiply by the conjugate of the sample one useful period earlier
  always_comb begin
    case (step[2:0])
      3'd0: begin
        factor_a = current_i;
        factor_b = old_i;
      end
      3'd1: begin
        factor_a = current_q;
        factor_b = old_q;
      end
      3'd2: begin
        factor_a = current_q;
        factor_b = old_i;
      end
      3'd3: begin
        factor_a = current_i;
        factor_b = old_q;
      end
      3'd4: begin
        factor_a = current_i;
        factor_b = current_i;
      end
      3'd5: begin
        factor_a = current_q;
        factor_b = current_q;
      end
      3'd6: begin
        factor_a = old_i;
        factor_b = old_i;
      end
      default: begin
        factor_a = old_q;
        factor_b = old_q;
      end
    endcase
  end

  assign product = factor_a * factor_b;

  // Share one complex adder among the sums
  // Each window sum restarts at its first position.
  assign window_start = (step == 4'd0 && early_start) || (step == 4'd1 && center_start) || (step == 4'd2 && late_start);

  always_comb begin
    add_a_re = early_re;
    add_a_im = early_im;
    add_b_re = corr_re;
    add_b_im = corr_im;
    case (step)
      4'd1: begin
        add_a_re = center_re;
        add_a_im = center_im;
      end
      4'd2: begin
        add_a_re = late_re;
        add_a_im = late_im;
      end
      4'd3: begin
        add_a_re = block_re;
        add_a_im = block_im;
      end
      4'd4: begin
        add_a_re = block_re;
        add_a_im = block_im;
        add_b_re = early_re;
        add_b_im = early_im;
      end
      4'd5: begin
        add_a_re = moving_re;
        add_a_im = moving_im;
        add_b_re = center_re;
        add_b_im = center_im;
      end
      4'd6: begin
        add_a_re = moving_re;
        add_a_im = moving_im;
        add_b_re = late_re;
        add_b_im = late_im;
      end
      default: begin
      end
    endcase
    if (window_start) begin
      add_a_re = '0;
      add_a_im = '0;
    end
  end

  always_comb begin
    case (step)
      4'd0: energy_base = early_energy;
      4'd1: energy_base = center_energy;
      default: energy_base = late_energy;
    endcase
    if (window_start) begin
      energy_base = '0;
    end
  end

  assign energy_sum = energy_base + energy_half;

  // Sum the search energies on an adder of their own
  // While searching, the energy registers of the three windows hold the last
  // three block energies, as the correlation registers do. One-hot steps from
  // flip-flops select the operands, which keeps the step decode light.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_block_step <= 1'b0;
      energy_first_step <= 1'b0;
      energy_second_step <= 1'b0;
      energy_third_step <= 1'b0;
    end else begin
      energy_block_step <= (state == Accumulate) && (step == 4'd2) && searching;
      energy_first_step <= energy_block_step && block_end;
      energy_second_step <= energy_first_step;
      energy_third_step <= energy_second_step;
    end
  end

  always_comb begin
    search_a = moving_energy;
    search_b = late_energy;
    if (energy_block_step) begin
      search_a = block_energy;
      search_b = energy_half;
    end else if (energy_first_step) begin
      search_a = block_energy;
      search_b = early_energy;
    end else if (energy_second_step) begin
      search_b = center_energy;
    end
  end

  assign search_sum = search_a + search_b;

  assign add_re = add_a_re + add_b_re;
  assign add_im = add_a_im + add_b_im;

  // Measure one sum with max + min / 2
  always_comb begin
    case (step)
      4'd7: begin
        magnitude_re = searching ? moving_re : early_re;
        magnitude_im = searching ? moving_im : early_im;
      end
      4'd8: begin
        magnitude_re = center_re;
        magnitude_im = center_im;
      end
      default: begin
        magnitude_re = late_re;
        magnitude_im = late_im;
      end
    endcase
  end

  // Take the ones' complement for a negative part, one LSB off at most.
  assign absolute_re = magnitude_re[SumBits-1] ? ~magnitude_re : magnitude_re;
  assign absolute_im = magnitude_im[SumBits-1] ? ~magnitude_im : magnitude_im;
  assign magnitude = (absolute_re > absolute_im) ? (SumBits+1)'(absolute_re) + (SumBits+1)'(absolute_im >> 1)
                                                 : (SumBits+1)'(absolute_im) + (SumBits+1)'(absolute_re >> 1);

  // Take half the window energy off each correlation
  // Without it the window edges compare the sample powers, which vary far
  // more from sample to sample than the correlation does.
  always_comb begin
    case (step)
      4'd8: metric_energy = searching ? moving_energy : biased_energy;
      4'd9: metric_energy = center_energy;
      default: metric_energy = biased_energy;
    endcase
  end

  // Favour the early window by 3/(8G) of its energy
  // An echo inside the guard leaves the metric flat from the first path to
  // the echo, and unbiased votes let the window drift to the echo and take in
  // the next symbol. The window energy grows with G, so the shifts do too,
  // which keeps the offset at 3/8 of the metric step of one sample at every
  // guard. The offset is registered a step ahead of its use. The acquisition
  // steps from guard 1/16 up take no energy offset and lower the center
  // window instead (below).
  assign bias_source = (step == 4'd7) ? early_energy : late_energy;
  assign bias_shift = 4'd6 + 4'(guard);
  assign bias_shifted = (long_guard && !fine) ? sum_t'(0)
                        : (bias_source >>> bias_shift) + (fine ? bias_source >>> (bias_shift + 4'd1) : sum_t'(0));
  assign bias_offset = (step == 4'd7) ? ~bias_shifted : bias_shifted;
  assign bias_sum = bias_source + bias_offset + sum_t'(step == 4'd7);

  always_ff @(posedge datapath_clk) begin
    if (state == Accumulate && (step == 4'd7 || step == 4'd9)) begin
      biased_energy <= bias_sum;
    end
  end

  assign metric = $signed({1'b0, magnitude_hold}) - (SumBits+2)'(metric_energy);
  assign wide_metric = metric;

  // Lower the center window in the acquisition steps from guard 1/16 up
  // The center metric loses s/G of a share of its energy E that follows its
  // correlation magnitude C: the smaller of 3C/4 + E/16 and 19E/8 - 2C. The
  // share lies above the metric slope between two paths and below the slope
  // before the first path for every second path under 5/3 of the first's
  // power, and it is 3E/8 at the peak of one path, as the tracking offset.
  // It is registered at step 9 and taken off at step 10.
  assign acquire_step = long_guard && !fine && !searching;
  assign rising_share = $signed({2'b0, magnitude_hold >> 1}) + $signed({2'b0, magnitude_hold >> 2})
                        + (SumBits+3)'(center_energy >>> 4);
  assign falling_share = (SumBits+3)'(center_energy <<< 1) + (SumBits+3)'(center_energy >>> 2)
                         + (SumBits+3)'(center_energy >>> 3) - $signed({1'b0, magnitude_hold, 1'b0});
  assign share = (rising_share < falling_share) ? rising_share : falling_share;
  assign penalty_shift = 4'd4 + 4'(guard) - 4'(spacing_log);

  always_ff @(posedge datapath_clk) begin
    if (state == Accumulate && step == 4'd9) begin
      center_penalty <= acquire_step ? (SumBits+2)'(share >>> penalty_shift) : '0;
    end
  end

  // Check the correlation against half the window energy
  // The search block at step 8 and the center window at step 9 pass when
  // the correlation is at least half of what a full guard copy would give.
  // Outside the search the center window needs only 3/8 at guard 1/32, which
  // a window at the first path still shows with a second path of 5/3 its
  // power at the end of the guard. From 1/16 up it needs 1/4, because the
  // acquisition steps can leave the window some samples before such a first
  // path, where the second path's copy has left it.
  assign correlation_shown = $signed({1'b0, magnitude_hold})
                             > (SumBits+2)'(searching ? metric_energy >>> 1
                                                      : long_guard ? metric_energy >>> 2
                                                                   : (metric_energy >>> 2) + (metric_energy >>> 3));

  always_ff @(posedge datapath_clk) begin
    if (state == Accumulate && ((step == 4'd8 && searching) || (step == 4'd9 && !searching))) begin
      window_correlated <= correlation_shown;
    end
  end

  // Compare the early, center and late windows
  assign late_wins = (late_metric > center_metric) && (late_metric >= early_metric);
  assign early_wins = (early_metric > center_metric) && (early_metric > late_metric);

  always_comb begin
    if (late_wins) begin
      vote_next = vote + 4'sd1;
    end else if (early_wins) begin
      vote_next = vote - 4'sd1;
    end else if (vote > 4'sd0) begin
      vote_next = vote - 4'sd1;
    end else if (vote < 4'sd0) begin
      vote_next = vote + 4'sd1;
    end else begin
      vote_next = vote;
    end
  end

  // Keep the best block end of the search
  // The search metric is registered in early_metric at step 8 and compared at
  // step 9, the last step of a searching sample, so the symbol end that closes
  // the search takes the current sample when it wins. Only a block that shows
  // the guard correlation can win, and the search goes on over further
  // periods until one has.
  assign search_wins = searching && warm && window_correlated && (early_metric > best_metric);
  assign search_end = search_wins ? position : best_position;
  assign search_found = found || search_wins;

  // Search again when the window loses the correlation before the lock
  // Three decisions in a row without it restart the search from a new fill
  // period, because the window sums then hold no block sums.
  assign restart = (step == 4'd11) && !timing_lock && !window_correlated && (loss_count == 2'd2);

  // End a sample after its sums, its search step or its decision
  assign finish_sample = (state == Accumulate)
                         && ((step == 4'd3 && !(searching && block_end) && !decision)
                             || (step == 4'd9 && searching) || step == 4'd11);

  // Step the next position, holding or skipping one for a slip
  always_comb begin
    if (position == last_position) begin
      next_position = '0;
      if (searching && search_pass && search_found) begin
        next_position = last_position - search_end;
      end
    end else if (position == slip_distance && slip_pending == 2'd1) begin
      next_position = 10'd1;
    end else if (position == slip_distance && slip_pending == 2'd3) begin
      next_position = (slip_distance << 1) + 10'd1;
    end else begin
      next_position = position + 10'd1;
    end
  end

  // Sequence one sample
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      step <= '0;
      guard <= 2'd3;
      position <= '0;
      warm <= 1'b0;
      searching <= 1'b1;
      search_pass <= 1'b0;
      found <= 1'b0;
      loss_count <= '0;
      best_metric <= {1'b1, {(SumBits+2){1'b0}}};
      best_position <= '0;
      window_full <= 1'b0;
      vote <= '0;
      slip_pending <= '0;
      slip_applied <= '0;
      slip_distance <= 10'd1;
      spacing_log <= '0;
      coarse_moves <= '0;
      coarse_losses <= '0;
      pair_correlated <= 1'b0;
      single_step <= 1'b0;
      level_first <= 1'b0;
      quiet_count <= '0;
      timing_lock <= 1'b0;
      fe_wr_valid <= 1'b0;
      fe_sym_end <= 1'b0;
      fe_slip <= '0;
    end else begin
      fe_wr_valid <= 1'b0;
      fe_sym_end <= 1'b0;
      case (state)
        Idle: begin
          if (guard != cfg_guard) begin
            guard <= cfg_guard;
            position <= '0;
            warm <= 1'b0;
            searching <= 1'b1;
            search_pass <= 1'b0;
            found <= 1'b0;
            loss_count <= '0;
            best_metric <= {1'b1, {(SumBits+2){1'b0}}};
            window_full <= 1'b0;
            timing_lock <= 1'b0;
            quiet_count <= '0;
            vote <= '0;
            slip_pending <= '0;
          end else if (cordic_start && !cordic_vectoring) begin
            state <= Rotate;
          end
        end
        Rotate: begin
          if (cordic_done) begin
            state <= WaitOld;
            fe_wr_valid <= 1'b1;
            fe_sym_end <= !searching && (position == last_position);
            fe_slip <= slip_applied;
          end
        end
        WaitOld: begin
          if (fe_old_valid) begin
            state <= Multiply;
            step <= '0;
          end
        end
        Multiply: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            state <= Accumulate;
            step <= '0;
          end
        end
        default: begin
          step <= step + 4'd1;
          if (step == 4'd3 && !(searching && block_end)) begin
            step <= 4'd7;
          end
          if (step == 4'd9 && search_wins) begin
            best_metric <= early_metric;
            best_position <= position;
            found <= 1'b1;
          end
          if (finish_sample) begin
            state <= Idle;
            position <= next_position;
            if (position == last_position) begin
              warm <= 1'b1;
              if (searching && warm) begin
                search_pass <= 1'b1;
                searching <= !(search_pass && search_found);
                window_full <= 1'b0;
                spacing_log <= 3'(guard) + 3'd1 + 3'(long_guard);
                coarse_moves <= CoarseMoves;
                coarse_losses <= '0;
                single_step <= 1'b0;
                level_first <= long_guard;
              end
            end
            if (position == 10'd512 - spacing && !searching) begin
              window_full <= 1'b1;
            end
            if (position == slip_distance && slip_pending != 2'd0) begin
              slip_applied <= slip_pending;
              slip_pending <= '0;
            end
            if (position == last_position) begin
              slip_applied <= '0;
            end
          end
          if (step == 4'd11) begin
            window_full <= 1'b0;
            slip_distance <= spacing;
            loss_count <= window_correlated ? 2'd0 : loss_count + 2'd1;
            pair_correlated <= window_correlated;
            // Step the acquisition or take a tracking vote
            // Near a second path of about the first's power the metric sums
            // scatter about a small lead, so a lost coarse comparison is taken
            // again on each of the next two symbols alone, and the coarse
            // steps end when all three lose. A coarse move that leaves two
            // symbols in a row without the correlation has passed the first
            // path, and goes back.
            if (level_first) begin
              level_first <= 1'b0;
            end else if (coarse && coarse_moves != CoarseMoves && !window_correlated && !pair_correlated) begin
              slip_pending <= 2'd1;
              spacing_log <= spacing_log - 3'd1;
              single_step <= 1'b0;
              level_first <= 1'b1;
            end else if (coarse && early_metric > center_metric && coarse_moves != 3'd0) begin
              slip_pending <= 2'd3;
              coarse_moves <= coarse_moves - 3'd1;
              coarse_losses <= '0;
              single_step <= 1'b0;
              level_first <= 1'b1;
            end else if (coarse && coarse_moves != 3'd0 && coarse_losses != CoarseLosses - 2'd1) begin
              coarse_losses <= coarse_losses + 2'd1;
              single_step <= 1'b1;
            end else if (!fine) begin
              single_step <= 1'b0;
              spacing_log <= spacing_log - 3'd1;
              level_first <= long_guard && (spacing_log != 3'd1);
              if (!coarse && !long_guard && late_wins) begin
                slip_pending <= 2'd1;
              end else if (!coarse && (long_guard ? early_metric > center_metric : early_wins)) begin
                slip_pending <= 2'd3;
              end
            end else begin
              vote <= vote_next;
              if (vote_next == VoteLimit || vote_next == -VoteLimit) begin
                vote <= '0;
                slip_pending <= (vote_next > 4'sd0) ? 2'd1 : 2'd3;
                quiet_count <= '0;
              end else if (!window_correlated) begin
                quiet_count <= '0;
              end else if (quiet_count != 3'd4) begin
                quiet_count <= quiet_count + 3'd1;
              end
              if (quiet_count == 3'd4 && window_correlated) begin
                timing_lock <= 1'b1;
              end
            end
          end

          // Restart the search
          if (restart) begin
            warm <= 1'b0;
            searching <= 1'b1;
            search_pass <= 1'b0;
            found <= 1'b0;
            loss_count <= '0;
            best_metric <= {1'b1, {(SumBits+2){1'b0}}};
            window_full <= 1'b0;
            quiet_count <= '0;
            vote <= '0;
            slip_pending <= '0;
          end
        end
      endcase
    end
  end

  // Keep the returned sample
  // The CORDIC holds the rotated sample until the next start, which comes
  // after the product, so the write data and the product take it from there.
  assign fe_wr_data = {cordic_x[15:0], cordic_y[15:0]};
  assign current_i = cordic_x[15:7];
  assign current_q = cordic_y[15:7];

  always_ff @(posedge datapath_clk) begin
    if (state == WaitOld && fe_old_valid) begin
      old_i <= warm ? fe_old_data[31:23] : 9'sd0;
      old_q <= warm ? fe_old_data[15:7] : 9'sd0;
    end
  end

  // Accumulate the product
  // Each sum starts from half an LSB of its scaled result, so that the
  // scaling below rounds. Truncation would add about G/2 LSB to both parts of
  // every correlation, which looks like a guard correlation at low levels.
  always_ff @(posedge datapath_clk) begin
    if (state == Multiply) begin
      case (step[2:0])
        3'd0: product_re <= 19'(product) + 19'd8;
        3'd1: product_re <= product_re + 19'(product);
        3'd2: product_im <= 19'(product) + 19'd8;
        3'd3: product_im <= product_im - 19'(product);
        3'd4: energy <= 17'(product) + 17'd16;
        default: energy <= energy + 17'(product);
      endcase
    end
  end

  assign unused_bits = ^{fe_old_data[22:16], fe_old_data[6:0], cordic_x[21:16], cordic_y[21:16]};

  assign corr_re = SumBits'(product_re >>> 4);
  assign corr_im = SumBits'(product_im >>> 4);
  assign energy_half = SumBits'(energy >> 5);

  // Update the window, block and moving sums
  // While searching, the window sums hold the last three block sums.
  always_ff @(posedge datapath_clk) begin
    if (state == Accumulate) begin
      if (step == 4'd0 && in_early && !searching) begin
        early_re <= add_re;
        early_im <= add_im;
        early_energy <= energy_sum;
      end
      if (step == 4'd1 && in_center && !searching) begin
        center_re <= add_re;
        center_im <= add_im;
        center_energy <= energy_sum;
      end
      if (step == 4'd2 && in_late && !searching) begin
        late_re <= add_re;
        late_im <= add_im;
        late_energy <= energy_sum;
      end
      if (step == 4'd3) begin
        block_re <= add_re;
        block_im <= add_im;
      end
      if (step == 4'd4 || step == 4'd5) begin
        moving_re <= add_re;
        moving_im <= add_im;
      end
      if (step == 4'd6) begin
        moving_re <= add_re;
        moving_im <= add_im;
        early_re <= block_re;
        early_im <= block_im;
        center_re <= early_re;
        center_im <= early_im;
        late_re <= center_re;
        late_im <= center_im;
        block_re <= '0;
        block_im <= '0;
      end
      if (energy_block_step) begin
        block_energy <= search_sum;
      end
      if (energy_first_step || energy_second_step || energy_third_step) begin
        moving_energy <= search_sum;
      end
      if (energy_third_step) begin
        early_energy <= block_energy;
        center_energy <= early_energy;
        late_energy <= center_energy;
        block_energy <= '0;
      end
      if (step == 4'd7 || step == 4'd8 || step == 4'd9) begin
        magnitude_hold <= magnitude;
      end
      if (step == 4'd8) begin
        early_metric <= level_second ? early_metric + wide_metric : wide_metric;
      end
      if (step == 4'd9) begin
        center_metric <= level_second ? center_metric + wide_metric : wide_metric;
      end
      if (step == 4'd10) begin
        late_metric <= level_second ? late_metric + wide_metric : wide_metric;
        center_metric <= center_metric - (SumBits+3)'(center_penalty);
      end
    end
  end

endmodule
