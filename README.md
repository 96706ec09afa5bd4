# Minke-DEMOD

Minke-DEMOD is a one-segment ISDB-T receiver chip. It takes 10-bit I and Q
samples from a tuner at 8.127 MHz, demodulates the mode 3 OFDM segment
(QPSK or 16QAM, all code rates, guard 1/4 to 1/32, time interleaving I = 0
to 4), decodes the convolutional and Reed-Solomon codes and delivers the
transport stream on a byte-wide TS port. It is built on IHP SG13G2 with a
core clock of 89.4 MHz (11.186 ns), 14 single- and two-port SRAM macros and a
ring of 69 pads. An SPI slave gives access to the registers, and a scan and
memory BIST mode serve production test.

![Routed chip](runs/route.png)

The picture shows the routed chip of flow run `route-5`: the five time
deinterleaver macros along the north and south edges, the FFT, carrier store
and estimator macros in the two inner rows, the logic between them, and the
fuse keep-out in the south-west corner.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | units, memories, burst schedule, clocks, resets, modes, pads, floorplan and power grid |
| `doc/interface.rst` | ports, SPI frame, register map, TS timing and reset behaviour |
| `doc/design_review.rst` | review findings R1 to R9 and C1 to C5 with their fixes and tests |
| `doc/integration.rst` | pins and pad order, clocks, port timing, reset sequence, SPI and TS timing, test modes, peak power and grid figures, fuse keep-out |
| `runs/README.md` | the flow runs that decided something, with their figures |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command), `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`, `python3` (with numpy and matplotlib for the IR maps of `scripts/ir_map.py`) and
the IHP SG13G2 kit under `$PDK_ROOT`. `.ci/run` installs the Debian packages
that it can and stops if one of the EDA tools is missing.

## Test command

```
make ci
```

`make ci` runs, in this order, and reports every part even after a failure:

1. `signoff run signoff/minke.toml --only lock,design,bench,coverage,mutants`
   (the twelve runs of the top-level testbench on the RTL, their line and
   branch coverage, and 50 mutants of the RTL). Items that are not met yet stand in
   `signoff/pending` with their figures.
2. The unit benches of `tdi` and `pilot_ctl` (`tests/unit/run.sh`).
3. The flow through global placement, then `scripts/check_flow.tcl` in every
   mode, which fails on an unconstrained endpoint, a constraint that matches
   nothing, an illegal macro or an unconnected supply.
4. The flow to detailed placement and `signoff run --early` on the placed
   database.
5. `scripts/check_floorplan.tcl` on the placed database (utilization, keep-out,
   pin sides, macro orientation, scan chains, routing layers).

`make check-floorplan-cases` shows the floorplan check failing on each spoiled
copy in `tests/cases/flow/`, and `make check-gds-cases` shows the stream-out's
keep-out check failing on a strap drawn into the fuse keep-out.

The back end runs by `make cts`, `make grt` and `make route`, which ends with
three ECO stages on the routed chip. The first splits clock buffers over the
kit's fanout limit and mends hold in mode `func`. The other two time the chip
with its extracted parasitics. One buffers SRAM outputs that drive more than
50 fF, repairs slew and capacitance, and brings early port registers of mode
`capture` towards the mean clock arrival. The last mends hold in modes
`shift`, `capture` and `func` with the fast corner alone loaded, as sign-off
times it. `make gds`
streams the chip with the kit's seal ring and density fill, and `make views`
writes the hand-off views into `build/minke/views/`: GDS, abstract LEF,
Liberty and SPEF for the slow, typical and fast corners (each from an
OpenROAD run of its own), the netlist without fill cells, and the SDC of each
mode, which `make views-check` reads back against the netlist (ports,
directions and buses of the LEF and Liberty, SPEF nets, GDS top cell and
size). `make review` times the review findings R1, R4 and R8 at both corners.
Each stage keeps its database in `build/minke/` and runs again only when the
content of one of its inputs changes.

`make signoff` rebuilds the chip to GDS and runs the sign-off command, then the
project's own scripts (`make own-checks`): the four-state reset simulation,
utilization of the core less the keep-out, clock skew with the macro clock
offsets, current density and pad currents on the supply grid, the scan shift
simulation through the eight chains, memory BIST of the 14 macros on the final
netlist and the pad table against the pad rules of the requirements.
`make timing-table` times every mode at slow and fast with the flow's own
parasitics and sets the result against a sign-off run's figures. Each own script also runs its bad-input cases in `tests/cases/` and
fails if one of them passes. The full run takes several hours and is not part
of CI. The chip is not signed off: `signoff/pending` lists every miss.

## Targets and results

Figures of the routed chip come from flow run `route-5` (the RTL of the second
freeze) and its full sign-off run `p5_full` in every mode, made from commit
67e0bd2 (verdict SIGNOFF OPEN: 25 checks pass, and mutants, slack, clocks,
electrical and record stay open as `signoff/pending` lists them), unless a
row names another run. `p4_timing` is
the timing part of the same sign-off on the same database. `runs/README.md`
holds the run table and the records.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 11.186 ns, slow corner, 5% OCV, 0.34 ns uncertainty | met in every mode, worst +0.520 ns (shift), +0.671 ns in func | `p4_timing` on `route-5` |
| hold | 0 at every corner, 50 ps uncertainty | met in func and bist at every corner; shift and capture -0.029 ns at fast on one endpoint (`adc_i[0]` to the head of chain 0) | `p4_timing` on `route-5` |
| capture outputs | 10% of the period | not timed at speed: the capture protocol strobes no output between launch and capture (specification, At-speed capture); output hold met | `p4_timing` on `route-5` |
| port budgets and derates | the specification's (sdc check) | 40 of 40 items pass in every mode | `p4_timing` on `route-5` |
| slew and capacitance | Liberty's and the SDC's | 22 pins over the slew limit at slow (worst 3.30 ns against 2.51), `cs_ram1` `A_DOUT[7]` and `[5]` at 74.2 fF against 64 | `p4_timing` on `route-5` |
| clock pin slew, port skew | 150 ps at typical; 0.5 ns from the mean | 39 of 10,144 pins over, worst 163.8 ps; capture port registers 0.523 ns, 4 of 33 | `p4_timing` on `route-5` |
| cells | 33,000 planned, 66,000 ceiling | 82,855 after synthesis, 71,569 without synthesis buffers, `CMAC_COUNT` = 2 | `route-5` |
| die | square, 69 pads, held outline of the first freeze | 3697.92 x 3697.92 um (13.67 mm2), core 2977.92 x 2974.86 um | `route-5`, `own-utilization`, `pad-table` |
| core utilization | 52% starting, then the outline is held | 52.95% of the core less the keep-out, as the specification states for the frozen netlist | `own-utilization` on `route-5` |
| routing | all seven metals, only Metal5 and up over the SRAMs | 0 router violations in 2,955 s, no open, no antenna violation | `route-5`, `p5_full` (routing, antenna) |
| density | the kit's density deck | passes on the routed chip (Metal2 39.1% overall, lowest 800 um window 30.3%) | `make gds` on `route-5` |
| DRC and LVS | clean | DRC: 0 violations in every deck of the kit (843 Pad.fR markers where a bond pad meets its I/O cell, a recommended rule, are noted and not counted); LVS: 29 of 29 items pass | `p5_full` |
| flow against sign-off timing | - | setup within 0.101 ns, hold within 0.044 ns, in every mode at slow and fast | `make timing-table` against `p4_timing` |
| burst | 12,000 cycles | 10,174 cycles (bench run `test=workload`) | `p5_full` (bench) |
| scan | 8 chains | 8 chains of 1,266 to 1,267 flip-flops, 2 lockup latches; every chain shifts at its full length | `own-scan-shift` on `route-5` |
| testbench | every run passes | 12 of 12 runs on the RTL, and on the synthesized and final netlists from four starts each | `p5_full` (bench, gatesim) |
| memory BIST | passes on the final netlist | 14 of 14 macros pass (`BIST_PASS` 0x3FFF), first SPI accesses after each reset as the interface states | `own-bist-gatesim` on `route-5` |
| coverage | 90% lines and branches | 97.3% lines, 96.8% branches | `ci1`, `p5_full` |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83%), control 17 of 20 | `ci1`, `p5_full` |
| macro clock offset (R8) | 0.7 to 0.9 ns | 10 of 32 macro clock pins outside, 0.671 to 1.012 ns | `own-clock-skew` on `route-5` with its SPEF |
| IR drop and current density | 2% and 70% of the DC limit at 1.25 times peak power | power 41.7 mW (power check); VDD 0.255% and VSS 0.253% at the solver's 40.9 mW (0.32% at 1.25 times); current density at most 36.4% of the DC limit at 1.25 times, on Metal1 cell rails | `p5_full` (power, ir), `own-current-density` |
| pads | 69, sides and supply pairs of the requirements | every rule passes | `pad-table` on `route-5` |

## Closed and open

Closed:

- Full RTL of every unit with all 14 macros at their kit sizes, and the 69-pad ring in `minke_chip`. The RTL
  is frozen again after the last batch of changes (see the specification's RTL freeze section).
- Top-level testbench (twelve runs, some chaining several tests) and unit benches of `tdi` and `pilot_ctl`
  pass on the RTL and in gate simulation of both netlists; coverage is in CI.
- The chip is routed with no router violation and streamed to GDS with seal ring and a density fill that
  passes the kit's deck; the full sign-off run `p5_full` has been made in every mode on it.
- Review findings R1 to R7, R9 and C1 to C5 are fixed; C7 is corrected in the specification.
- The clock tree is designed from the floorplan (`runs/cts-3.rst`), the flow's timing agrees with sign-off's
  (`runs/route-5.rst`), and the scan chains put falling-edge flip-flops first with no lockup race.

Open (each miss stands in `signoff/pending` with its figure):

- The chip is not signed off: the full run `p5_full` reads SIGNOFF OPEN. Its misses are one shift and capture
  hold endpoint at the fast corner (-0.029 ns, `adc_i[0]` to the head of chain 0), 22 slew pins and the two
  `cs_ram1` data outputs over 64 fF, 39 clock pins over 150 ps at the typical corner (163.8 ps at worst),
  capture port skew of 0.523 ns, and mutants at 25 of 30. No ECO round was run after `p4_timing`.
- R8: on the routed chip 10 of 32 macro clock pins lie outside 0.7 to 0.9 ns ahead of their registers
  (0.671 to 1.012 ns), although the clock tree stage set all but `vit_ram` inside the window.
- C6: since the FFT no longer undoes the window moves, the TMCC differentials lose most of their margin at
  each move after timing lock, and a bit can come out wrong at low SNR. The fix needs an RTL change in
  `pilot_ctl`, which this layout does not have.
- The bench runs take 120 to 145 s in all, over the 40 s that keeps gate simulation and mutants quick.
- The TMCC, AC and energy-dispersal tables of the model have not been checked against ARIB STD-B31, whose
  text is not at hand here.
- Power and IR drop are static figures at the typical corner, from an activity without cell delays.
- `make review` has not been run on `route-5`.
