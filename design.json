{
  "top": "minke_chip",
  "files": [
    "rtl/minke_tables_pkg.sv",
    "rtl/agc.sv",
    "rtl/bdi.sv",
    "rtl/ce_cell.sv",
    "rtl/ce_cmac.sv",
    "rtl/ce_coef.sv",
    "rtl/ce_freq_pass.sv",
    "rtl/ce_pilot_sign.sv",
    "rtl/ce_rotator.sv",
    "rtl/ce_saturate.sv",
    "rtl/ce_slicer.sv",
    "rtl/ce_time_interp.sv",
    "rtl/ce_update_terms.sv",
    "rtl/chan_est.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/demap.sv",
    "rtl/fdi.sv",
    "rtl/fe_cordic.sv",
    "rtl/fft.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/front_end.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/minke_chip.sv",
    "rtl/minke_core.sv",
    "rtl/pc_tmcc_turn.sv",
    "rtl/pilot_ctl.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_dec.sv",
    "rtl/rs_gf_mul.sv",
    "rtl/rs_gf_scale.sv",
    "rtl/sample_if.sv",
    "rtl/spi_regfile.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_1024x16.sv",
    "rtl/sram_1p_2048x64.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_bit.sv",
    "rtl/sys_ctl.sv",
    "rtl/tdi.sv",
    "rtl/ts_out.sv",
    "rtl/vit_acs.sv",
    "rtl/viterbi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.186,
      "target_ns": 11.186
    },
    {
      "port": "adc_clk",
      "period_ns": 123.047,
      "target_ns": 123.047
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "minke_tb",
    "files": [
      "tb/minke_tb_pkg.sv",
      "tb/spi_master.sv",
      "tb/sample_source.sv",
      "tb/ts_receiver.sv",
      "tb/minke_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=workload",
      "+test=layer_change_b,offset2,qpsk_r23",
      "+test=qam16_r78,neighbours",
      "+test=layer_change_a,window_move",
      "+test=window_move +case=tmcc_move",
      "+test=silence,qam16_r34,qam16_r34_low_snr",
      "+test=sfo_plus,sfo_minus",
      "+test=tmcc_notch,echo_strong",
      "+test=frame_two",
      "+test=reset_pin,unsupported,frame_at_reset,layer_unsupported",
      "+test=reset_core,reset_sample,window_guard,acquire_settle,window_echo_strong",
      "+test=meet,bist,bist_stop,window_echo_quarter,window_echo_sixteenth,window_echo_turned"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/run_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/sdc/minke_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
