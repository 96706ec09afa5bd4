// Minke-DEMOD core

module minke_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic       adc_valid,
  input  logic [9:0] adc_i,
  input  logic [9:0] adc_q,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       ts_clk,
  output logic       ts_valid,
  output logic       ts_sync,
  output logic       ts_err,
  output logic [7:0] ts_data,
  output logic       agc_pwm,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [7:0] scan_out
);

  // Tie the scan outputs low. Scan insertion later drives each one with
  // test_mode and the end of its chain.
  assign scan_out = '0;

  // Clocks and resets
  logic adc_clk_root;
  logic spi_sclk_root;
  logic rst_sys_n;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_sample_n;
  logic rst_frame_n;

  // SPI crossings
  logic        write_flag;
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic        read_flag;
  logic [6:0]  read_addr;
  logic        read_ack_flag;
  logic        read_refused;
  logic [15:0] read_data;
  logic        reg_write;
  logic [15:0] core_rdata;

  // Configuration
  logic [1:0]  cfg_guard;
  logic        cfg_manual;
  logic [7:0]  cfg_layer;
  logic [15:0] cfg_agc;

  // Memory BIST
  logic        bist_select;
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic        bist_all_pass;
  logic [13:0] bist_pass;
  logic [13:0] bist_fail;
  logic [13:0] collar_start;
  logic [13:0] collar_done;
  logic [13:0] collar_fail;

  // Samples and AGC
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        power_valid;
  logic [15:0] power_level;
  logic [11:0] agc_level;

  // Front end and FFT
  logic        fe_wr_valid;
  logic [31:0] fe_wr_data;
  logic        fe_old_valid;
  logic [31:0] fe_old_data;
  logic        fe_sym_end;
  logic [1:0]  fe_slip;
  logic        timing_lock;
  logic [7:0]  frac_offset;
  logic        fft_out_valid;
  logic [8:0]  fft_out_bin;
  logic [15:0] fft_out_re;
  logic [15:0] fft_out_im;
  logic        fft_done;

  // Pilot control
  logic [4:0]  int_offset;
  logic        int_offset_valid;
  logic        sym_tag_valid;
  logic [7:0]  sym_tag;
  logic        sym_tag_locked;
  logic        frame_lock;
  logic [7:0]  tmcc_params;
  logic        tmcc_valid;
  logic        unsupported;
  logic [7:0]  layer_active;
  logic        layer_active_valid;
  logic        layer_usable;
  logic [7:0]  frame_layer;
  logic        frame_layer_valid;

  // Channel estimator and deinterleavers
  logic        cell_valid;
  logic [8:0]  cell_carrier;
  logic [7:0]  cell_data;
  logic        cell_last;
  logic [7:0]  cell_tag;
  logic        cell_locked;
  logic [8:0]  cell_q;
  logic        tdi_cell_valid;
  logic        tdi_cell_ready;
  logic [7:0]  tdi_cell;
  logic        tdi_cell_first;
  logic [7:0]  tdi_cell_tag;
  logic        tdi_cell_locked;

  // Decoders
  logic        vit_valid;
  logic        vit_ready;
  logic [3:0]  vit_soft0;
  logic [3:0]  vit_soft1;
  logic [1:0]  vit_erase;
  logic        vit_frame_start;
  logic        decoding;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_frame_start;
  logic        rsin_valid;
  logic [7:0]  rsin_data;
  logic        rsin_first;
  logic        pkt_valid;
  logic        pkt_ready;
  logic [7:0]  pkt_data;
  logic        pkt_first;
  logic        pkt_err;
  logic [3:0]  rs_corrected;

  // System control
  sys_ctl u_sys_ctl (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .adc_clk_pin   (adc_clk),
    .spi_sclk_pin  (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .adc_clk       (adc_clk_root),
    .spi_sclk      (spi_sclk_root),
    .rst_sys_n     (rst_sys_n),
    .rst_core_n    (rst_core_n),
    .rst_adc_n     (rst_adc_n),
    .rst_sample_n  (rst_sample_n),
    .rst_frame_n   (rst_frame_n),
    .write_flag    (write_flag),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .read_flag     (read_flag),
    .read_addr     (read_addr),
    .read_ack_flag (read_ack_flag),
    .read_refused  (read_refused),
    .read_data     (read_data),
    .reg_write     (reg_write),
    .core_rdata    (core_rdata),
    .bist_select   (bist_select),
    .bist_start    (bist_start),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_all_pass (bist_all_pass),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail)
  );

  // SPI slave and register file
  spi_regs u_spi_regs (
    .clk                (clk),
    .rst_n              (rst_sys_n),
    .rst_core_n         (rst_core_n),
    .spi_sclk           (spi_sclk_root),
    .rst_frame_n        (rst_frame_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .write_flag         (write_flag),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .read_flag          (read_flag),
    .read_addr          (read_addr),
    .read_ack_flag      (read_ack_flag),
    .read_refused       (read_refused),
    .read_data          (read_data),
    .reg_write          (reg_write),
    .core_rdata         (core_rdata),
    .cfg_guard          (cfg_guard),
    .cfg_manual         (cfg_manual),
    .cfg_layer          (cfg_layer),
    .cfg_agc            (cfg_agc),
    .timing_lock        (timing_lock),
    .frac_offset        (frac_offset),
    .int_offset         (int_offset),
    .int_offset_valid   (int_offset_valid),
    .frame_lock         (frame_lock),
    .tmcc_params        (tmcc_params),
    .tmcc_valid         (tmcc_valid),
    .unsupported        (unsupported),
    .decoding           (decoding),
    .layer_active       (layer_active),
    .layer_active_valid (layer_active_valid),
    .agc_level          (agc_level),
    .smp_valid          (smp_valid),
    .fe_sym_end         (fe_sym_end),
    .cell_last          (cell_last),
    .pkt_valid          (pkt_valid),
    .pkt_ready          (pkt_ready),
    .pkt_first          (pkt_first),
    .pkt_err            (pkt_err),
    .rs_corrected       (rs_corrected)
  );

  // Memory BIST sequencer
  mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_sys_n),
    .bist_select  (bist_select),
    .start        (bist_start),
    .running      (bist_running),
    .done         (bist_done),
    .all_pass     (bist_all_pass),
    .pass         (bist_pass),
    .fail         (bist_fail),
    .collar_start (collar_start),
    .collar_done  (collar_done),
    .collar_fail  (collar_fail)
  );

  // Sample capture
  sample_if u_sample_if (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rst_sys_n    (rst_sys_n),
    .adc_clk      (adc_clk_root),
    .rst_adc_n    (rst_adc_n),
    .rst_sample_n (rst_sample_n),
    .adc_valid    (adc_valid),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .power_valid  (power_valid),
    .power_level  (power_level)
  );

  // AGC, kept through a core reset
  agc u_agc (
    .clk         (clk),
    .rst_n       (rst_sys_n),
    .cfg_agc     (cfg_agc),
    .power_valid (power_valid),
    .power_level (power_level),
    .agc_level   (agc_level),
    .agc_pwm     (agc_pwm)
  );

  // Front end
  front_end u_front_end (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .cfg_guard        (cfg_guard),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .int_offset       (int_offset),
    .int_offset_valid (int_offset_valid),
    .fe_wr_valid      (fe_wr_valid),
    .fe_wr_data       (fe_wr_data),
    .fe_old_valid     (fe_old_valid),
    .fe_old_data      (fe_old_data),
    .fe_sym_end       (fe_sym_end),
    .fe_slip          (fe_slip),
    .timing_lock      (timing_lock),
    .frac_offset      (frac_offset)
  );

  // FFT, with fft_ram0 and fft_ram1
  fft u_fft (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .rst_sys_n           (rst_sys_n),
    .scan_en             (scan_en),
    .fe_wr_valid         (fe_wr_valid),
    .fe_wr_data          (fe_wr_data),
    .fe_sym_end          (fe_sym_end),
    .fe_old_valid        (fe_old_valid),
    .fe_old_data         (fe_old_data),
    .fft_out_valid       (fft_out_valid),
    .fft_out_bin         (fft_out_bin),
    .fft_out_re          (fft_out_re),
    .fft_out_im          (fft_out_im),
    .fft_done            (fft_done),
    .fft_busy            (),
    .bist_select         (bist_select),
    .bist_start_fft_ram0 (collar_start[7]),
    .bist_done_fft_ram0  (collar_done[7]),
    .bist_fail_fft_ram0  (collar_fail[7]),
    .bist_start_fft_ram1 (collar_start[8]),
    .bist_done_fft_ram1  (collar_done[8]),
    .bist_fail_fft_ram1  (collar_fail[8])
  );

  // Pilot control and TMCC
  pilot_ctl u_pilot_ctl (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .cfg_manual         (cfg_manual),
    .cfg_layer          (cfg_layer),
    .fft_out_valid      (fft_out_valid),
    .fft_out_bin        (fft_out_bin),
    .fft_out_re         (fft_out_re),
    .fft_out_im         (fft_out_im),
    .fft_done           (fft_done),
    .fe_sym_end         (fe_sym_end),
    .fe_slip            (fe_slip),
    .timing_lock        (timing_lock),
    .int_offset         (int_offset),
    .int_offset_valid   (int_offset_valid),
    .sym_tag_valid      (sym_tag_valid),
    .sym_tag            (sym_tag),
    .sym_tag_locked     (sym_tag_locked),
    .frame_lock         (frame_lock),
    .tmcc_params        (tmcc_params),
    .tmcc_valid         (tmcc_valid),
    .unsupported        (unsupported),
    .layer_active       (layer_active),
    .layer_active_valid (layer_active_valid),
    .layer_usable       (layer_usable)
  );

  // Channel estimator, with cs_ram0/1 and ce_ram0/1
  // The estimator sees the layer as valid only when it is supported, so that
  // an interleave code of 4 to 7 stops it as 64QAM does. It takes the layer
  // once a frame, and the deinterleaver and the demapper read its frame layer
  // at their own frame start, 18 symbols later.
  chan_est u_chan_est (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .rst_sys_n          (rst_sys_n),
    .scan_en            (scan_en),
    .fft_out_valid      (fft_out_valid),
    .fft_out_bin        (fft_out_bin),
    .fft_out_re         (fft_out_re),
    .fft_out_im         (fft_out_im),
    .fft_done           (fft_done),
    .fe_sym_end         (fe_sym_end),
    .fe_slip            (fe_slip),
    .timing_lock        (timing_lock),
    .sym_tag_valid      (sym_tag_valid),
    .sym_tag            (sym_tag),
    .sym_tag_locked     (sym_tag_locked),
    .layer_active       (layer_active),
    .layer_active_valid (layer_usable),
    .frame_layer        (frame_layer),
    .frame_layer_valid  (frame_layer_valid),
    .cell_valid         (cell_valid),
    .cell_carrier       (cell_carrier),
    .cell_data          (cell_data),
    .cell_last          (cell_last),
    .cell_tag           (cell_tag),
    .cell_locked        (cell_locked),
    .chan_est_busy      (),
    .bist_select        (bist_select),
    .bist_start_cs_ram0 (collar_start[5]),
    .bist_done_cs_ram0  (collar_done[5]),
    .bist_fail_cs_ram0  (collar_fail[5]),
    .bist_start_cs_ram1 (collar_start[6]),
    .bist_done_cs_ram1  (collar_done[6]),
    .bist_fail_cs_ram1  (collar_fail[6]),
    .bist_start_ce_ram0 (collar_start[9]),
    .bist_done_ce_ram0  (collar_done[9]),
    .bist_fail_ce_ram0  (collar_fail[9]),
    .bist_start_ce_ram1 (collar_start[10]),
    .bist_done_ce_ram1  (collar_done[10]),
    .bist_fail_ce_ram1  (collar_fail[10])
  );

  // Frequency deinterleaver address
  fdi u_fdi (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .cell_carrier (cell_carrier),
    .q            (cell_q)
  );

  // Time deinterleaver, with tdi_ram0 to tdi_ram4
  tdi u_tdi (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .rst_sys_n           (rst_sys_n),
    .scan_en             (scan_en),
    .layer_active        (frame_layer),
    .layer_active_valid  (frame_layer_valid),
    .cell_valid          (cell_valid),
    .cell_q              (cell_q),
    .cell_data           (cell_data),
    .cell_last           (cell_last),
    .cell_tag            (cell_tag),
    .cell_locked         (cell_locked),
    .tdi_cell_valid      (tdi_cell_valid),
    .tdi_cell_ready      (tdi_cell_ready),
    .tdi_cell            (tdi_cell),
    .tdi_cell_first      (tdi_cell_first),
    .tdi_cell_tag        (tdi_cell_tag),
    .tdi_cell_locked     (tdi_cell_locked),
    .bist_select         (bist_select),
    .bist_start_tdi_ram0 (collar_start[0]),
    .bist_start_tdi_ram1 (collar_start[1]),
    .bist_start_tdi_ram2 (collar_start[2]),
    .bist_start_tdi_ram3 (collar_start[3]),
    .bist_start_tdi_ram4 (collar_start[4]),
    .bist_done_tdi_ram0  (collar_done[0]),
    .bist_done_tdi_ram1  (collar_done[1]),
    .bist_done_tdi_ram2  (collar_done[2]),
    .bist_done_tdi_ram3  (collar_done[3]),
    .bist_done_tdi_ram4  (collar_done[4]),
    .bist_fail_tdi_ram0  (collar_fail[0]),
    .bist_fail_tdi_ram1  (collar_fail[1]),
    .bist_fail_tdi_ram2  (collar_fail[2]),
    .bist_fail_tdi_ram3  (collar_fail[3]),
    .bist_fail_tdi_ram4  (collar_fail[4])
  );

  // Demapper and depuncturing
  demap u_demap (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .layer_active       (frame_layer),
    .layer_active_valid (frame_layer_valid),
    .tdi_cell_valid     (tdi_cell_valid),
    .tdi_cell_ready     (tdi_cell_ready),
    .tdi_cell           (tdi_cell),
    .tdi_cell_first     (tdi_cell_first),
    .tdi_cell_tag       (tdi_cell_tag),
    .tdi_cell_locked    (tdi_cell_locked),
    .vit_valid          (vit_valid),
    .vit_ready          (vit_ready),
    .vit_soft0          (vit_soft0),
    .vit_soft1          (vit_soft1),
    .vit_erase          (vit_erase),
    .vit_frame_start    (vit_frame_start),
    .decoding           (decoding)
  );

  // Viterbi decoder, with vit_ram
  viterbi u_viterbi (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .rst_sys_n          (rst_sys_n),
    .scan_en            (scan_en),
    .vit_valid          (vit_valid),
    .vit_ready          (vit_ready),
    .vit_soft0          (vit_soft0),
    .vit_soft1          (vit_soft1),
    .vit_erase          (vit_erase),
    .vit_frame_start    (vit_frame_start),
    .decoding           (decoding),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .byte_frame_start   (byte_frame_start),
    .bist_select        (bist_select),
    .bist_start_vit_ram (collar_start[11]),
    .bist_done_vit_ram  (collar_done[11]),
    .bist_fail_vit_ram  (collar_fail[11])
  );

  // Byte deinterleaver, with bdi_ram
  bdi u_bdi (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .rst_sys_n          (rst_sys_n),
    .scan_en            (scan_en),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .byte_frame_start   (byte_frame_start),
    .decoding           (decoding),
    .rsin_valid         (rsin_valid),
    .rsin_data          (rsin_data),
    .rsin_first         (rsin_first),
    .bist_select        (bist_select),
    .bist_start_bdi_ram (collar_start[12]),
    .bist_done_bdi_ram  (collar_done[12]),
    .bist_fail_bdi_ram  (collar_fail[12])
  );

  // RS decoder, with rsp_ram
  rs_dec u_rs_dec (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .rst_sys_n          (rst_sys_n),
    .scan_en            (scan_en),
    .rsin_valid         (rsin_valid),
    .rsin_data          (rsin_data),
    .rsin_first         (rsin_first),
    .decoding           (decoding),
    .pkt_valid          (pkt_valid),
    .pkt_ready          (pkt_ready),
    .pkt_data           (pkt_data),
    .pkt_first          (pkt_first),
    .pkt_err            (pkt_err),
    .rs_corrected       (rs_corrected),
    .bist_select        (bist_select),
    .bist_start_rsp_ram (collar_start[13]),
    .bist_done_rsp_ram  (collar_done[13]),
    .bist_fail_rsp_ram  (collar_fail[13])
  );

  // TS port and its divider
  ts_out u_ts_out (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .rst_sys_n (rst_sys_n),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_data  (pkt_data),
    .pkt_first (pkt_first),
    .pkt_err   (pkt_err),
    .ts_clk    (ts_clk),
    .ts_valid  (ts_valid),
    .ts_sync   (ts_sync),
    .ts_err    (ts_err),
    .ts_data   (ts_data)
  );

endmodule
