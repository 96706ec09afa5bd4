route-6: the chip with the TMCC turn
====================================

The flow ran from synthesis on the RTL with the TMCC turn of review finding
C6, with two changes to the back end. The clock tree stage gives each 1x
delay cell at most four pin-edge registers, and the two ECO stages on
extracted parasitics (``eco_electrical`` and ``eco_hold``) take the place of
the capture ECO (8 threads).

=============================  ===========================================
stage                          result
=============================  ===========================================
synthesis                      84,109 cells, 72,695 without synthesis buffers, 53 s
floorplan                      cells and macros 53.11% of the core less the keep-out
placement                      WNS +0.640 ns
clock tree                     WNS +0.600 ns, hold +0.050 ns, 836 hold buffers, 107 more for capture,
                               17 macro clock delay cells and 252 register delay cells
global route                   no overflow (10.4% of the resources); WNS +0.090 ns, hold +0.032 ns
detailed route                 0 violations, 2,614 s
route stage                    WNS -0.071 ns, hold -0.019 ns (flow extraction)
ECO, mode func                 16 clock roots split, 158 hold cells; WNS +0.022 ns, hold +0.017 ns
ECO, electrical                10 SRAM outputs buffered, 6 nets given a driver's buffer, 2 clock leaves
                               buffered, 43 delay cells for slow-corner hold in shift; WNS +1.191 ns
ECO, hold                      350 delay cells at the fast corner (279 endpoints in shift in the first
                               round); hold +0.071 ns in every mode (flow, fast corner alone)
=============================  ===========================================

Causes and fixes
----------------

Clock-pin slew. On ``route-5``, 39 clock pins had 147 to 170 ps of slew at
the typical corner against 150 ps. Each was a register behind a 1x delay
cell (``sg13g2_dlygate4sd1_1``) that the tree stage had put in front of the
eight or nine pin-edge registers of a late macro pin. The stage now splits
such a group into cells of at most four registers. The electrical ECO
buffers any clock leaf still over 180 ps at the slow corner, and found two.

SRAM outputs and long nets. A placed pin-edge register can sit far from its
SRAM pin, and ``cs_ram1`` drove 74 fF against 64 fF on ``route-5``. Every
SRAM output over 50 fF at the slow corner now gets a 4x buffer beside the
pin. The resizer, run on the extracted parasitics with 1x and 2x buffers
kept out, repairs slew and capacitance. Six nets it left over a limit
(one a placement buffer 830 um from its only load, 310 fF against 300 fF)
get an 8x buffer beside their driver.

Hold in the test modes. Two faults of the flow hid the pad inputs that feed
the scan heads. With both corners loaded in one session, the fast corner
took the slow corner's latency up to the test clock muxes, and a shift path
read 0.057 ns better than with the fast corner alone. A mode's constraints
read over those of ``func`` also kept the functional modes' hold exceptions
from ``spi_cs_n`` and from ``adc_i`` to the scan data pins, which hid eight
misses of up to 2.06 ns at the slow corner. The ECO stages now drop those
exceptions in the test modes, mend hold at the slow corner in the electrical
stage, and mend it at the fast corner in a session of its own.

Sign-off of this chip
---------------------

Run ``r6final2`` (slack, clocks, electrical, antenna and routing, on this
database before the stream-out) passed every item of those checks. Setup is
met by +0.623 ns and hold by +0.097 ns over every mode and corner, and the
rows of ``route-5`` for slew, capacitance, clock-pin slew, capture port skew
and the chain 0 hold miss are gone.

=========================  ==========================  ==========================
item                       ``p4_timing`` (route-5)     ``r6final2`` (route-6)
=========================  ==========================  ==========================
setup, every mode          +0.520 ns                   +0.623 ns
hold, every mode           -0.029 ns, 1 endpoint       +0.097 ns
slew over the limit        22 pins, worst 3.30 ns      none
macro output capacitance   2 pins, 74.2 fF             none
clock pin slew, typical    163.8 ps, 39 pins           at most 150 ps
capture port skew          0.523 ns, 4 of 33           within 0.5 ns
=========================  ==========================  ==========================

The own R8 check (``make own-clock-skew``) misses 4 of 32 macro clock pins,
against 10 on ``route-5``: ``ce_ram0`` at 0.680 and 0.589 ns and ``ce_ram1``
at 1.053 ns. The two estimator macros share pin-edge registers, so the tree
stage's delay cells for one move the other.

Timing of every mode and corner
-------------------------------

The full run ``r6_full`` gives the worst slack of each mode and corner below,
in ns. No endpoint fails, so the total negative slack is 0 in every row. The
flow's own timing of the same database (``make timing-table``, OpenROAD with
the flow's extraction scaled to each corner) also gives a TNS of 0
everywhere, and its worst slacks lie 0.017 to 0.039 ns below sign-off's,
except in ``capture`` at slow. There the flow's worst path,
``u_chan_est.write_slot[0]`` to ``u_time_interp.prep_new_phase[8]`` through
a string of seven placement buffers, reads +1.191 ns, and sign-off reads it
at +1.639 ns.

========  =======  =========  =========  ====
mode      corner   setup WNS  hold WNS   TNS
========  =======  =========  =========  ====
func      slow     +1.093     +0.193     0
func      typ      +4.009     +0.147     0
func      fast     +4.276     +0.097     0
bist      slow     +1.093     +0.193     0
bist      typ      +4.009     +0.147     0
bist      fast     +4.276     +0.097     0
shift     slow     +0.623     +0.193     0
shift     typ      +4.048     +0.147     0
shift     fast     +5.835     +0.097     0
capture   slow     +1.482     +0.193     0
capture   typ      +3.306     +0.147     0
capture   fast     +3.632     +0.097     0
========  =======  =========  =========  ====

The worst setup path is the shift output ``spi_miso`` at slow (+0.623 ns),
and in ``func`` the output ``agc_pwm`` (+1.093 ns). The worst hold path at
slow and typical ends on the data input of ``ce_ram0``, and at fast lies
between two registers of ``u_bdi`` (+0.097 ns). ``route-6/worst_paths.txt``
lists the worst setup and hold path of each of the 24 pairs and prints the
slow setup and fast hold paths in full (``scripts/worst_paths.py``).
``route-6/timing_agreement.txt`` holds the flow's figures beside
sign-off's.

Review findings R1, R4 and R8
-----------------------------

``make review`` on the final database (``route-6/review.txt``) meets hold on
every macro input at both corners: at least +0.154 ns at slow and +0.080 ns
at fast over the 1,970 data, address and control pins of the 14 macros. The
chip holds 1,064 hold buffers in all. The SPI frame reset (R1) has +1.58 ns
of removal at slow and +0.52 ns at fast, and the re-estimation loop (R4) has
+2.06 ns of setup at slow.
