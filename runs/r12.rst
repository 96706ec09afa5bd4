r12: release 1.1 candidate from make, stopped after the electrical ECO
=====================================================================

Flow run ``r12`` is ``make droute`` and then ``make -j2 signoff
SIGNOFF_ARGS=--record`` in a new build folder of a clean clone, with the RTL
and flow of commit a8d4853 up to detailed routing and the ECO scripts of
commit aa9033e from the route stage on (8 threads). Its tree stage is the
one that splits clock drivers over eight loads before it tunes the macro
branches (``runs/cts-4.rst``). The session ended while its hold ECO ran, so
it has no final database, no sign-off run and no R8 figure on a final chip.
The figures below are from the stage logs.

=============================  ===========================================
stage                          result
=============================  ===========================================
clock tree                     WNS +0.593 ns, 1,235 hold buffers; 30 of 32
                               macro pins inside R8 by the tree stage's
                               own figures, ``fft_ram1`` 0.146 ns late at
                               its earliest tap with 16x buffers
global route                   no overflow; WNS +0.059 ns, hold +0.050 ns,
                               127 hold buffers
detailed route                 0 violations, 3,939 s
route stage                    WNS +0.502 ns, hold -0.017 ns, 732 s
ECO, mode func                 no clock driver over eight loads left to
                               split; 156 cells, WNS +0.502 ns, hold
                               +0.043 ns, 981 s
ECO, electrical                4 late port registers of mode ``capture``
                               moved up their trees, ``spi_miso``'s
                               register 0.443 ns earlier; ``bdi_ram`` and
                               ``ce_ram1`` brought into R8 by delay cells
                               in front of their read-data clock gates;
                               ``fft_ram1`` left at 0.620 ns (32 of its 65
                               pin-edge registers are gated); WNS
                               +1.022 ns, hold +0.016 ns before the hold
                               ECO
=============================  ===========================================

Found on it
-----------

- ``fft_ram1``: its read-data gate serves half of its pin-edge registers,
  so a delay there cannot move the median. The ECO now also delays each
  free pin-edge register, a delay cell in front of each four clock pins of
  a leaf, when the gates alone cannot bring the offset within 0.08 ns of
  the aim. On ``r12``'s func ECO output it chose a 1x delay gate in front
  of the read-data gate and 11 leaf groups, for 0.840 ns expected (test
  run ``r12-eco2`` of the new ECO on ``r12``'s func ECO output; it was still
  extracting when the session ended, so no offset was measured on it).
- After the electrical ECO the flow reports the test-mode net
  (``fanout30966``, which drives the scan output gates and the SPI clock
  mux's select) with 3.38 ns of slew at the slow corner against 2.51 ns, 19
  pins in all. On ``r11`` the same report had none. The ECO's resizer runs
  with test mode's case analysis lifted, so it sees that net; why the
  result is worse on this tree was not found. Sign-off's ``electrical``
  check was not run on it.
