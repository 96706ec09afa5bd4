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
=========================  ===============================================

Each stage's figures are the flow's own, from its log. The worst ``clk``
path after global route runs from ``fill_count[0]`` to the data sums of
``ce_freq_pass``, as on ``r15``.
