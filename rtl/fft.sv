// 512-point FFT

module fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sys_n,
  input  logic        scan_en,

  input  logic        fe_wr_valid,
  input  logic [31:0] fe_wr_data,
  input  logic        fe_sym_end,
  output logic        fe_old_valid,
  output logic [31:0] fe_old_data,

  output logic        fft_out_valid,
  output logic [8:0]  fft_out_bin,
  output logic [15:0] fft_out_re,
  output logic [15:0] fft_out_im,
  output logic        fft_done,
  output logic        fft_busy,

  input  logic        bist_select,
  input  logic        bist_start_fft_ram0,
  output logic        bist_done_fft_ram0,
  output logic        bist_fail_fft_ram0,
  input  logic        bist_start_fft_ram1,
  output logic        bist_done_fft_ram1,
  output logic        bist_fail_fft_ram1
);

  localparam logic [2:0] LastStage = 3'd4;

  typedef enum logic [1:0] {
    Idle,
    Read,
    Drain
  } fft_state_t;

  logic               datapath_clk;
  fft_state_t         state;
  logic [2:0]         stage;
  logic [8:0]         read_count;
  logic [2:0]         slot;
  logic [8:0]         base_address;
  logic               finish;

  logic [8:0]         write_pointer;
  logic [31:0]        write_hold;
  logic               read_pending;
  logic               write_pending;
  logic               old_read;
  logic               new_write;
  logic               old_read_done;
  logic               first_stage_read;

  logic               radix4_read;
  logic               read_issue;
  logic [1:0]         read_index;
  logic               read_final;
  logic [7:0]         read_group;
  logic [8:0]         read_position;

  logic               tag1_valid;
  logic [1:0]         tag1_index;
  logic               tag1_final;
  logic [7:0]         tag1_group;
  logic [2:0]         tag1_stage;
  logic               tag2_valid;
  logic [1:0]         tag2_index;
  logic               tag2_final;
  logic [7:0]         tag2_group;
  logic [2:0]         tag2_stage;

  logic               pending;
  logic [7:0]         pending_group;
  logic [2:0]         pending_stage;
  logic               group_ready;
  logic [7:0]         ready_group;
  logic [2:0]         ready_stage;
  logic               emit_start;
  logic               emit_active;
  logic               emit_radix2;
  logic               emit_last;
  logic               emit_compute;
  logic [2:0]         emit_count;
  logic [1:0]         emit_output;
  logic [8:0]         emit_exponent;
  logic [6:0]         emit_step;
  logic [7:0]         emit_group;
  logic [2:0]         emit_stage;

  logic signed [17:0] butterfly_re;
  logic signed [17:0] butterfly_im;
  logic [13:0]        rom_cosine;
  logic [13:0]        rom_sine;

  logic [1:0]         quadrant;
  logic signed [17:0] halved_re;
  logic signed [17:0] halved_im;

  logic               m1_valid;
  logic               m1_output;
  logic [8:0]         m1_position;
  logic signed [15:0] m1_re;
  logic signed [15:0] m1_im;
  logic [13:0]        m1_first_weight;
  logic [13:0]        m1_second_weight;
  logic [3:0]         m1_negate;
  logic               real_valid;
  logic               imag_valid;
  logic [8:0]         real_position;
  logic [8:0]         imag_position;
  logic               result_valid;
  logic [8:0]         result_position;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic               pipeline_empty;
  logic               output_valid;


  logic               ram0_req;
  logic               ram0_we;
  logic [8:0]         ram0_addr;
  logic [31:0]        ram0_rdata;
  logic               ram1_req;
  logic               ram1_we;
  logic [8:0]         ram1_addr;
  logic [31:0]        ram1_rdata;

  logic               bist0_req;
  logic               bist0_we;
  logic [8:0]         bist0_addr;
  logic [31:0]        bist0_wdata;
  logic [31:0]        bist0_wmask;
  logic               bist1_req;
  logic               bist1_we;
  logic [8:0]         bist1_addr;
  logic [31:0]        bist1_wdata;
  logic [31:0]        bist1_wmask;
  logic               unused_bist0_b_req;
  logic [8:0]         unused_bist0_b_addr;
  logic               unused_bist1_b_req;
  logic [8:0]         unused_bist1_b_addr;

  // Place input index m of a group, stages in decimation order
  function automatic logic [8:0] fft_position(input logic [2:0] stage_number, input logic [7:0] group,
                                              input logic [1:0] index);
    case (stage_number)
      3'd0: return {index, group[6:0]};
      3'd1: return {group[6:5], index, group[4:0]};
      3'd2: return {group[6:3], index, group[2:0]};
      3'd3: return {group[6:1], index, group[0]};
      default: return {group, index[0]};
    endcase
  endfunction

  // Twiddle exponent step of a group, in 1/512 turns
  function automatic logic [6:0] fft_step(input logic [2:0] stage_number, input logic [6:0] group);
    case (stage_number)
      3'd0: return group[6:0];
      3'd1: return {group[4:0], 2'b00};
      3'd2: return {group[2:0], 4'b0000};
      3'd3: return {group[0], 6'b000000};
      default: return 7'd0;
    endcase
  endfunction

  // Gate the datapath between symbols
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fft_busy | fe_sym_end),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // Track the busy window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy <= 1'b0;
      fft_done <= 1'b0;
    end else begin
      fft_busy <= fe_sym_end | (fft_busy & ~fft_done);
      fft_done <= finish;
    end
  end

  // Read before write for the front end
  // The replaced word is read first and the new word written after it. The
  // first stage reads fft_ram0 in even slots only, so neither access waits
  // more than one cycle and the old word returns 3 or 4 cycles after
  // fe_wr_valid.
  assign first_stage_read = read_issue && (stage == 3'd0);
  assign old_read = read_pending && !first_stage_read;
  assign new_write = write_pending && !read_pending && !first_stage_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      old_read_done <= 1'b0;
      fe_old_valid <= 1'b0;
    end else begin
      read_pending <= fe_wr_valid | (read_pending & ~old_read);
      write_pending <= old_read | (write_pending & ~new_write);
      old_read_done <= old_read;
      fe_old_valid <= old_read_done;
      if (new_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fe_wr_valid) begin
      write_hold <= fe_wr_data;
    end
  end

  assign fe_old_data = ram0_rdata;

  // Issue reads of the current stage
  // A radix-4 stage reads in the even slots and writes in the odd ones.
  assign radix4_read = (stage != LastStage);
  assign read_issue = (state == Read) && (!radix4_read || !slot[0]);
  assign read_index = radix4_read ? read_count[1:0] : {read_count[0], 1'b0};
  assign read_final = radix4_read ? (read_count[1:0] == 2'd3) : read_count[0];
  assign read_group = radix4_read ? {1'b0, read_count[8:2]} : read_count[8:1];
  assign read_position = radix4_read ? fft_position(stage, read_group, read_index) : read_count;

  // Step through stages and drains
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      stage <= '0;
      read_count <= '0;
      slot <= '0;
      base_address <= '0;
      finish <= 1'b0;
    end else begin
      slot <= slot + 3'd1;
      finish <= 1'b0;
      case (state)
        Idle: begin
          if (fe_sym_end) begin
            state <= Read;
            stage <= '0;
            read_count <= '0;
            slot <= '0;
            base_address <= write_pointer + 9'd1;
          end
        end
        Read: begin
          if (read_issue) begin
            read_count <= read_count + 9'd1;
            if (read_count == 9'd511) begin
              if (stage == 3'd3 || stage == LastStage) begin
                state <= Drain;
              end else begin
                stage <= stage + 3'd1;
              end
            end
          end
        end
        default: begin
          if (pipeline_empty) begin
            if (stage == LastStage) begin
              state <= Idle;
              finish <= 1'b1;
            end else begin
              state <= Read;
              stage <= LastStage;
            end
          end
        end
      endcase
    end
  end

  // Tag reads until their data returns
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= read_issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    tag1_index <= read_index;
    tag1_final <= read_final;
    tag1_group <= read_group;
    tag1_stage <= stage;
    tag2_index <= tag1_index;
    tag2_final <= tag1_final;
    tag2_group <= tag1_group;
    tag2_stage <= tag1_stage;
  end

  fft_butterfly u_butterfly (
    .clk        (datapath_clk),
    .load_valid (tag2_valid),
    .load_index (tag2_index),
    .load_final (tag2_final),
    .radix2     (tag2_stage == LastStage),
    .load_data  ((tag2_stage == 3'd0) ? ram0_rdata : ram1_rdata),
    .emit_index (emit_output),
    .y_re       (butterfly_re),
    .y_im       (butterfly_im)
  );

  // Start a group's outputs
  // A radix-4 group starts in slot 0, so that its writes fall in the odd
  // slots, clear of the reads in the even ones. The multiplier takes two
  // cycles an output, the last stage bypasses it and gives one output a cycle.
  assign group_ready = pending | (tag2_valid & tag2_final);
  assign ready_group = pending ? pending_group : tag2_group;
  assign ready_stage = pending ? pending_stage : tag2_stage;
  assign emit_radix2 = (emit_stage == LastStage);
  assign emit_last = emit_radix2 ? (emit_count == 3'd1) : (emit_count == 3'd7);
  assign emit_start = group_ready && (!emit_active || emit_last) && (ready_stage == LastStage || slot == 3'd0);
  assign emit_compute = emit_active && (emit_radix2 || !emit_count[0]);
  assign emit_output = emit_radix2 ? {1'b0, emit_count[0]} : emit_count[2:1];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      emit_active <= 1'b0;
    end else begin
      pending <= group_ready & ~emit_start;
      if (emit_start) begin
        emit_active <= 1'b1;
      end else if (emit_last) begin
        emit_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    pending_group <= ready_group;
    pending_stage <= ready_stage;
    if (emit_start) begin
      emit_count <= '0;
      emit_exponent <= '0;
      emit_step <= fft_step(ready_stage, ready_group[6:0]);
      emit_group <= ready_group;
      emit_stage <= ready_stage;
    end else begin
      emit_count <= emit_count + 3'd1;
      if (emit_compute) begin
        emit_exponent <= emit_exponent + 9'(emit_step);
      end
    end
  end

  fft_twiddle_rom u_twiddle_rom (
    .index  (emit_exponent[6:0]),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  // Register the halved butterfly output and its twiddle
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      real_valid <= 1'b0;
      imag_valid <= 1'b0;
      result_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      m1_valid <= emit_compute;
      real_valid <= m1_valid & ~m1_output;
      imag_valid <= real_valid;
      result_valid <= imag_valid;
      output_valid <= emit_compute & emit_radix2;
    end
  end

  assign quadrant = emit_exponent[8:7];
  assign halved_re = (butterfly_re + 18'sd1) >>> 1;
  assign halved_im = (butterfly_im + 18'sd1) >>> 1;

  always_ff @(posedge datapath_clk) begin
    if (emit_compute) begin
      m1_output <= emit_radix2;
      m1_position <= fft_position(emit_stage, emit_group, emit_output);
      m1_re <= fft_saturate(halved_re);
      m1_im <= fft_saturate(halved_im);
      m1_first_weight <= quadrant[0] ? rom_sine : rom_cosine;
      m1_second_weight <= quadrant[0] ? rom_cosine : rom_sine;
      m1_negate[0] <= quadrant[1] ^ quadrant[0];
      m1_negate[1] <= quadrant[1];
      m1_negate[2] <= ~quadrant[1];
      m1_negate[3] <= quadrant[1] ^ quadrant[0];
    end
  end

  function automatic logic signed [15:0] fft_saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  fft_cmul u_cmul (
    .clk           (datapath_clk),
    .first         (m1_valid),
    .y_re          (m1_re),
    .y_im          (m1_im),
    .first_weight  (m1_first_weight),
    .second_weight (m1_second_weight),
    .negate        (m1_negate),
    .product_re    (result_re),
    .product_im    (result_im)
  );

  always_ff @(posedge datapath_clk) begin
    real_position <= m1_position;
    imag_position <= real_position;
    result_position <= imag_position;
  end

  assign pipeline_empty = !read_issue && !tag1_valid && !tag2_valid && !pending && !emit_active
                          && !m1_valid && !real_valid && !imag_valid && !result_valid && !output_valid;

  // Stream the last stage out in digit-reversed order
  assign fft_out_valid = output_valid;
  assign fft_out_bin = {m1_position[0], m1_position[2:1], m1_position[4:3], m1_position[6:5], m1_position[8:7]};
  assign fft_out_re = m1_re;
  assign fft_out_im = m1_im;

  // Share fft_ram0 between the front end and the first stage
  always_comb begin
    ram0_req = first_stage_read | old_read | new_write;
    ram0_we = new_write;
    ram0_addr = first_stage_read ? base_address + read_position : write_pointer;
  end

  // Write results back, read the middle and last stages
  assign ram1_req = result_valid | (read_issue & (stage != 3'd0));
  assign ram1_we = result_valid;
  assign ram1_addr = ram1_we ? result_position : read_position;

  sram_1p_512x32 fft_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .req        (ram0_req),
    .we         (ram0_we),
    .addr       (ram0_addr),
    .wdata      (write_hold),
    .wmask      ('1),
    .rdata      (ram0_rdata),
    .bist_en    (bist_select),
    .bist_req   (bist0_req),
    .bist_we    (bist0_we),
    .bist_addr  (bist0_addr),
    .bist_wdata (bist0_wdata),
    .bist_wmask (bist0_wmask)
  );

  sram_1p_512x32 fft_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .req        (ram1_req),
    .we         (ram1_we),
    .addr       (ram1_addr),
    .wdata      ({result_re, result_im}),
    .wmask      ('1),
    .rdata      (ram1_rdata),
    .bist_en    (bist_select),
    .bist_req   (bist1_req),
    .bist_we    (bist1_we),
    .bist_addr  (bist1_addr),
    .bist_wdata (bist1_wdata),
    .bist_wmask (bist1_wmask)
  );

  mbist_collar #(
    .ADDR_BITS (9),
    .DATA_BITS (32),
    .TWO_PORT  (0)
  ) u_collar_fft_ram0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_fft_ram0),
    .done        (bist_done_fft_ram0),
    .fail        (bist_fail_fft_ram0),
    .ram_req     (bist0_req),
    .ram_we      (bist0_we),
    .ram_addr    (bist0_addr),
    .ram_wdata   (bist0_wdata),
    .ram_wmask   (bist0_wmask),
    .ram_rdata   (ram0_rdata),
    .ram_b_req   (unused_bist0_b_req),
    .ram_b_addr  (unused_bist0_b_addr),
    .ram_b_rdata ('0)
  );

  mbist_collar #(
    .ADDR_BITS (9),
    .DATA_BITS (32),
    .TWO_PORT  (0)
  ) u_collar_fft_ram1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_sys_n),
    .start       (bist_start_fft_ram1),
    .done        (bist_done_fft_ram1),
    .fail        (bist_fail_fft_ram1),
    .ram_req     (bist1_req),
    .ram_we      (bist1_we),
    .ram_addr    (bist1_addr),
    .ram_wdata   (bist1_wdata),
    .ram_wmask   (bist1_wmask),
    .ram_rdata   (ram1_rdata),
    .ram_b_req   (unused_bist1_b_req),
    .ram_b_addr  (unused_bist1_b_addr),
    .ram_b_rdata ('0)
  );

endmodule
