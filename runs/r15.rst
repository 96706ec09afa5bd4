r15: the repairs of release 1.1 laid out
========================================

Flow run ``r15`` is ``make route`` in a new build folder of main at commit
b150d0a, with the SDC and flow of 8928e08 (SPI inputs from the falling edge,
test-mode hold repair bounded by their window), 8 OpenROAD threads. Its RTL
carries the repairs F1 to F6 of the design review.

=========================  ===============================================
stage                      result
=========================  ===============================================
synthesis (128 s)          84,638 cells, 73,137 without synthesis
                           buffers, 1,207,403 um² (``r14``: 84,102)
placement (gpl 332 s,      WNS +0.302 ns with ideal clocks, on
detailed 52 s)             ``fill_count[0]`` to ``g_cmac[1].data_sum``
                           of ``ce_freq_pass`` (``r14``'s RTL in trial
                           ``spi-input``: +1.042 ns on the same path)
clock tree (706 s)         WNS +0.059 ns after repair, 998 hold buffers
                           in ``func`` and 130 in the test modes; macro
                           offsets by the stage's own figures 0.608
                           (``fft_ram1``) to 0.903 ns (``fft_ram0``),
                           which the electrical ECO trims
global route (694 s)       no overflow; WNS -0.551 ns before repair and
                           +0.066 ns after, hold +0.050 ns
detailed route (4,990 s)   0 violations
route stage (528 s)        WNS +0.275 ns, TNS 0, hold -0.011 ns on the
                           extracted parasitics, before the ECO stages
ECO ``func`` (935 s)       60 hold cells; WNS +0.260 ns, hold +0.043 ns
electrical ECO (1,293 s)   23 macro outputs and 3 clock leaves buffered,
                           2 late ``capture`` port registers moved up;
                           macro offsets trimmed (``fft_ram1`` from 0.523,
                           ``tdi`` macros 0 and 2 from 0.670 and 0.595 ns);
                           ``func`` WNS +0.311 ns, 0 router violations
hold ECO (854 s)           310 cells; hold +0.078 ns at the fast corner in
                           every mode
``eco_antenna`` (516 s)    37 macro-pin diodes as on ``r14``, and 3 fanout
                           buffers (below)
stream-out (1,644 s)       the kit's density rules pass
=========================  ===============================================

Each stage's figures are the flow's own, from its log. The sign-off run on
this chip is recorded below.

Fanout after the electrical ECO
-------------------------------

The electrical and hold stages each ended with one violation off the pads:

::

   max fanout
   Pin                                   Limit Fanout  Slack
   max_cap30776/X                            8     14     -6 (VIOLATED)

``max_cap30776`` is a ``sg13g2_buf_8`` that the resizer's capacitance repair
in the electrical ECO put on ``u_tdi.return_lane[1]``. It drives two
buffers and 12 antenna diodes, which the ECO's own antenna repair had set
along the long wire, and the resizer does not count the fanout when it
places such a buffer. ``eco_antenna`` now splits every core net with more
than eight loads, other than clock nets: the driver keeps its seven nearest
loads and a ``sg13g2_buf_8`` at the centre of the rest takes them. On
``r15`` it split ``net30775`` (14 loads, 7 moved) and the two test-mode nets
``net30776`` and ``net30777`` (9 loads each, 2 moved), which the timing
report skips because they are constant in every mode. The stage then
routes the touched nets again and checks antennas, as before.

The worst path after the tree starts at a ``nand3_1`` that drives 0.09 pF
(1.10 ns) in the estimator's frequency pass. The RTL of that unit did not
change, so the placement moved it, and the repair stops at its 0.05 ns
margin.

At global route the SPI inputs read, in ``func`` at the slow corner:

::

   Endpoint: u_core.u_spi_regs.u_slave.command[0]$_DFFE_PN0P_   0.22   slack (MET)
   Endpoint: u_core.u_spi_regs.read_addr[0]$_DFFE_PN0P_         0.24   slack (MET)
   Endpoint: u_core.u_spi_regs.write_data[0]$_DFFE_PN0P_        0.26   slack (MET)
   Endpoint: u_core.u_spi_regs.u_slave.command[3]$_DFFE_PN0P_   1.12   slack (MET)   (recovery)

The placed chip is pictured in ``runs/r15/place.png`` and the routed chip in
``runs/r15/route.png``.

Sign-off run r15_record
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on ``r15`` at commit 1e0a02e, with the
sign-off command beside the own scripts (excerpt in
``runs/r15/r15_record.txt``). It read SIGNOFF FAIL in 8,342 s, the DRC decks
last, and wrote ``runs/signoff.csv``.

==============================  =============================================
check                           result
==============================  =============================================
slack                           81 of 81; worst setup +0.340 ns on
                                ``spi_mosi`` (``func`` and ``bist``, slow),
                                ``shift`` +0.373 ns on the ``spi_miso``
                                output, hold +0.096 ns (fast)
clocks, electrical              32 of 32, 37 of 37
power, IR                       25.14 mW (``r14``: 25.26 mW), drop 0.229%
drc                             0 markers in the main, density and extra
                                decks (843 Pad.fR markers inside the pad
                                cells, not counted)
rtl                             FAIL, 160 of 10,084 registers
lvs                             FAIL, 28 of 29 items, 1 short
mutants                         OPEN, 25 of 30, control 18 of 20
other 19 checks                 pass
==============================  =============================================

The ``rtl`` check pairs the registers of the RTL and the final netlist by
name. 130 of the misses are bits of the demapper's delay lines
``line_x`` and ``line_y``, which synthesis maps as memories into words of up
to 128 bits (``u_demap.line_x[0][100]``), 28 are the FFT's
``m1_first_weight`` and ``m1_second_weight``, and ``line_y[40][0]`` and
``[1]`` are paired and reported different. The final netlist passes the
bench in gate simulation and the equivalence check. Synthesised alone with a
plain script, the demapper of release 1.1 and of main give the same words,
so the cause of the new miss is not found yet.

The LVS short is reported as follows:

::

   fail shorts: 1 shorts: _050077_ [_123645_/Y (584.40, 1899.45)] with _050447_ [_124050_/Y (583.68, 1903.23)]

Both nets end at the pins B and C of the ``nor3_1`` ``_124051_``. The router
reported 0 violations, the DEF wires of the two nets are 0.21 um apart at the
closest, and a connectivity trace of the GDS (and of the sign-off's own
copy) over 35 by 35 um around them, Metal1 to Metal4 with fill, vias,
contacts, poly and active, finds them apart. The place of the short is
therefore not known.

Of the own scripts, every one passes except ``own-antenna``, which marks
one gate inside ``ce_ram1``, 5 to 8 um from the pin edge between the pins
``A_BM[0]`` and ``A_DIN[1]``, at a cumulative ratio of 204.5 against 200
(the same polygon on every layer from Metal3 up, 10 markers). Current
density passed, but it ran after the stage ``eco_antenna`` of ``r16`` had
rewritten the database, so it read ``r16``'s wires with ``r15_record``'s
currents.

r16: diodes at the last antenna gate
------------------------------------

``r16`` is ``r15`` with ``eco_antenna`` putting diodes at ``A_DIN[1]``,
``A_BIST_DIN[1]``, ``A_BM[0]`` and ``A_BIST_BM[0]`` of ``ce_ram1`` (41
diodes in all), made by ``make route gds views`` in the same build folder,
so only ``eco_antenna`` and the later stages ran. One of the new diodes put
a net at nine loads, and the stage's fanout split took two of them.
``make own-checks OWN_CHECK_TARGETS=own-antenna`` on ``r16`` passes with no
marker (deck 3,909 s). ``signoff run --only lvs`` on ``r16`` (run
``r16_lvs``, 3,814 s) reports the same short as ``r15_record``, with the
other 28 items passing. No full sign-off run has judged ``r16``.
