r19: the window repair of row F10 laid out
==========================================

Flow run ``r19`` is ``make route gds views`` in the main build folder at
commit 12e5c6a, 8 OpenROAD threads. Every stage ran again from synthesis,
since the front end changed. Its RTL carries the rows F1 to F10 of the
design review. Its ``eco_antenna`` puts a diode beside every address input
of every macro (3022193, 80031e3), and the electrical ECO and the tree
stage take ``sg13g2_buf_1`` for a macro clock branch that leads by 0.22 to
0.33 ns too much.

=========================  ===============================================
stage                      result
=========================  ===============================================
synthesis (76 s)           86,142 cells (``r17``: 85,516)
placement (gpl 237 s,      WNS +0.373 ns with ideal clocks
detailed 41 s)
clock tree (541 s)         WNS +0.245 ns, hold -1.156 ns before repair and
                           +0.050 ns after, 991 hold buffers in ``func``
                           and 125 in the test modes; macro offsets by the
                           stage's own figures 0.650 (``fft_ram1``) to
                           0.901 ns (``fft_ram0``)
global route (496 s)       no overflow (Metal2 24.6%, Metal3 21.2%); WNS
                           -0.872 ns before repair and +0.076 ns after,
                           hold +0.052 ns
detailed route (3,754 s)   0 violations
route stage (981 s)        two antenna rounds (54 and 17 diodes), each with
                           a detailed route; WNS +0.207 ns, hold -0.013 ns
                           on the extracted parasitics
=========================  ===============================================

Each stage's figures are the flow's own, from its log.
