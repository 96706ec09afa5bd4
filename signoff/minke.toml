# Minke-DEMOD sign-off configuration

include = "signoff/minke.limits.toml"
design = "design.json"
# Every tool's time-out is 12 times the command's own. In the release run
# of r19, with the own scripts running beside it, the rtl check read the RTL
# a second time, optimised, two hours in, and failed on that comparison (526
# collar and datapath registers without a partner); alone on the same
# netlist it passed in 1,047 s on its first reading.
patience = 12

# Build folder of the flow, which a run may point elsewhere with -D build=FOLDER
[vars]
build = "build/minke"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Kit corners, with the pad library of each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/minke_func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/minke_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/minke_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/minke_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Release 1.1 goals: peak power, and the burst no longer than release 1.0's,
# so that power falls by drawing less and not by spreading the same work
[[goal]]
figure = "power_mw"
max = 35.0

[[goal]]
figure = "bench_burst_cycles"
max = 10174

# Power from the workload with the sample port at the tuner's rate
# The bench's own workload run acquires on a faster sample clock to save time.
[power]
workload = "test=workload +adc_real"

# Output pads drive the board's 10 pF
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the specification's board load of 10 pF lies above the pad's Liberty limit but inside its delay tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and the eight chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain passes from one clock branch to another"

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n"]
reason = "Test mode takes every reset straight from rst_n, so that scan data never resets a register. rst_n is a tester input then, held high through shift and capture."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_if.hold_flag", "u_core.u_spi_regs.write_flag", "u_core.u_spi_regs.read_flag", "u_core.u_sys_ctl.read_ack_flag"]
reason = "toggle flags of the sample and SPI handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_sys_ctl.u_select_sync.meta"]
reason = "spi_cs_n brought to clk, where it clears the lost-frame flag"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_n", "spi_cs_n"]
to = ["u_core.u_sys_ctl.frame_lost", "u_core.u_sys_ctl.u_select_sync.meta", "u_core.u_sys_ctl.deselected"]
reason = "While rst_n and spi_cs_n are both low, the lost-frame flag is set and both stages of the spi_cs_n synchronizer are cleared, asynchronously. Only the flag's clear is clocked, by the synchronized spi_cs_n, which stays low until spi_cs_n is seen high again. At the release the second stage takes the cleared first stage and the flag stays set, so neither changes, and the first stage samples spi_cs_n as a synchronizer does. The set and its release may therefore come at any time."

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["u_core.u_sys_ctl.frame_lost"]
to = ["u_core.u_spi_regs.*"]
reason = "The lost-frame flag only asserts the SPI frame reset. It clears two to three clk cycles after spi_cs_n is seen high, while spi_cs_n still holds the frame reset for at least its 200 ns deselect time, so the frame registers leave reset only at the fall of spi_cs_n, which is timed against spi_sclk as recovery and removal."

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "u_core.u_sys_ctl.sample_reset"]
reason = "reset synchronizers on clk and adc_clk, and the sample reset request"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["u_core.u_sys_ctl.sys_sync_n"]
to = ["u_core.u_spi_regs.*"]
reason = "rst_sys_n leaves reset two clk cycles after rst_n. A frame under rst_n stays in reset and loads nothing. A frame that starts at or after the rise of rst_n loads the SPI flags and holding registers only at its 8th or 32nd spi_sclk edge, at least 700 ns after its first, and the acknowledge that they sample is held at 0 by rst_sys_n itself, so none of them changes at the release."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_if.hold_i", "u_core.u_sample_if.hold_q"]
reason = "sample holding register, taken on the synchronized flag and stable for 16 adc_clk cycles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.write_addr", "u_core.u_spi_regs.write_data", "u_core.u_spi_regs.read_addr"]
reason = "SPI holding registers, used on the synchronized write or read flag and kept until the next frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sys_ctl.read_data", "u_core.u_sys_ctl.read_refused"]
reason = "read holding register, loaded with the acknowledge toggle and shifted out once the acknowledge is synchronized"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["adc_i"]
to = ["u_core.u_sample_if.capture_i"]
reason = "adc_i is synchronous to adc_clk and is timed by its input delay, as adc_q is. Its maximum delay to the scan data pins of the chain heads makes the check take the whole port as asynchronous."
