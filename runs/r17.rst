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
with the lost-frame flag. Neither point was judged by sign-off before the
record landed.
