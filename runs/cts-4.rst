cts-4: a clock tree designed for power
======================================

Release 1.0 built its register tree from 16x buffers at every level, leaves
included, and set the macro clock offsets of review finding R8 with 252
register delay cells and 17 macro delay cells. The tree took 16.5 mW of the
41.47 mW peak (run ``r6_full``), and R8 stayed missed on 4 of 32 macro
clock pins. This run rebuilds the tree stage (``flow/scripts/cts.tcl``) as
follows, on the RTL with the power batch of ``runs/gating.rst`` (flow run
``r11``, 8 threads):

- Clock gates are moved to the centre of their loads before the tree is
  built, and the gated branch's first buffers beside the gate afterwards.
- The tree builder takes 8x buffers for the root and every level, and 4x
  buffers for leaves of at most eight registers. Each leaf that drives
  registers only then becomes a 2x buffer, unless one of its clock pins
  would see more than 160 ps at the slow corner with placement parasitics
  (1,156 of 1,266 leaves are 2x).
- Each clock gate whose registers' median arrival is more than 0.15 ns later
  than that of the free registers takes its clock from an earlier net of its
  parent tree through an 8x head buffer, with 8x repeaters every 500 um.
  Nested gates are balanced within their parent's branch the same way.
- The 32 macro clock pins are taken off the tree before it is built. Each
  macro gets a branch of its own (head at a tap net, repeaters, foot beside
  the macro) whose tap is chosen for an offset of 0.8 ns ahead of the
  macro's pin-edge registers, the registers that launch into it or capture
  from it through buffers, as ``own-clock-skew`` counts them. Delay cells
  between head and foot take up the rest; a branch still late at its
  earliest tap gets 16x buffers. No register is delayed.
- The electrical ECO trims a branch again on the routed parasitics, and the
  func ECO splits a gate or branch buffer that drives more than eight loads.
- After flow run ``r11`` (``runs/r11.rst``), the tree stage splits every
  clock driver over eight loads before it balances gates and tunes the
  macro branches, and counts each tap that it hands out against the net's
  load limit. The figures below are those of ``r11``'s tree stage, before
  that change.

Clock network at the tree stage
-------------------------------

Figures at the slow corner with placement parasitics, from
``flow/scripts/clock_report.tcl`` on ``5_cts.odb`` (``cts-4/clock_*.txt``;
the tree of release 1.0, rebuilt from commit 2d2f598, in
``cts-4/route-8_tree/``):

==================================  ======================  ======================
figure                              release 1.0 tree        ``cts-4``
==================================  ======================  ======================
tree buffers                        2,114 of 16x            1,025 of 8x, 79 of 4x,
                                                            1,155 of 2x
leaf fanout, mean and most          5.6 and 16              6.4 and 8
branch cells (heads, repeaters,     none                    197 of 8x, 14 of 16x,
feet)                                                       11 of 4x
delay cells in the clock network    93 delay cells and      2 delay cells and
                                    176 2x buffers          2 2x buffers
clock gates                         26                      56 (30 of the power batch)
register latency, clk               1.99 to 3.65 ns         1.63 to 4.08 ns
median latency, clk                 3.10 ns                 3.39 ns
worst clock pin slew, slow          342 ps                  276 ps
hold buffers, tree stage (func)     836                     1,172
hold buffers, capture               107                     125
setup after repair (func)           +0.600 ns               +0.593 ns
macro pins inside 0.7 to 0.9 ns     not met before the      28 of 32 (``vit_ram``
                                    register delays         0.693, ``fft_ram0``
                                                            0.906 ns)
==================================  ======================  ======================

At global route the run has no overflow, setup +0.080 ns and hold +0.050 ns
after 137 hold buffers, against +0.090 ns and +0.032 ns for release 1.0's
tree.

The clock network's power was compared with the flow's power report
(``flow/scripts/power_report.tcl``, typical corner, OpenSTA's default
activity on data) on both tree-stage databases: 36.2 mW for release 1.0's
network against 18.3 mW for this one. Default activity overstates the
logic, so only the ratio of the clock networks is read from it.

What did not reach its aim
--------------------------

- The registers spread over 2.46 ns, against 1.66 ns for the release 1.0
  tree: the time deinterleaver's registers come early (median 2.48 ns) and
  the channel estimator's late (3.92 ns). Its hold buffers are 1,172 at the
  tree stage, against 836 plus 269 register and macro delay cells before.
- Three branches (``vit_ram``, ``tdi_ram3``, ``rsp_ram``) stay 0.08 to
  0.11 ns late at their earliest tap in reach, and the tree stage leaves
  ``vit_ram`` at 0.693 ns and ``fft_ram0`` at 0.906 ns. The electrical ECO
  trims them on the routed parasitics.
- The trunk is routed on Metal4 and Metal5 as before, without a
  non-default rule; a rule on the trunk was not tried in this run.
