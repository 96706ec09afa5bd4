r21: the window repair of row F11 laid out
==========================================

Flow run ``r21`` is ``make route gds views`` in the main build folder at
commit eab7c82, 8 OpenROAD threads. Row F11 changes ``front_end``, so every
stage runs again from synthesis. The flow scripts are those of ``r20``,
but for the list of gate diodes in ``eco_antenna`` (below).

=========================  ===============================================
stage                      result
=========================  ===============================================
synthesis (53 s)           87,200 cells (``r19``: 86,142)
placement (gpl 222 s,      WNS +0.372 ns with ideal clocks (``r19``:
detailed 29 s)             +0.373 ns)
clock tree (429 s)         WNS +0.155 ns, hold -1.173 ns before repair and
                           +0.048 ns after, 940 hold buffers in ``func``
                           and 125 in the test modes; macro offsets by the
                           stage's own figures 0.684 (``tdi`` macro 3) to
                           0.892 ns (``vit_ram``); R8 is met after
                           routing without a trim (below)
global route (383 s)       no overflow; WNS -0.989 ns before repair and
                           +0.060 ns after, hold +0.050 ns in every mode
detailed route (2,829 s)   0 violations
route stage (755 s)        two antenna rounds (112 and 3 diodes), each with
                           a detailed route; WNS +0.373 ns, hold +0.005 ns
                           on the extracted parasitics
ECO ``func`` (810 s)       28 buffers in 16 nets and 12 diodes; WNS
                           +0.372 ns, hold +0.031 ns
electrical ECO (1,551 s)   8 macro outputs buffered, 1 late ``capture``
                           port register moved up, 1 clock leaf buffered,
                           no macro clock branch trimmed; setup WNS
                           +0.417 ns in ``func`` and ``bist``, +0.313 ns in
                           ``shift`` and ``capture``; hold -0.017 ns, which
                           the hold ECO takes
hold ECO (982 s)           331 cells; hold +0.078 ns in every mode at the
                           fast corner
``eco_antenna``            stopped at once on its first try: its list of
                           gate diodes named the two instances of ``r20``,
                           which this layout lacks (3342910 empties it);
                           run again (805 s): 318 macro-pin diodes at most
                           37.6 um from their pins, 0 router violations
                           and 0 antenna nets after its route
stream-out (1,390 s)       the kit's density rules pass (Metal2 38.71%,
                           Metal3 46.52%, Metal4 49.61%)
views                      GDS, LEF, Liberty and SPEF at three corners,
                           netlist and four SDCs
=========================  ===============================================

.. image:: r21/route.png

The picture shows ``r21`` after ``eco_antenna``, with the macro rows and
keep-out of ``r14`` to ``r20``.

Each stage's figures are the flow's own, from its log. Nothing has been
signed off on ``r21``.

Own scripts on ``r21``
----------------------

``make own-checks OWN_CHECK_TARGETS="own-clock-skew own-utilization
own-scan-shift own-four-state"`` on the database and netlist after
``eco_antenna``, beside the stream-out:

- ``own-clock-skew`` passes: every macro clock pin lies 0.722 (``tdi``
  macro 1) to 0.871 ns (``vit_ram``) ahead of its pin-edge registers (R8,
  0.7 to 0.9 ns), and its bad-input case fails as it should.
- ``own-utilization`` passes: cells and macros fill 53.43% of the core less
  the keep-out, with 75,491 standard cells in the floorplan.
- ``own-scan-shift`` passes: 10,231 flip-flops shift through the eight
  chains (``r19``: 10,209; row F11 adds the registered share of the center
  window), and its bad-input cases fail as they should.
- ``own-four-state`` passes: 105,222 cycles with every output known, and its
  bad-input case fails.

After ``make views``, ``views-check`` and ``pad-table`` pass (every view
read back against the netlist; 69 pads on their sides), each with its
bad-input cases failing.

Not run on ``r21``: ``own-antenna``, ``own-bist-gatesim``,
``own-current-density`` and every check of the sign-off command.
