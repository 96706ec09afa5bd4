r17: the second repair batch laid out
=====================================

Flow run ``r17`` is ``make route gds views`` in the build folder of ``r16``
at commit e23bc16, 8 OpenROAD threads. Every stage ran again from
synthesis, since the RTL changed. Its RTL carries the rows F1 to F9 of the
design review and the register-name recoding, and ``eco_antenna`` ends with
the via spacing step.

=========================  ===============================================
stage                      result
=========================  ===============================================
synthesis (106 s)          85,516 cells, 74,105 without synthesis
                           buffers, 1,219,944 um² (``r15``: 84,638)
placement (gpl 384 s,      WNS +0.029 ns with ideal clocks, on the
detailed 56 s)             ``spi_cs_n`` recovery path; ``clk`` +0.03 ns
clock tree (638 s)         WNS -0.101 ns before repair and +0.254 ns
                           after, 1,279 hold buffers in ``func`` and 123
                           in the test modes; macro offsets by the stage's
                           own figures 0.805 to 0.868 ns
global route (518 s)       no overflow (Metal2 24.5%, Metal3 21.3%); WNS
                           -1.004 ns before repair and +0.082 ns after,
                           hold +0.050 ns; SPI inputs +0.23 ns in ``func``
detailed route (4,488 s)   0 violations
route stage (1,431 s)      two antenna rounds (3 and 1 diodes), each with
                           a detailed route; WNS +0.007 ns, hold
                           +0.008 ns on the extracted parasitics
ECO ``func`` (1,019 s)     67 hold cells; WNS -0.001 ns (TNS -0.005 ns) on
                           the ``spi_cs_n`` recovery path, hold +0.033 ns
electrical ECO (1,446 s)   15 macro outputs buffered, 2 late ``capture``
                           port registers moved up; setup WNS +0.034 ns in
                           ``func`` and ``bist``, +0.342 ns in ``shift``
                           and ``capture``; hold -0.050 ns in the test
                           modes, which the hold ECO takes
hold ECO (779 s)           342 cells; hold +0.078 ns in ``func`` and
                           ``bist`` and +0.039 ns in ``shift`` and
                           ``capture`` at the fast corner
``eco_antenna`` (397 s)    stopped: after its route the router's antenna
                           check found 2 nets over the ratio (below)
``eco_antenna`` again      41 macro-pin diodes, 1 fanout buffer, one
(861 s, d38a162)           antenna round with 2 diodes, then 0 nets over
                           the ratio; via spacing moved 1 pair (below)
stream-out (1,450 s)       the kit's density rules pass
=========================  ===============================================

.. image:: r17/route.png

The picture shows ``r17`` after ``eco_antenna``, with the same macro rows
and keep-out as ``r14`` and ``r15``.

Each stage's figures are the flow's own, from its log. The worst ``clk``
path after global route runs from ``fill_count[0]`` to the data sums of
``ce_freq_pass``, as on ``r15``.

Antennas after the fanout split
-------------------------------

The stage split one net over the fanout limit and put a ``sg13g2_buf_8``
at the centre of the moved loads. Routed again, the new net ``net30838``
ran on Metal3 at a cumulative ratio of 829.2 against 200, and a scan
enable net of the ``tdi`` collars reached 204.3::

   Net: net30838
     Pin:   fanout28788/A (sg13g2_buf_1)
       Layer: Metal3
         Cumulative area ratio:  829.21
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The stage now runs up to three rounds of ``repair_antennas`` and
``detailed_route`` before its check, as the other ECO stages do (d38a162),
and ``eco_antenna`` and the stages after it ran again.

Via spacing
-----------

The step at the end of ``eco_antenna`` read 665,202 wire cuts and found one
pair of another pair of nets than on ``r15``, which the lvs check would
again have read as a short::

   via_spacing: pair Via1 _069529_ (1261.475, 1044.985) and _069531_ (1261.885, 1044.985), gap 0.220 um
   via_spacing: moved Via1 _069531_ (1261.885, 1044.985) to (1261.920, 1044.985), beside _069529_ at (1261.475, 1044.985), gap 0.220 to 0.255 um
   via_spacing: 0 pairs left after 1 moves, 36.9 s

Two points for the sign-off run
-------------------------------

After the ECO stage ``func``, the ``spi_cs_n`` recovery path to
``u_slave.count[3]`` reads 0.00 ns at the slow corner. It carries three
delay cells (``hold29258`` to ``hold29260``, 2.9 ns) that the resizer's
hold repair before routing put on the logic that forms the SPI slave's
reset. On ``r15`` the SPI inputs kept +0.340 ns in sign-off.

The electrical ECO left one hold endpoint in mode ``capture`` at the slow
corner::

   eco_fix: u_core.u_sys_ctl.u_select_sync.meta$_DFF_PN0_/D left, hold -0.087 ns, setup 1.966 ns

The stage adds no cell where less than 2 ns of setup slack is left. This
is the first stage of the ``spi_cs_n`` synchronizer, which row F6 resets
with the lost-frame flag.

Record run ``r17_record``
-------------------------

``make signoff SIGNOFF_ARGS=--record`` on ``r17`` at commit 8d25ffa took
10,393 s to its last check (``runs/r17/r17_record.txt``). It read SIGNOFF
FAIL, with 26 checks passing. The checks ``rtl`` and ``lvs`` failed on one
item each, and only because their pending rows from ``r15`` were left with
nothing failing under them. Every register matches the RTL, and lvs finds no
short. The two points above pass in sign-off's own timing:

==========================  =====================================================
figure                      ``r17_record``
==========================  =====================================================
worst setup (slow, func)    +0.188 ns, the ``spi_cs_n`` recovery path to
                            ``u_slave.count[3]``; ``spi_mosi`` +0.423 ns, core
                            registers +0.768 ns
worst hold                  +0.066 ns (``shift`` and ``capture``, fast); the
                            ``capture`` endpoint above holds by more than
                            +0.275 ns at the slow corner
electrical, clocks          37 of 37, 32 of 32
power                       24.67 mW
DRC                         3 of 3 items, no marker in the main, density and
                            extra decks
mutants                     open, 25 of 30, the survivors of run ``ci3``
==========================  =====================================================

Two own scripts of the same make run failed:

- ``own-clock-skew``: ``vit_ram`` 0.694 ns ahead of its pin-edge registers,
  under R8's 0.7 ns. The electrical ECO had found it 1.023 ns ahead and put
  a ``sg13g2_dlygate4sd1_1`` ahead of its clock branch.
- ``own-antenna``: two gates of ``ce_ram0`` at cumulative ratios of 205.7
  and 204.5, 35 and 27 um inside the macro above its address and enable
  pins, and the input of the buffer ``place13172`` at 200.6, which a
  TopMetal1 wire joins to its driver.

``r18``: the own-script misses mended
--------------------------------------

``r18`` is ``r17`` with ``eco_antenna`` of e18f13a, run by ``make route gds
views`` in the same build folder, so only that stage, the picture,
stream-out and the views ran again. The stage swaps the trim cell of
``vit_ram`` for a ``sg13g2_buf_1`` and puts diodes at the nine ``ce_ram0``
pins within 3.5 um in x of the two gates and at ``place13172/A``. On a copy
of ``r17`` the swap alone gave 0.807 ns in ``own-clock-skew``, and
``sg13g2_buf_2`` 0.863 ns.

===========================  ==============================================
stage                        result
===========================  ==============================================
``eco_antenna`` (1,043 s)    51 macro-pin and buffer diodes, 1 fanout
                             buffer, 56 nets routed again, 0 router
                             violations, 0 nets over the antenna ratio;
                             via spacing moved the same Via1 pair as on
                             ``r17``
stream-out (1,680 s)         the kit's density rules pass
``own-clock-skew``           32 of 32 macro clock pins at 0.728 to
                             0.892 ns, ``vit_ram`` 0.811 ns
===========================  ==============================================

Release run ``r18_release``
---------------------------

``make signoff SIGNOFF_ARGS=--release`` on ``r18`` at commit 08bb5ca
(``runs/r17/r18_release.txt``) reads SIGNOFF PASS: 30 checks pass, 4 are
not applicable, and the record check finds 21 of 21 figures within 2% of
``r17_record``'s. At this size the release run leaves out the kit's extra
DRC decks, which ran on ``r17`` in ``r17_record`` with no marker and were
not run on ``r18``.

==========================  ==============================================
figure                      ``r18_release``
==========================  ==============================================
worst setup (slow)          +0.188 ns, ``spi_cs_n`` recovery in ``func``;
                            core registers +0.768 ns
worst hold (fast)           +0.066 ns, ``shift`` and ``capture``
power                       24.67 mW (goal 35.0 mW)
IR drop                     VDD 0.23%, VSS 0.15%
mutants                     26 of 30 (86.7%), control 18 of 20
coverage                    97.4% lines, 97.2% branches
rtl, lvs, DRC               7 of 7, 29 of 29, 3 of 3
==========================  ==============================================

The bench test ``neighbours`` caught mutant 7 in its run
``test=qam16_r78,neighbours``::

   BENCH FAIL neighbours_steady: FREQ_LOCK after 4346 samples, 4869 without the neighbouring segments, ...

The own scripts ran in the same make run. Its ``own-bist-gatesim`` stopped
when the Verilator build ran out of its 1,800 s at low priority beside the
sign-off command, and passed when run again on its own (14 of 14 macros).
``own-antenna`` ran on its own beside the sign-off command
(``make own-checks OWN_CHECK_TARGETS=own-antenna``), and the copy inside
the make run was stopped. Current density reads ``r18_release``'s IR
output: every supply segment and via within 38.0% of its DC limit at 1.25
times peak power.

``own-antenna`` fails (4,617 s). The gate of ``ce_ram0`` above the address
bits 6 and 7 still reads 205.7 on Metal3 to TopMetal2 (10 markers), while
the gate beside the enables and the input of ``place13172`` are clear. The
diodes at the four pins of the bits 6 and 7 did not change its ratio, so the
gate hangs on another pin, and release 1.2 is not signed off::

   own-antenna: Ant.b_Metal3, cumulative ratio 205.7, polygon: (2385.925,2279.625;2385.925,2280.61;2386.055,2280.61;2386.055,2279.625)
   own-antenna: FAIL 10 markers

The nearest inputs without a diode are ``A_BM[15]`` and ``A_BIST_BM[15]``,
10.6 and 12.0 um away in x. The next layout needs a diode at the pin that
feeds the gate, then stream-out, ``own-antenna`` and a release run again.

