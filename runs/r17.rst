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
=========================  ===============================================

Each stage's figures are the flow's own, from its log. The worst ``clk``
path after global route runs from ``fill_count[0]`` to the data sums of
``ce_freq_pass``, as on ``r15``.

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
