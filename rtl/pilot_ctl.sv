// Pilot control

module pilot_ctl
  import minke_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fft_out_valid,
  input  logic [8:0]  fft_out_bin,
  input  logic [15:0] fft_out_re,
  input  logic [15:0] fft_out_im,
  input  logic        fft_done,

  input  logic        fe_sym_end,
  input  logic [1:0]  fe_slip,
  input  logic        timing_lock,

  input  logic        cfg_manual,
  input  logic [7:0]  cfg_layer,

  output logic [4:0]  int_offset,
  output logic        int_offset_valid,

  output logic        sym_tag_valid,
  output logic [7:0]  sym_tag,
  output logic        sym_tag_locked,

  output logic [7:0]  tmcc_params,
  output logic        tmcc_valid,
  output logic        unsupported,

  output logic [7:0]  layer_active,
  output logic        layer_active_valid,
  output logic        layer_usable,
  output logic        frame_lock
);

  localparam int RUNS = NUM_TMCC + NUM_AC;
  localparam int TRIALS = 17;
  localparam int CENTER = 8;
  localparam int WINDOW = 7;
  localparam int THRESHOLD = 36;

  typedef logic [RUNS-1:0][8:0] run_table_t;

  // Place a run of 17 trial bins around each TMCC and AC1 carrier
  function automatic run_table_t run_table();
    run_table_t table_out;
    for (int run = 0; run < RUNS; run++) begin
      if (run < NUM_TMCC) begin
        table_out[run] = 9'(int'(TMCC_CARRIER[run]) - 216 - CENTER + 512);
      end else begin
        table_out[run] = 9'(int'(AC_CARRIER[run - NUM_TMCC]) - 216 - CENTER + 512);
      end
    end
    return table_out;
  endfunction

  localparam run_table_t RUN_START = run_table();

  // Quantize the phase to an octant, with ones' complement magnitudes
  function automatic logic [2:0] phase_octant(input logic [17:0] re, input logic [17:0] im);
    logic [17:0] magnitude_re;
    logic [17:0] magnitude_im;
    logic        im_larger;
    magnitude_re = re[17] ? ~re : re;
    magnitude_im = im[17] ? ~im : im;
    im_larger    = magnitude_im > magnitude_re;
    case ({re[17], im[17]})
      2'b00:   return im_larger ? 3'd1 : 3'd0;
      2'b10:   return im_larger ? 3'd2 : 3'd3;
      2'b11:   return im_larger ? 3'd5 : 3'd4;
      default: return im_larger ? 3'd6 : 3'd7;
    endcase
  endfunction

  // Datapath clock, open while bins or the end-of-symbol steps run
  logic active;
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Stage 1: take the bin
  logic        s1_valid;
  logic        s1_done;
  logic [8:0]  s1_bin;
  logic [15:0] s1_re;
  logic [15:0] s1_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_done  <= 1'b0;
    end else begin
      s1_valid <= fft_out_valid;
      s1_done  <= fft_done;
    end
  end

  always_ff @(posedge gclk) begin
    s1_bin <= fft_out_bin;
    s1_re  <= fft_out_re;
    s1_im  <= fft_out_im;
  end

  // Quantize the bin's phase
  logic [15:0] abs_re;
  logic [15:0] abs_im;
  logic [2:0]  octant;

  assign abs_re = s1_re[15] ? ~s1_re : s1_re;
  assign abs_im = s1_im[15] ? ~s1_im : s1_im;
  assign octant = phase_octant({{2{s1_re[15]}}, s1_re}, {{2{s1_im[15]}}, s1_im});

  // Find the trial bin. Runs of close carriers overlap, and the lower run
  // takes a shared bin.
  logic       hit;
  logic [3:0] hit_run;
  logic [4:0] hit_trial;
  logic [8:0] run_offset [RUNS];

  always_comb begin
    hit       = 1'b0;
    hit_run   = 4'd0;
    hit_trial = 5'd0;
    for (int run = RUNS - 1; run >= 0; run--) begin
      run_offset[run] = s1_bin - RUN_START[run];
      if (run_offset[run] < 9'(TRIALS)) begin
        hit       = 1'b1;
        hit_run   = 4'(run);
        hit_trial = run_offset[run][4:0];
      end
    end
  end

  // Find the scattered-pilot group of the bin's carrier
  logic [8:0]  carrier;
  logic        pilot_place;
  logic [1:0]  pilot_group;
  logic [10:0] amplitude;

  assign carrier     = s1_bin + 9'd216;
  assign pilot_place = (carrier < 9'd432) && (carrier % 9'd3 == 9'd0);
  assign pilot_group = 2'd0 - carrier[1:0];
  assign amplitude   = 11'(({1'b0, abs_re} + {1'b0, abs_im}) >> 6);

  // Stage 2: differential phase against the previous symbol
  logic        s2_valid;
  logic        s2_done;
  logic        s2_hit;
  logic        s2_pilot;
  logic [3:0]  s2_run;
  logic [4:0]  s2_trial;
  logic [2:0]  s2_octant;
  logic [1:0]  s2_group;
  logic [10:0] s2_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_done  <= 1'b0;
      s2_hit   <= 1'b0;
      s2_pilot <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_done  <= s1_done;
      s2_hit   <= s1_valid && hit;
      s2_pilot <= s1_valid && pilot_place;
    end
  end

  always_ff @(posedge gclk) begin
    s2_run       <= hit_run;
    s2_trial     <= hit_trial;
    s2_octant    <= octant;
    s2_group     <= pilot_group;
    s2_amplitude <= amplitude;
  end

  // Keep the phase modulo 180 degrees of every trial bin, and the full octant
  // of the TMCC carriers at the center trial
  logic [1:0] phase_store [RUNS][TRIALS];
  logic [NUM_TMCC-1:0] tmcc_half;
  logic [1:0] previous_phase;
  logic [1:0] delta;
  logic       s2_center;
  logic [2:0] tmcc_previous;

  assign previous_phase = phase_store[s2_run][s2_trial];
  assign delta          = s2_octant[1:0] - previous_phase;
  assign s2_center      = s2_hit && (s2_run < 4'(NUM_TMCC)) && (s2_trial == 5'(CENTER));

  always_ff @(posedge gclk) begin
    if (s2_hit) begin
      phase_store[s2_run][s2_trial] <= s2_octant[1:0];
    end
    if (s2_center) begin
      tmcc_half[s2_run[1:0]] <= s2_octant[2];
      tmcc_previous          <= {tmcc_half[s2_run[1:0]], previous_phase};
    end
  end

  // Take the window move of each symbol after timing lock
  // The FFT output of a symbol follows its own fe_sym_end, which gives the
  // move of that window against the one before, as in chan_est.
  logic [1:0] symbol_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_move <= 2'd0;
    end else if (fe_sym_end) begin
      symbol_move <= timing_lock ? fe_slip : 2'd0;
    end
  end

  // Turn the TMCC carriers back to the previous symbol's window
  // The stores keep the carrier as read, which is the window of the next
  // symbol's differential. The TMCC bins leave the FFT 61 or more outputs
  // apart in its digit-reversed order, so one turn ends before the next one
  // starts.
  logic               turn_start;
  logic               turn_busy;
  logic               turn_done;
  logic signed [17:0] turned_re;
  logic signed [17:0] turned_im;
  logic [2:0]         tmcc_delta;

  assign turn_start = s1_valid && hit && (hit_run < 4'(NUM_TMCC)) && (hit_trial == 5'(CENTER));

  pc_tmcc_turn u_tmcc_turn (
    .clk     (clk),
    .gclk    (gclk),
    .rst_n   (rst_n),
    .start   (turn_start),
    .carrier (hit_run[1:0]),
    .move    (symbol_move),
    .in_re   (s1_re),
    .in_im   (s1_im),
    .busy    (turn_busy),
    .done    (turn_done),
    .out_re  (turned_re),
    .out_im  (turned_im)
  );

  assign tmcc_delta = phase_octant(turned_re, turned_im) - tmcc_previous;

  // Weigh the TMCC differential, +-2 per carrier
  logic signed [4:0] tmcc_sum;
  logic signed [4:0] tmcc_weight;
  logic              clear_sums;

  always_comb begin
    case (tmcc_delta)
      3'd0:    tmcc_weight = 5'sd2;
      3'd1:    tmcc_weight = 5'sd1;
      3'd3:    tmcc_weight = -5'sd1;
      3'd4:    tmcc_weight = -5'sd2;
      3'd5:    tmcc_weight = -5'sd1;
      3'd7:    tmcc_weight = 5'sd1;
      default: tmcc_weight = 5'sd0;
    endcase
  end

  // Sum the pilot-group amplitudes
  logic [16:0] pilot_sum [4];

  always_ff @(posedge gclk) begin
    if (clear_sums) begin
      for (int group = 0; group < 4; group++) begin
        pilot_sum[group] <= 17'd0;
      end
    end else if (s2_pilot) begin
      pilot_sum[s2_group] <= pilot_sum[s2_group] + {6'd0, s2_amplitude};
    end
  end

  // Stage 3: accumulate the squared differential vectors per trial
  logic              counting;
  logic              s3_done;
  logic              s3_update;
  logic [4:0]        s3_trial;
  logic [1:0]        s3_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_done   <= 1'b0;
      s3_update <= 1'b0;
    end else begin
      s3_done   <= s2_done;
      s3_update <= s2_hit && counting;
    end
  end

  always_ff @(posedge gclk) begin
    s3_trial <= s2_trial;
    s3_delta <= delta;
  end

  // Sum the TMCC carriers
  always_ff @(posedge gclk) begin
    if (clear_sums) begin
      tmcc_sum <= 5'sd0;
    end else if (turn_done) begin
      tmcc_sum <= tmcc_sum + tmcc_weight;
    end
  end

  logic signed [7:0] trial_re [TRIALS];
  logic signed [7:0] trial_im [TRIALS];
  logic              scanning;
  logic              scan_clears;
  logic [4:0]        scan_trial;
  logic [4:0]        trial_index;
  logic signed [7:0] selected_re;
  logic signed [7:0] selected_im;

  assign trial_index = scanning ? scan_trial : s3_trial;
  assign selected_re = trial_re[trial_index];
  assign selected_im = trial_im[trial_index];

  always_ff @(posedge gclk) begin
    if (scanning && scan_clears) begin
      trial_re[trial_index] <= 8'sd0;
      trial_im[trial_index] <= 8'sd0;
    end else if (s3_update && !scanning) begin
      case (s3_delta)
        2'd0:    trial_re[trial_index] <= selected_re + 8'sd1;
        2'd1:    trial_im[trial_index] <= selected_im + 8'sd1;
        2'd2:    trial_re[trial_index] <= selected_re - 8'sd1;
        default: trial_im[trial_index] <= selected_im - 8'sd1;
      endcase
    end
  end

  // End-of-symbol steps
  typedef enum logic [2:0] {
    IDLE,
    COMPARE,
    DECIDE,
    TAG,
    SCAN
  } step_t;

  step_t       step;
  logic        symbol_ended;
  logic        scan_decides;
  logic        scan_decides_done;
  logic [2:0]  window_count;
  logic [1:0]  skip_count;
  logic        tmcc_bit;
  logic [16:0] pilot_upper;
  logic [16:0] pilot_lower;
  logic [1:0]  pilot_upper_group;
  logic [1:0]  pilot_lower_group;
  logic [1:0]  pilot_measured;
  logic [1:0]  sp_phase;
  logic [1:0]  sp_confidence;
  logic [14:0] sync_bits;
  logic [15:0] sync_word;
  logic        sync_match;
  logic [7:0]  position;
  logic [7:0]  position_next;
  logic        sync_miss;
  logic [7:0]  tmcc_fields;
  logic [8:0]  layer_bits;
  logic [7:0]  best_metric;
  logic [4:0]  best_trial;
  logic [7:0]  scan_metric;
  logic signed [5:0] offset_sum;

  assign active = fft_out_valid || s1_valid || s2_valid || s3_done || s3_update || turn_busy || turn_done
                  || (step != IDLE);
  assign counting = (skip_count == 2'd0);
  assign scanning = (step == SCAN);
  assign clear_sums = (step == TAG) || scanning;

  assign sync_word     = {sync_bits[14:0], tmcc_bit};
  assign sync_match    = (sync_word == TMCC_SYNC_W0) || (sync_word == TMCC_SYNC_W1);
  assign position_next = (position == 8'd203) ? 8'd0 : position + 8'd1;
  assign layer_bits    = {tmcc_fields, tmcc_bit};
  assign pilot_measured = (pilot_upper >= pilot_lower) ? pilot_upper_group : pilot_lower_group;

  // Measure the scanned trial as |re| + |im|
  logic [7:0] trial_abs_re;
  logic [7:0] trial_abs_im;

  assign trial_abs_re = selected_re[7] ? 8'(-selected_re) : 8'(selected_re);
  assign trial_abs_im = selected_im[7] ? 8'(-selected_im) : 8'(selected_im);
  assign scan_metric  = trial_abs_re + trial_abs_im;

  assign offset_sum = {int_offset[4], int_offset} + 6'(best_trial) - 6'(CENTER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step              <= SCAN;
      symbol_ended      <= 1'b0;
      scan_decides      <= 1'b0;
      scan_clears       <= 1'b1;
      scan_trial        <= 5'd0;
      window_count      <= 3'd0;
      skip_count        <= 2'd1;
      tmcc_bit          <= 1'b0;
      pilot_upper       <= 17'd0;
      pilot_lower       <= 17'd0;
      pilot_upper_group <= 2'd0;
      pilot_lower_group <= 2'd0;
      sp_phase          <= 2'd0;
      sp_confidence     <= 2'd0;
      sync_bits         <= 15'd0;
      position          <= 8'd0;
      sync_miss         <= 1'b0;
      frame_lock        <= 1'b0;
      tmcc_fields       <= 8'd0;
      tmcc_params       <= 8'd0;
      tmcc_valid        <= 1'b0;
      best_metric       <= 8'd0;
      best_trial        <= 5'd0;
      int_offset        <= 5'd0;
      int_offset_valid  <= 1'b0;
      sym_tag_valid     <= 1'b0;
      sym_tag           <= 8'd0;
      sym_tag_locked    <= 1'b0;
    end else begin
      sym_tag_valid <= 1'b0;
      case (step)
        // Wait for the last TMCC turn
        IDLE: begin
          if (s3_done || symbol_ended) begin
            symbol_ended <= turn_busy || turn_done;
            if (!turn_busy && !turn_done) begin
              step <= COMPARE;
            end
          end
        end

        // Take the TMCC bit and compare the pilot groups in pairs
        COMPARE: begin
          step              <= DECIDE;
          tmcc_bit          <= tmcc_sum[4];
          pilot_upper       <= (pilot_sum[0] >= pilot_sum[1]) ? pilot_sum[0] : pilot_sum[1];
          pilot_upper_group <= (pilot_sum[0] >= pilot_sum[1]) ? 2'd0 : 2'd1;
          pilot_lower       <= (pilot_sum[2] >= pilot_sum[3]) ? pilot_sum[2] : pilot_sum[3];
          pilot_lower_group <= (pilot_sum[2] >= pilot_sum[3]) ? 2'd2 : 2'd3;
        end

        // Track the SP phase, the frame position and the layer-A fields
        DECIDE: begin
          step      <= TAG;
          sync_bits <= sync_word[14:0];
          if (pilot_measured == sp_phase + 2'd1) begin
            sp_phase <= sp_phase + 2'd1;
            if (sp_confidence != 2'd3) begin
              sp_confidence <= sp_confidence + 2'd1;
            end
          end else if (sp_confidence == 2'd0) begin
            sp_phase <= pilot_measured;
          end else begin
            sp_phase      <= sp_phase + 2'd1;
            sp_confidence <= sp_confidence - 2'd1;
          end
          if (!frame_lock) begin
            if (sync_match) begin
              frame_lock <= 1'b1;
              position   <= 8'd16;
              sync_miss  <= 1'b0;
            end
          end else begin
            position <= position_next;
            if (position_next == 8'd16) begin
              if (sync_match) begin
                sync_miss <= 1'b0;
              end else if (sync_miss) begin
                frame_lock <= 1'b0;
                tmcc_valid <= 1'b0;
              end else begin
                sync_miss <= 1'b1;
              end
            end
            if (position_next >= 8'd28 && position_next <= 8'd36) begin
              tmcc_fields <= layer_bits[7:0];
            end
            if (position_next == 8'd36) begin
              tmcc_params <= {layer_bits[2:0], layer_bits[5:3], layer_bits[7:6]};
              tmcc_valid  <= (layer_bits[8] == 1'b0) && (layer_bits[5:3] <= 3'd4);
            end
          end
          if (skip_count != 2'd0) begin
            skip_count <= skip_count - 2'd1;
          end else begin
            window_count <= window_count + 3'd1;
          end
        end

        // Give the tag, then scan the trials after every symbol
        // A trial that reaches the threshold decides at once, so the offset is
        // known after three clean symbol pairs rather than at the window end.
        // The trials clear at the window end, and in the symbols skipped after
        // a decision, whose counts belong to the old offset.
        TAG: begin
          sym_tag_valid  <= 1'b1;
          sym_tag_locked <= frame_lock;
          sym_tag        <= frame_lock ? position : {6'd0, sp_phase};
          step           <= SCAN;
          scan_decides   <= (skip_count == 2'd0);
          scan_clears    <= (window_count == 3'(WINDOW)) || (skip_count != 2'd0);
          scan_trial     <= 5'd0;
          best_metric    <= 8'd0;
          best_trial     <= 5'(CENTER);
          if (window_count == 3'(WINDOW)) begin
            window_count <= 3'd0;
          end
        end

        // Scan and clear the trials, then move the NCO to the best one
        default: begin
          if (scan_metric > best_metric) begin
            best_metric <= scan_metric;
            best_trial  <= scan_trial;
          end
          if (scan_trial == 5'(TRIALS - 1)) begin
            step         <= IDLE;
            scan_decides <= 1'b0;
            scan_trial   <= 5'd0;
          end else begin
            scan_trial <= scan_trial + 5'd1;
          end
        end
      endcase

      // Apply the decision in the cycle after the scan
      if (step == IDLE && scan_decides_done && !frame_lock && best_metric >= 8'(THRESHOLD)
          && (!int_offset_valid || best_trial != 5'(CENTER))) begin
        int_offset_valid <= 1'b1;
        skip_count       <= 2'd2;
        window_count     <= 3'd0;
        if (offset_sum > 6'sd8) begin
          int_offset <= 5'sd8;
        end else if (offset_sum < -6'sd8) begin
          int_offset <= -5'sd8;
        end else begin
          int_offset <= offset_sum[4:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_decides_done <= 1'b0;
    end else begin
      scan_decides_done <= scanning && scan_decides && (scan_trial == 5'(TRIALS - 1));
    end
  end

  // Layer in use
  // Interleave codes 4 to 7 give no length, so they count as unsupported
  // like DQPSK and 64QAM.
  logic layer_supported;

  assign layer_supported = ((layer_active[1:0] == 2'd1) || (layer_active[1:0] == 2'd2))
                           && !layer_active[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_active       <= 8'd0;
      layer_active_valid <= 1'b0;
    end else begin
      layer_active       <= cfg_manual ? cfg_layer : tmcc_params;
      layer_active_valid <= cfg_manual || tmcc_valid;
    end
  end

  assign unsupported  = layer_active_valid && !layer_supported;
  assign layer_usable = layer_active_valid && layer_supported;

endmodule
