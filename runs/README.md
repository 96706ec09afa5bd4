# Flow runs

Each run below decided something. The figures are at the slow corner
(1.08 V, 125 C) in mode `func`, with 5% OCV derates, 0.34 ns setup
uncertainty and ideal clocks, from `build/minke/reports/place_timing.txt` of
the run. Runs use 8 OpenROAD threads.

| run | RTL and flow | cells after synthesis | placed WNS | placed TNS | decided |
|---|---|---|---|---|---|
| `place-1` | first full RTL, shared SDC | 84,700 | -42.07 ns | | scan data pins need an exception in the functional modes |
| `place-2` | false path from `adc_i` to the scan data pins | 84,700 | -0.41 ns | -4.1 ns | the estimator's multipliers bind |
| `place-3` | Booth multipliers in synthesis | 76,115 | +0.414 ns | 0 | placement closes with margin |
| `place-4` | registered estimator products, four-cycle loop, FFT window rotation (5e9d64f) | 74,813 | +1.046 ns | 0 | the SRAM read path binds; the flow goes on to the clock tree |
| `cts-1` | first clock tree on `place-4` | 74,813 | +0.864 ns after repair | 0 | 2,004 hold buffers; register latency up to 5.0 ns; macros 0.63 to 2.37 ns early |
| `grt-1` | first global route on `cts-1` | 74,813 | -0.309 ns before repair | | no overflow; the scan enable and two tie nets span the core unbuffered |
| `cts-2` | tie nets split, scan enable buffered, macro clock delay cells (aadc438) | 74,813 | +0.780 ns after repair | 0 | every macro 0.74 to 0.90 ns ahead of its pin-edge registers; 1,655 hold buffers |
| `grt-2` | global route on `cts-2` | 74,813 | +0.235 ns after repair | 0 | no overflow, hold +0.038 ns, no antenna violation left; detailed routing can start |
| `route-1` | detailed route of `grt-2` (54290dc) | 74,813 | | | stalled at 2,714 router violations, 2,300 of them on TopMetal1 tracks 2.28 um apart; tracks now 3.28 um |
| `route-2` | flow again from the floorplan (aa3b817) | 74,813 | +0.184 ns at global route | 0 | 0 router violations in 2,314 s; antenna diodes found no site among the fill cells (DPL-0036), route lost |
| `route-3` | detailed route as its own stage, antennas before fill, hold ECO (af57283 to 55c192d) | 74,813 | +0.542 ns after the ECO | 0 | 0 router violations in 2,571 s; first full sign-off run `p1_full` in every mode; see `runs/route-3.rst` |
| `route-4` | RTL of 4efb3bd (test-mode reset requests), falling-edge scan flip-flops behind a lockup, repair after the antenna jumpers, ECO in func and capture (4efb3bd to fe0d51d) | 74,874 | +0.458 ns after the func ECO | 0 | 0 router violations in 3,322 s; see `runs/route-4.rst` |
| `cts-3` | designed clock tree on the RTL of the second freeze; flow parasitics as sign-off's | 82,855 | +0.436 ns after repair | 0 | register latency 1.86 to 3.93 ns, 13 levels, 1,026 hold buffers; see `runs/cts-3.rst` |
| `route-5` | the chip of the second freeze: falling-edge flip-flops first in their chains, held outline, test-mode hold in the tree and global route stages, pilot rotator inputs registered | 82,855 | +0.346 ns after the func ECO | 0 | 0 router violations in 2,955 s; see `runs/route-5.rst` |
| `route-6` | RTL with the TMCC turn (C6); register delay cells of at most four loads; ECO stages on extracted parasitics for electrical repair, port skew and hold at both corners | 84,109 | +0.640 ns placed, +1.191 ns after the electrical ECO | 0 | 0 router violations in 2,614 s; sign-off passes slack, clocks and electrical (`r6final2`); see `runs/route-6.rst` |
| `route-7` | `route-6` with the stage `eco_antenna`: a diode beside `ce_ram0/A_BIST_ADDR[6]` (25fe44f) | 84,109 | | 0 | sign-off run `r7_release` passes; the `own-antenna` marker stays, the gate being behind another pin; see `runs/route-8.rst` |
| `route-8` | the diode beside `ce_ram0/A_ADDR[7]` instead (e625adb) | 84,109 | | 0 | no `own-antenna` marker; release sign-off run `r8_release` passes; release 1.0; see `runs/route-8.rst` |
| `gating` | RTL power batch: SRAM pin-edge registers gated, enables low while deselected, BIST collars gated (6138bc1) | | | | bench, coverage and mutants as before; about 2.6 mW estimated; see `runs/gating.rst` |
| `power-1.0` | release 1.0 rebuilt from 2d2f598 and its power split (`base_power`) | 84,109 | | | 41.471 mW as `r8_release`; clock network 17.64 mW; see `runs/power-1.0.rst` |
| `r11` | power batch and the clock tree of `cts-4` (2859ae5) | 84,051 | +0.593 ns after the tree, +0.343 ns after the func ECO | 0 | 0 router violations in 3,715 s; setup and hold met (`r11_timing`); fanout, port skew and R8 open; see `runs/cts-4.rst` and `runs/r11.rst` |
| `r12` | release build by make in a new folder (a8d4853, ECO of aa9033e) | | +0.593 ns after the tree, +0.502 ns after the func ECO | 0 | 0 router violations in 3,939 s; stopped in the hold ECO at the session's end; `fft_ram1` 0.620 ns and a 3.38 ns slew on the test-mode net after the electrical ECO; see `runs/r12.rst` |
| `r13` | `r12` carried on from the electrical ECO by make (8102a7c): free pin-edge register delays, no delay cells in the electrical repair | 84,102 | +1.022 ns after the electrical ECO | 0 | R8 met (32 of 32, 0.752 to 0.897 ns); sign-off run `r13_record` (`--record`): 25.26 mW, 28 checks pass, `drc` fails on one TM2.bR marker; `own-antenna` marks gates up to 253.0 in three macros; see `runs/r13.rst` |
| `r14` | `r13` with `eco_antenna` of 7595d14: TopMetal2 kept 5.2 um off the wide straps, 37 diodes at macro address pin groups | 84,102 | | 0 | 0 router violations and 0 antenna nets after the stage; no TopMetal2 signal within 5.0 um of a strap by the stage's probe; R8 met (0.750 to 0.897 ns); `own-antenna` passes; `r14_part` (slack, electrical, clocks, antenna, routing) passes; release sign-off run `r14_release` passes (30 checks, record 21 of 21, 25.26 mW) and every own script passes; the extra DRC decks pass in `r14_drc`; release 1.1; see `runs/r13.rst` |
| `power-recovery` | probe of plan item 4 on `r14`: the resizer's power recovery in `func` at the slow corner with 0.5 ns of setup margin, delay cells and clock network kept, drivers over a limit put back (`make power-recovery`) | 84,102 | | | 943 cells downsized for 0.041 mW (25.532 to 25.491 mW by the flow's report); fast hold unchanged in every mode; `shift` setup -0.462 ns on the `spi_miso` output; not made as a stage; see `runs/power-recovery.rst` |
| `spi-input` | RTL of f04e27a with the SPI inputs timed from the falling edge of `spi_sclk`, to global route, with and without the test-mode hold repair bounded by the inputs' functional window (8928e08) | 84,102 | | 0 | the tree's test-mode hold repair had filled the 5 ns window with delay cells (`func` setup +0.03 ns at global route); bounded, +0.57 ns with capture hold +0.25 ns at fast; see `runs/spi-input.rst` |
| `r15` | repairs F1 to F7 of release 1.1 (b150d0a), `make route`, 8 threads | 84,638 | +0.302 ns placed, +0.059 ns after the tree, +0.066 ns at global route | 0 | no overflow at global route; SPI input setup in `func` +0.22 ns, `spi_cs_n` recovery +1.12 ns at global route; 0 router violations in 4,990 s; WNS +0.275 ns after the route stage; ECO stages with a fanout split in `eco_antenna` (3930eaa); sign-off run `r15_record`: SIGNOFF FAIL, setup +0.340 ns, hold +0.096 ns, 25.14 mW, DRC 0, `rtl` and `lvs` (1 short) fail, mutants 25 of 30; `own-antenna` marks one gate in `ce_ram1` at 204.5; see `runs/r15.rst` |
| `r16` | `r15` with diodes at four `ce_ram1` pins in `eco_antenna`, `make route gds views` in the same build folder | 84,638 | | 0 | only `eco_antenna` and later stages ran; `own-antenna` passes with no marker; `r16_lvs` (`--only lvs`) reports the same short; no full sign-off run yet; see `runs/r15.rst` |
| `r17` | rows F1 to F9 and the register-name recoding (e23bc16), `eco_antenna` with antenna rounds and the via spacing step (d38a162), `make route gds views`, 8 threads | 85,516 | +0.029 ns placed, +0.254 ns after the tree, +0.082 ns at global route | 0 | no overflow at global route; 0 router violations in 4,488 s; setup +0.034 ns in `func` after the electrical ECO, `spi_cs_n` recovery 0.00 ns, one `capture` hold endpoint -0.087 ns at the slow corner; hold +0.078 ns at the fast corner; one via pair moved; record run `r17_record`: every check of the command passes but mutants (rtl and lvs failing only on stale pending rows), setup +0.188 ns, hold +0.066 ns, 24.67 mW, DRC 0; `own-clock-skew` (vit_ram 0.694 ns) and `own-antenna` (three gates up to 205.7) fail; see `runs/r17.rst` |
| `r18` | `r17` with `eco_antenna` of e18f13a: the Viterbi macro's clock trim cell a buffer, diodes at nine `ce_ram0` pins and one buffer input, `make route gds views` in the same build folder | 85,516 | | 0 | 0 router violations and 0 antenna nets after the stage; R8 met (32 of 32, 0.728 to 0.892 ns); release sign-off run `r18_release` passes (30 checks, record 21 of 21, 24.67 mW, mutants 26 of 30 with the bench test `neighbours`); every own script passes but `own-antenna`, one `ce_ram0` gate at 205.7; not signed off; see `runs/r17.rst` |
| `r19` | rows F1 to F10 (12e5c6a), `eco_antenna` with a diode at every macro address input, macro clock delay steps as measured on `r17`, `make route gds views`, 8 threads | 86,142 | +0.373 ns placed, +0.245 ns after the tree, +0.076 ns at global route | 0 | no overflow at global route; 0 router violations in 3,754 s; setup +0.290 ns in `func` after the electrical ECO; hold +0.075 ns in every mode at the fast corner; 318 diodes, 0 antenna nets, no via pair to move; R8 met (0.727 to 0.856 ns); release run `r19_release` fails rtl (passes alone, `r19_rtl`) and record (`excepted_endpoints`, renewed by `rec20`); `own-antenna` marks two gates at 200.4 and 200.6; see `runs/r19.rst` and `runs/r19/r19_release.txt` |
| `r20` | `r19` with `eco_antenna` run again: diodes beside `place17319/A` and the clock leaf buffer `clkbuf_leaf_32_u_core.u_tdi.pipe_clk/A`, moved cells' clock nets routed again | 86,142 | as `r19` | 0 | 0 router violations, 0 antenna nets; R8 met (0.727 to 0.856 ns); `own-antenna` passes with no marker; run `r20_partial` (`--only`, no bench, coverage, mutants or gatesim) passed 23 of 24 checks with DRC unfinished; no release run yet; see `runs/r20.rst` |
| `r21` | row F11 (eab7c82), `make route gds views`, 8 threads, flow scripts of `r20` | 87,200 | +0.372 ns placed, +0.155 ns after the tree, +0.060 ns at global route | 0 | no overflow at global route; 0 router violations in 2,829 s; setup +0.417 ns in `func` after the electrical ECO; hold +0.078 ns in every mode at the fast corner; `eco_antenna` stopped once on `r20`'s gate list (3342910 empties it), then 318 diodes and 0 antenna nets; R8 met (0.722 to 0.871 ns); stream-out passes the kit's density rules; views written, `views-check` and `pad-table` pass; no sign-off run; see `runs/r21.rst` |

## place-1: scan data pins in the functional modes

The first placed run reported a WNS of -42.07 ns. The worst paths ran from
`adc_i[k]` to the scan data pin (`SCD`) of the first flip-flop of chain k.
The kit's scan flip-flops check setup on `SCD` with no condition on `SCE`,
so holding `scan_en` at 0 by case analysis leaves these arcs timed. The
port's budget of 50 ns from `adc_clk` then meets the 11 ns bound of the
sample crossing. A lockup latch path from `adc_clk` to `spi_sclk` showed
-1.13 ns for the same reason.

With `scan_en` at 0, no data on `SCD` reaches a register, so the functional
modes carry a false path from `adc_i[*]` to every `SCD` pin, with its reason
in the SDC. Lockup hops between the sample and SPI branches carry a bound.

| | WNS | TNS |
|---|---|---|
| `place-1` | -42.07 ns | |
| `place-2` | -0.41 ns | -4.1 ns |

## Resizer stop on the forwarded TS clock

With `ts_clk` defined as a generated clock on the `ts_clk` port, timing-driven
global placement stopped inside the resizer. The clock is traced from `clk`
through the divider flop, the buffer `u_core.u_ts_out.u_ts_clk_buf` and the
pad. The flow therefore defines `ts_clk` on the buffer's output and times the
pad path as an output against `clk`, while sign-off keeps the definition on
the port. `flow/sdc/minke.sdc` switches on the variable `::minke_flow`.

## place-3 and place-4: the estimator

In `place-2` the worst paths were inside the complex multiply-accumulate units
of `chan_est`. Booth multipliers (`synth -booth`) cut the cell count by 10%
and met timing. Registering the estimator's products, with the loop of R4 at
four cycles, took the worst path out of the estimator altogether. In
`place-4` the ten worst paths of `clk` are SRAM reads into the collar
registers of the time deinterleaver (+1.05 ns). The offset of the macro
clocks in R8 gives these paths more time once the clock tree is built.

Excerpts of `place-4` are in `runs/place-4/`: cells per unit, the floorplan's
sizes and macro positions, the scan chains and the worst paths. The layout
picture is `runs/place.png`.

Not checked in these runs: hold (ideal clocks), routing congestion and the
fast corner.

## cts-1 and grt-1: the first clock tree and global route

The tree builder put the 14 macros on a tree of their own (53 sinks, five
or six levels) and the registers and clock gates on another (2,232 sinks).
With a buffer every 100 um, the register tree has 18 to 19 buffers from the
clock pad to a leaf, and its latency at the slow corner reaches 5.0 ns:

```
Clock clk
   1.20         network latency u_core.u_chan_est.cs_ram1.u_macro/A_CLK
           5.01 network latency u_core.u_chan_est.in_value[25]$_DFF_P_/CLK
           3.80 skew
```

Against the median of its pin-edge registers, each macro's clock came 0.63
(tdi_ram0) to 2.37 ns (cs_ram1) early, where R8 asks for 0.7 to 0.9 ns.
Repair after the tree met setup (+0.864 ns) and hold (+0.05 ns at the fast
corner) with 2,004 hold buffers.

Global routing on Metal2 to TopMetal2 ended with no overflow at 9.1% usage
(Metal2 22%, Metal3 20%), so routing has room. Setup read -0.309 ns before
repair on global-route parasitics. The router's report showed three nets
that cross the whole core unbuffered:

```
[WARNING GRT-0281] Net _028306_ has a large fanout of 2247 terminals.
[WARNING GRT-0281] Net _061148_ has a large fanout of 1586 terminals.
[WARNING GRT-0281] Net core_scan_en has a large fanout of 9528 terminals.
```

The first two are tie-high nets that synthesis left with one tie cell for
the reset pins of registers without reset and the macros' unused mask
inputs. The third is the scan enable, which the resizer left alone because
case analysis holds it at 0 in mode `func`. The placement stage now splits
the tie nets (`repair_tie_fanout`) and frees the scan enable for its buffer
tree, and stops if the enable is still unbuffered. The clock tree stage now
puts delay cells in front of each macro whose clock comes more than 0.9 ns
early. Antenna repair in `grt-1` was stopped before it ended, so no antenna
figure was taken.

## cts-2 and grt-2: macro clock offset and the second global route

The clock tree stage now measures each macro's clock against the median of
its pin-edge registers and puts delay cells (`sg13g2_dlygate4sd1_1`, or
`sg13g2_buf_2` for the last step) in front of its clock pins until the
offset is 0.9 ns or less. 104 cells brought every macro into the 0.7 to
0.9 ns window of R8 (`runs/cts-2/macro_clock_offset.txt`):

```
macro                                         clock_ns  regs_ns   offset registers
u_core.u_chan_est.cs_ram1.u_macro                3.146    3.958    0.811    64
u_core.u_fft.fft_ram1.u_macro                    3.064    3.965    0.901    35
u_core.u_viterbi.vit_ram.u_macro                 3.295    4.036    0.741    84
```

Hold buffers fell from 2,004 to 1,655. The register tree still reaches
4.94 ns of latency with 3.74 ns between the earliest macro pin and the
latest register, which costs hold buffers and power; a tree with fewer
wire buffers is the next step.

| | `cts-1` | `cts-2` |
|---|---|---|
| setup WNS after repair | +0.864 ns | +0.780 ns |
| hold WNS after repair | +0.05 ns | +0.049 ns |
| hold buffers | 2,004 | 1,655 |
| macro offset | 0.63 to 2.37 ns | 0.74 to 0.90 ns |

Global routing of `cts-2` took 25 s with no overflow (9.3% usage). After
repair on global-route parasitics, setup WNS was +0.235 ns at the slow
corner and hold WNS +0.038 ns at the fast corner, and the antenna repair
left no violation (21, then 2, then 0). These figures come from estimated
parasitics; detailed routing and extraction have not been run.

## Sign-off runs of this stop

| run | database | checks | result | record |
|---|---|---|---|---|
| `p3_power` | `route-4` | power, ir | every measured item passes; VDD 0.253%, VSS 0.301% | `runs/ir-route4.rst` |
| `p4_timing` | `route-5` | the timing group | setup met, one hold endpoint, slew, capacitance, clock slew and port skew open | `runs/route-5.rst` |
| `p5_full` | `route-5` | every check in every mode, from commit 67e0bd2 | see the README | `runs/route-5.rst`, `runs/ir-route5.rst`, `runs/route-5/` |
| `r6final2` | `route-6` before the stream-out | slack, clocks, electrical, antenna, routing | every item passes; setup +0.623 ns, hold +0.097 ns | `runs/route-6.rst` |
| `r6_full` | `route-6` | every check in every mode, with `--record`, from a clean checkout of commit 9f81a9b | SIGNOFF PASS, 29 checks pass; figures in `runs/signoff.csv` | `runs/route-6.rst`, `runs/ir-route6.rst`, `runs/route-6/` |
| `r6_release` | `route-6` | `--release`, from a clean checkout of commit ccafc6f | SIGNOFF PASS, 30 checks pass, the record check 21 of 21 | `runs/route-6.rst` |
| `r7_release` | `route-7` | `--release`, from a clean checkout of commit 25fe44f | SIGNOFF PASS, 30 checks pass, every figure equal to `r6_release`'s within 0.01% | `runs/route-8.rst` |
| `r8_release` | `route-8` | `--release`, from a clean checkout of commit e625adb | SIGNOFF PASS, 30 checks pass, the record check 21 of 21; release 1.0 | `runs/route-8.rst`, `runs/route-8/` |

## Pads

`make pad-table` lists the 69 pads of a routed database and checks them
against the pad ring of the specification: a square die, the sample port on
the west side, TS on the east, SPI, clock and reset on the north, test and
AGC on the south, and six VDD and six VSS pads in neighbouring pairs, two
north, two east, one south and one west. You can point it at another database
with `PAD_DB`. On the `6_final.odb` of `route-4` and of `route-8` (release 1.0) every line passed, and the
table and picture of `route-8` are kept in `runs/pads/pads.txt` and
`runs/pads/pad_ring.png` (drawn by `scripts/pad_ring.py` from the table):

| side | pads | signal pads | core supply pairs | I/O supply pads |
|---|---|---|---|---|
| north | 10 | 6 | 2 | 0 |
| east | 20 | 12 | 2 | 4 |
| south | 15 | 11 | 1 | 2 |
| west | 24 | 22 | 1 | 0 |

```
pad_table: PASS core supply pairs on the north side: 2 (2 required)
pad_table: PASS core supply pads without a pair: none
pad_table: PASS IOVDD pads: 3
```

A pair counts its two pads as neighbours in the order along the side, not by
distance. The north side spreads ten pads around `clk`, so the two pads of a
north pair are 296 um apart centre to centre, against 128 um on the west side.
The three IOVDD and three IOVSS pads stand beside the output pads on the
east and south sides, and the check only requires that each kind exists. The drive column is read from the pad
cell's name (`sg13g2_IOPadOut16mA` is a 16 mA output) and is not compared with
the Liberty files.
