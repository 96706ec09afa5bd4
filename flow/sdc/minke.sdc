# Minke-DEMOD constraints, shared by the four modes

if {![info exists minke_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set minke_mode $::env(SIGNOFF_MODE)
  } else {
    set minke_mode func
  }
}
if {$minke_mode ni {func bist shift capture}} {
  error "unknown mode $minke_mode"
}
set test_modes [expr {$minke_mode in {shift capture}}]

# Inner pins that the constraints name
set bist_sel_pin u_core.u_sys_ctl.u_bist_select_gate/Y

# Case analysis by mode
# Each mode fixes the test inputs and the BIST select, because the modes
# differ only in these levels. The BIST select is held on the gate after its
# register, which test_mode forces to 0.
if {$minke_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_pins $bist_sel_pin]
} elseif {$minke_mode eq "bist"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_pins $bist_sel_pin]
} elseif {$minke_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Core clock
if {$minke_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 11.186
}
create_clock -name clk -period $clk_period [get_ports clk]

# TS clock, clk divided by 16 and forwarded
# The divided clock is defined where it leaves the chip, behind the buffer
# and pad that follow the divider flop, never on the flop's own pin. The
# flow's resizer stops on a generated clock traced through the divider to a
# port, so during placement and repair the same clock is defined on the
# buffer's output and the pad path is timed as a clock output against clk.
if {[info exists ::minke_flow] && $::minke_flow} {
  create_generated_clock -name ts_clk -source [get_ports clk] -divide_by 16 [get_pins u_core.u_ts_out.u_ts_clk_buf/X]
} else {
  create_generated_clock -name ts_clk -source [get_ports clk] -divide_by 16 [get_ports ts_clk]
}

# Sample and SPI clocks, functional modes only
if {!$test_modes} {
  create_clock -name adc_clk -period 123.047 [get_ports adc_clk]
  create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
}

set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

if {!$test_modes} {

  # Sample port, from the rising edge of adc_clk at its pin
  # Every port is on a pad, so its budget counts from the clock's pin edge
  # and the clock tree's latency falls inside the chip.
  set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
  set_input_delay -clock adc_clk -max 50.0 $adc_inputs
  set_input_delay -clock adc_clk -min 8.0 $adc_inputs

  # SPI, from spi_sclk at its pin
  # A mode 0 host changes spi_mosi and spi_cs_n after the falling edge, so
  # the input budget counts from that edge and leaves half a period to the
  # sampling edge.
  set spi_inputs [get_ports {spi_cs_n spi_mosi}]
  set_input_delay -clock spi_sclk -clock_fall -max 45.0 $spi_inputs
  set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
  set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

  # Transport stream, from ts_clk at its pin
  set ts_outputs [get_ports {ts_valid ts_sync ts_err ts_data[*]}]
  set_output_delay -clock ts_clk -max 70.0 $ts_outputs
  set_output_delay -clock ts_clk -min 0.0 $ts_outputs

  # TS outputs leave in the phase in which ts_clk falls
  # The enabling registers load only in that divider phase, so the data
  # has eight clk periods to the next rising edge of ts_clk. The testbench
  # asserts that the TS outputs change only in that phase.
  set_multicycle_path -setup -start 8 -from [get_clocks clk] -to [get_clocks ts_clk]
  # Keep the hold check on the same rising edge of ts_clk as the setup check
  set_multicycle_path -hold -start 7 -from [get_clocks clk] -to [get_clocks ts_clk]

  # AGC output, from clk at its pin
  set_output_delay -clock clk -max [expr {0.10 * $clk_period}] [get_ports agc_pwm]
  set_output_delay -clock clk -min 0.0 [get_ports agc_pwm]

  # Sample port crossing into clk
  # The holding register is qualified by a synchronized toggle and stays
  # stable for 16 sample clocks, so the data needs only a bound.
  set_max_delay 11.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
  # The sample reset from the register file reaches the adc_clk reset synchronizer
  set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

  # SPI crossings in both directions
  # Writes and read addresses cross by a synchronized toggle, read data by a
  # synchronized acknowledge, so each needs only a bound.
  set_max_delay 11.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
  set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

  # spi_cs_n into clk
  # The select level sets the lost-frame flag, clears the synchronizer that
  # brings it to clk and crosses that synchronizer, so it needs only a
  # bound: the port's 45 ns budget plus one core clock period.
  set_max_delay 56.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
  set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]


} else {

  # Scan ports and every other input, from clk at its pin
  if {$minke_mode eq "shift"} {
    set port_pct 0.25
  } else {
    set port_pct 0.10
  }
  set test_inputs [get_ports {adc_valid adc_i[*] adc_q[*] spi_cs_n spi_mosi}]
  set test_outputs [get_ports {scan_out[*] spi_miso agc_pwm ts_valid ts_sync ts_err ts_data[*]}]
  set_input_delay -clock clk -max [expr {$port_pct * $clk_period}] $test_inputs
  set_input_delay -clock clk -min 0.0 $test_inputs
  set_output_delay -clock clk -max [expr {$port_pct * $clk_period}] $test_outputs
  set_output_delay -clock clk -min 0.0 $test_outputs

  # Outputs are masked at speed
  # The capture protocol strobes no output between the launch and capture
  # pulses, and the chains carry the result out at the shift rate, so output
  # setup is not checked at speed. Hold stays checked.
  if {$minke_mode eq "capture"} {
    set_false_path -setup -to $test_outputs
  }
}

# Scan inputs outside the test modes
# adc_i[7:0] also feed the chain heads, whose scan data pins the kit checks
# whatever SCE is. With scan_en held at 0 that data never reaches a
# register, so the crossing is only bounded, by the port's 50 ns budget
# plus one core clock period.
if {!$test_modes} {
  set scan_data [get_pins -quiet -hierarchical */SCD]
  if {[llength $scan_data]} {
    set_max_delay 61.0 -ignore_clock_latency -from [get_ports {adc_i[*]}] -to $scan_data
    set_false_path -hold -from [get_ports {adc_i[*]}] -to $scan_data
  }
}

# Forwarded clock pad during placement and repair
if {[info exists ::minke_flow] && $::minke_flow} {
  set outside [at_mean_arrival clk]
  set_output_delay {*}$outside -max 0.0 [get_ports ts_clk]
  set_output_delay {*}$outside -min 0.0 [get_ports ts_clk]
}

# Reset input
# rst_n asserts asynchronously and is released through the reset
# synchronizers, so only its propagation is bounded.
set_max_delay 11.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
