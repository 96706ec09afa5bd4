r11: the first chip with the power tree and the power batch
============================================================

Flow run ``r11`` is ``make route`` in a new build folder with the RTL and
flow of commit 2859ae5 (the power batch of
``runs/gating.rst``, clock tree of ``runs/cts-4.rst``, 8 threads). It was
timed and its power measured by sign-off runs ``r11_timing``
(``--only slack,clocks,electrical``) and ``r11_power`` (``--only power``),
and its macro clock offsets by ``own-clock-skew``. No full sign-off run,
DRC or LVS was made on it, and it is not a release.

=============================  ===========================================
stage                          result
=============================  ===========================================
synthesis                      84,051 cells, 72,561 without synthesis buffers
clock tree                     WNS +0.593 ns, 1,172 hold buffers and 125 for capture
global route                   no overflow; WNS +0.080 ns, hold +0.050 ns, 137 hold buffers
detailed route                 0 violations, 3,715 s
route stage                    WNS +0.407 ns, hold -0.019 ns (flow extraction)
ECO, mode func                 18 clock drivers over eight loads split, 226 cells in all;
                               WNS +0.343 ns
ECO, electrical                14 SRAM outputs buffered, 10 nets given a driver's buffer, 1 clock leaf
                               buffered, 8 macro branches made 16x; WNS +0.968 ns
ECO, hold                      296 delay cells at the fast corner; hold +0.030 ns in every mode
ECO, antenna                   the diode beside ``ce_ram0/A_ADDR[7]``
=============================  ===========================================

Sign-off on this chip
---------------------

=========================  ======================  ===============================================
check                      ``r8_release`` (1.0)    ``r11``
=========================  ======================  ===============================================
setup, every mode          +0.623 ns               +0.375 ns (``r11_timing``, slack passes 81 of 81)
hold, every mode           +0.097 ns               +0.062 ns
electrical                 37 of 37                25 of 37: ``wire29212``, the tree builder's
                                                   buffer after the clock pad, drives 23 loads
                                                   against 8 in every mode and corner
clocks                     32 of 32                31 of 32: capture port skew 0.584 ns against
                                                   0.5, ``spi_miso``'s register at 3.253 ns
                                                   against a mean of 2.67 ns
power                      41.47 mW                see below
R8 (own check)             4 of 32 pins outside    14 of 32 pins outside (``r11/clock_skew.txt``)
=========================  ======================  ===============================================

Causes and fixes
----------------

Fanout. In one round of the gate balancing several gates took the same
early net as their tap, each judged against the net's load count before the
round, and the tree builder's buffer after the clock pad ended with 23
loads. The func ECO splits only named clock buffers and gates, so it stayed.
The tree stage now counts each tap it hands out (commit 3de7bc1); on the
tree stage of the same placement no clock driver has more than eight loads.

R8. At the tree stage 28 of 32 pins were inside the window. The func ECO
then split 18 roots of 16 loads that the tree builder had left, which adds
a buffer level to some branches after the offsets were set: 10 pins were
outside after the route stage and 20 after the func ECO, and the
electrical ECO's branch trim brought that to 14 (``ce_ram0`` 0.625,
``ce_ram1`` 0.618, ``cs_ram0`` 0.697, ``rsp_ram`` 0.632, ``tdi_ram3`` 0.635
and ``vit_ram`` 0.635 ns). Its 16x buffers cannot pull a branch earlier than
its tap allows. The tree stage now makes those splits before it tunes the
offsets (commit 3de7bc1); on the same placement it then leaves 30 of 32
pins inside, with ``fft_ram1`` at 0.654 ns at its earliest tap. That stage was
run alone, not routed.

Port skew. The capture port registers' mean arrival fell from about 2.9 to
2.67 ns with the earlier time deinterleaver registers, and the SPI output
register, on the far side of the SPI clock mux, stays at 3.25 ns. The ECO
delays early port registers but has no step for a late one. Open.

Power
-----

Sign-off run ``r11_power`` (``--only power``) on this chip gives 25.77 mW
over the same window of the same bench run (54,259.2 to 54,374.9 us, the
workload's worst burst), against 41.47 mW for release 1.0, and
2,982 nJ over the window against 4,799 nJ. The bench on this RTL gives a
burst of 10,174 cycles, as on 1.0 (CI run on commit 7a2af89). The split by
``make power-table`` (``r11/breakdown.txt``) against ``power-1.0``:

=========================================  ==========  ==========  =========
class                                      1.0 (mW)    r11 (mW)    change
=========================================  ==========  ==========  =========
clock network                              17.64       9.36        -8.28
registers                                  15.39       11.29       -4.10
macros                                     4.24        0.85        -3.39
logic, buffers and hold cells              3.39        3.45        +0.06
pads                                       0.82        0.82        0
**total**                                  **41.47**   **25.77**   **-15.70**
=========================================  ==========  ==========  =========

The registers fall most in ``tdi`` (2.43 to 0.63 mW) and ``chan_est`` (5.92
to 4.77 mW), whose pin-edge and collar registers are now gated, and the
macros fall because an idle port's read enable is now low, which the kit's
Liberty charges on every clock edge. The macros saved more than the
estimate of ``runs/gating.rst`` (1.2 mW). The goal of 35.0 mW is met with
9.2 mW to spare on this chip; it is judged by the goals check of a full
sign-off run, which has not been made on it.
