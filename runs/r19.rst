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
ECO ``func`` (1,543 s)     39 hold cells in two rounds; WNS +0.213 ns,
                           hold +0.042 ns
electrical ECO (1,582 s)   20 macro outputs buffered, 2 late ``capture``
                           port registers moved up; macro branches trimmed
                           by ``sg13g2_buf_2`` (``fft_ram0``, 0.881 ns) and
                           ``sg13g2_buf_1`` (``tdi`` macro 3, 1.068 ns),
                           and ``fft_ram1`` (0.711 ns) by a delay cell in
                           front of its gated pin-edge registers; setup WNS
                           +0.290 ns in ``func`` and ``bist``, +0.136 ns in
                           ``shift`` and ``capture``; hold -0.045 ns, which
                           the hold ECO takes
hold ECO (925 s)           181 cells; hold +0.075 ns in every mode at the
                           fast corner
``eco_antenna`` (1,042 s)  318 macro-pin diodes (every address input of
                           every macro and four ``ce_ram1`` data inputs),
                           at most 36.4 um from their pins; 1 fanout
                           buffer; 0 router violations and 0 antenna nets
                           after its route; the via spacing step found no
                           pair
stream-out (1,839 s)       the kit's density rules pass (Activ 37.04%,
                           Metal1 41.11%, Metal2 38.72%)
=========================  ===============================================

.. image:: r19/route.png

The picture shows ``r19`` after ``eco_antenna``, with the macro rows and
keep-out of ``r14`` to ``r18``.

Each stage's figures are the flow's own, from its log.

Own scripts on ``r19``
----------------------

``make own-checks OWN_CHECK_TARGETS="own-clock-skew own-utilization"`` on
the database after ``eco_antenna``, beside the stream-out:

- ``own-clock-skew`` passes: every macro clock pin lies 0.727 to 0.856 ns
  ahead of its pin-edge registers (R8, 0.7 to 0.9 ns), and its bad-input
  case fails as it should.
- ``own-utilization`` passes: cells and macros fill 53.29% of the core less
  the keep-out, with 74,507 standard cells in the floorplan.

``make own-checks OWN_CHECK_TARGETS="own-scan-shift own-four-state"`` on the
final netlist:

- ``own-scan-shift`` passes: 10,209 flip-flops shift through the eight
  chains (``r18``: 10,204; the window repair adds five), and its bad-input
  cases fail as they should.
- ``own-four-state`` passes: 105,222 cycles with every output known.

After ``make views``, ``pad-table`` and ``views-check`` pass (69 pads on
their sides, every view read back against the netlist), and
``own-bist-gatesim`` passes on the final netlist (14 of 14 macros, done
1,873 us after the start).

The release sign-off run ``r19_release`` and ``own-antenna`` on ``r19``
then failed (``r19/r19_release.txt``); ``r20`` (``r20.rst``) takes up the
antenna markers.
