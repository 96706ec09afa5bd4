Minke-DEMOD integration notes
=============================

Minke-DEMOD is a one-segment ISDB-T demodulator delivered as a complete chip
in IHP SG13G2: the top module ``minke_chip`` with its ring of 69 pads, seal
ring and density fill on a square die of 3697.92 um. You connect the tuner's
sample port on the west edge, the transport stream on the east edge, the host
SPI, the clock and the reset on the north edge, and the test and AGC pins on
the south edge.

Release 1.1 is flow run ``r14``: the RTL of release 1.0 with the power
batch, a clock tree designed for power, and antenna diodes at three SRAM
address pin groups. Its release sign-off run ``r14_release`` passes every
check in every mode, and every own check of the project passes on the same
database. The figures below come from that run and those checks. The run
records r13 (with ``r14_release`` and the power split of ``r14``) hold the
reports. Release 1.0 (flow run ``route-8``, sign-off run ``r8_release``)
drew 41.47 mW at the same function, clock, pins and outline.

Pins
----

=================  ======  =======================  =====================  ==============================================
pin                dir     pad cell                 side                   function
=================  ======  =======================  =====================  ==============================================
``clk``            in      ``sg13g2_IOPadIn``       north                  core clock, 89.397 MHz
``rst_n``          in      ``sg13g2_IOPadIn``       north                  reset, active low, asynchronous
``spi_sclk``       in      ``sg13g2_IOPadIn``       north                  SPI clock, up to 10 MHz
``spi_cs_n``       in      ``sg13g2_IOPadIn``       north                  SPI chip select, active low
``spi_mosi``       in      ``sg13g2_IOPadIn``       north                  SPI data in
``spi_miso``       out     ``sg13g2_IOPadOut16mA``  north                  SPI data out
``adc_clk``        in      ``sg13g2_IOPadIn``       west                   sample clock from the tuner, 8.12698 MHz
``adc_valid``      in      ``sg13g2_IOPadIn``       west                   sample valid
``adc_i[9:0]``     in      ``sg13g2_IOPadIn``       west                   in-phase sample, ``adc_i[7:0]`` also scan in
``adc_q[9:0]``     in      ``sg13g2_IOPadIn``       west                   quadrature sample
``ts_clk``         out     ``sg13g2_IOPadOut16mA``  east                   TS clock, ``clk`` / 16
``ts_valid``       out     ``sg13g2_IOPadOut16mA``  east                   TS byte valid
``ts_sync``        out     ``sg13g2_IOPadOut16mA``  east                   first byte of a packet
``ts_err``         out     ``sg13g2_IOPadOut16mA``  east                   packet could not be corrected
``ts_data[7:0]``   out     ``sg13g2_IOPadOut16mA``  east                   TS byte
``test_mode``      in      ``sg13g2_IOPadIn``       south                  test mode, tie to 0 in normal use
``scan_en``        in      ``sg13g2_IOPadIn``       south                  scan shift enable, tie to 0 in normal use
``agc_pwm``        out     ``sg13g2_IOPadOut16mA``  south                  pulse-density AGC output for the tuner's RC filter
``scan_out[7:0]``  out     ``sg13g2_IOPadOut16mA``  south                  scan chain outputs, low while ``test_mode`` is 0
VDD (6)            supply  ``sg13g2_IOPadVdd``      2 N, 2 E, 1 S, 1 W     core supply
VSS (6)            supply  ``sg13g2_IOPadVss``      2 N, 2 E, 1 S, 1 W     core ground
IOVDD (3)          supply  ``sg13g2_IOPadIOVdd``    2 E, 1 S               pad ring supply
IOVSS (3)          supply  ``sg13g2_IOPadIOVss``    2 E, 1 S               pad ring ground
=================  ======  =======================  =====================  ==============================================

The pads are placed in this order:

====================  ===================================================================================
side                  pads
====================  ===================================================================================
north, west to east   ``spi_sclk``, VDD, VSS, ``spi_cs_n``, ``spi_mosi``, ``clk``, ``spi_miso``, VDD, VSS, ``rst_n``
west, south to north  VSS, VDD, ``adc_clk``, ``adc_valid``, ``adc_i[0]`` to ``adc_i[9]``, ``adc_q[0]`` to ``adc_q[9]``
east, south to north  IOVSS, IOVDD, ``ts_clk``, ``ts_valid``, VDD, VSS, ``ts_sync``, ``ts_err``, ``ts_data[0]`` to
                      ``ts_data[3]``, VDD, VSS, ``ts_data[4]`` to ``ts_data[7]``, IOVDD, IOVSS
south, west to east   VSS, VDD, ``test_mode``, ``scan_en``, IOVDD, IOVSS, ``agc_pwm``, ``scan_out[0]`` to ``scan_out[7]``
====================  ===================================================================================

Each pad has a 70 x 70 um bond pad, centred about 105 um from the die edge,
and the pad cells (180 um deep) start 140 um inside the edge. Every output pad is the kit's 16 mA driver. Timing
was closed with 10 pF on every output and every input driven as by a
``sg13g2_buf_4``, so the output budgets below hold for up to 10 pF.

Clocks
------

=============  ==========================  ===========  ====  =========================================
clock          frequency                   period       duty  clocks inside the chip
=============  ==========================  ===========  ====  =========================================
``clk``        89.397 MHz                  11.186 ns    50%   the core, every SRAM, memory BIST
``adc_clk``    8.12698 MHz                 123.047 ns   50%   the sample capture registers
``spi_sclk``   10 MHz at most              100 ns       50%   the SPI shift register and frame counter
``ts_clk``     5.587 MHz, ``clk`` / 16     178.976 ns   50%   nothing, forwarded on its pad
=============  ==========================  ===========  ====  =========================================

``clk`` is nominally 11 times the tuner's reference. It need not be locked to
``adc_clk``, but samples must arrive at least 40 ``clk`` cycles apart.
``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk`` and every crossing
goes through a synchronizer. ``spi_sclk`` must be low between frames. The
constraints assume a 50% duty cycle on every input clock, and the SPI output
depends on it (see Port timing).

``ts_clk`` is bit 3 of a divider on ``clk``, driven through the buffer
``u_core.u_ts_out.u_ts_clk_buf`` to its pad. The TS outputs are launched by
``clk`` registers that load only when the divider is 15, so they change at the
``clk`` edge at which ``ts_clk`` falls and stay stable across the next rising
edge, at which your receiver samples them. The constraints define ``ts_clk`` at
its pin and time the TS outputs against it with a multicycle of 8 (hold 7).
The flow places a delay cell beside each TS data pad, so that the data never
leaves ahead of ``ts_clk``, whose buffer it does not pass.

Port timing
-----------

Every budget is the external delay of the constraints, counted from the clock
edge at its pin. The last column gives its meaning at the rates above.

===================================  ====================  ===============  =====================================================
ports                                reference             max / min        at the pins
===================================  ====================  ===============  =====================================================
``adc_valid``, ``adc_i``, ``adc_q``  ``adc_clk`` rising    50 / 8 ns in     stable from 73 ns before to 8 ns after the sampling edge
``spi_cs_n``, ``spi_mosi``           ``spi_sclk`` falling  45 / 0 ns in     stable from 5 ns before to 50 ns after the sampling edge
``spi_miso``                         ``spi_sclk`` rising   40 / 0 ns out    valid 40 ns before the rising edge, launched on the
                                                                            falling edge, so within 10 ns of it at 10 MHz
TS outputs except ``ts_clk``         ``ts_clk`` rising     70 / 0 ns out    valid within 19.5 ns of the falling edge of
                                                                            ``ts_clk``, held to the next falling edge
``agc_pwm``                          ``clk`` rising        1.119 / 0 ns     10% of the period
``rst_n``                            none                  11 ns bound      asynchronous assertion, release through synchronizers
===================================  ====================  ===============  =====================================================

In ``r14_release`` on ``r14`` the sign-off check of these budgets and
derates passed 40 of 40 items in every mode, and no port missed setup or hold
in any mode. That chip timed the SPI inputs from the rising edge of
``spi_sclk``, as its constraints then did. The budget from the falling edge in
the table is met on flow run ``r15`` in sign-off run ``r15_record``, with
+0.340 ns on ``spi_mosi`` in ``func`` at the slow corner, and the port budget
check passed 40 of 40 items there. That chip is not signed off, because other
checks of the run fail.

Reset
-----

Bring the chip up as follows:

1. Tie ``test_mode`` and ``scan_en`` to 0.
2. Start ``clk`` and ``adc_clk`` and keep ``spi_cs_n`` high. ``clk`` must run
   for at least four cycles with ``spi_cs_n`` high before the first frame that
   is to be accepted, because the flag that marks a lost frame is cleared on
   ``clk``.
3. Release ``rst_n``. The reset asserts at once and is released through
   two-stage synchronizers, so the core leaves reset on the second rising
   edge of ``clk`` and the sample capture on the second rising edge of
   ``adc_clk``. A frame may start at or after the rise of ``rst_n``.
4. Read ``ID`` (0x4D4B) and ``VERSION`` (0x0100), write ``MODE.GUARD`` to the
   broadcast's guard, which the chip does not detect, and set ``AGC_CONFIG``
   if the default target does not suit your tuner. The core then acquires.

While ``rst_n`` is low, ``spi_miso``, ``agc_pwm`` and every TS output
including ``ts_clk`` are low. Each reset does the following:

==================  =================================================================================
reset               effect
==================  =================================================================================
``rst_n``           Every register, the register file, the SPI shift register and the TS divider.
``CORE_RESET``      ``CONTROL`` bit 0. The datapath from the sample crossing to the TS port.
                    Configuration, counters, BIST results and ``AGC_LEVEL`` are kept. ``ts_valid``
                    falls at the next falling edge of ``ts_clk`` and ``ts_clk`` keeps running.
                    Core registers (0x10 and up) are refused, and samples are neither taken nor
                    counted. The receiver acquires again after it.
``SAMPLE_RESET``    ``CONTROL`` bit 1. The capture stage in the ``adc_clk`` domain. No sample is
                    taken while it is held, and the core sees a gap in the samples.
``BIST_SELECT``     ``CONTROL`` bit 2. Holds the core in reset as ``CORE_RESET`` does and hands the
                    SRAMs to memory BIST.
``spi_cs_n`` high   The SPI shift register and frame counter, so every frame starts clean.
==================  =================================================================================

A reset bit is a level: write 1 to assert and 0 to release it. It takes
effect within the 200 ns deselect time, so a core register access in the next
frame is refused after a write that sets ``CORE_RESET`` or ``BIST_SELECT``,
and accepted after one that clears both. After a write that clears
``SAMPLE_RESET``, a sample within one ``adc_clk`` period of its last rising
``spi_sclk`` edge is never taken, and one more than about 580 ns after it is
always taken.

A frame is lost if ``rst_n`` is low at any time between the fall and the rise
of ``spi_cs_n``, even for a short pulse before the first ``spi_sclk`` edge. A
lost frame writes nothing, and ``spi_miso`` stays low until ``spi_cs_n``
rises. A frame whose ``spi_cs_n`` falls at or after the rise of ``rst_n`` is
accepted, so it can be the first frame after reset. Edges that coincide at the
pins may be taken in either order. Bench run ``test=reset_pin`` covers this
rule on the RTL, and the memory BIST gate simulation on the final netlist of
``r14`` reads ``VERSION`` in the frame that starts as ``rst_n`` rises.

SPI
---

The port is a mode 0 slave, with ``spi_sclk`` low when idle and data sampled
on the rising edge and changed on the falling edge. A frame is 32 bits, MSB
first, between a fall and a rise of ``spi_cs_n``.

========  ===========================  ==========================================================
bits      ``spi_mosi``                 ``spi_miso``
========  ===========================  ==========================================================
31        1 for a read, 0 for a write  0
30:24     address                      0
23:16     ignored (turnaround)         bit 17 refused, bit 16 acknowledged, all 0 in a write frame
15:0      write data, or ignored       read data, or 0 in a write frame
========  ===========================  ==========================================================

A write takes effect within eight ``clk`` cycles of the frame's last rising
edge of ``spi_sclk``. A read returns its data in the same frame. A read with
bit 16 clear carries no data. Bit 17 set means that it was refused, and both
clear mean that the acknowledge came too late. ``spi_cs_n`` must stay high
for at least 200 ns between frames, and a frame cut short by ``spi_cs_n``
rising writes nothing. For example, a read of ``BIST_STATUS`` sends 0x85000000 and receives
0x00010006 when BIST has passed.

Transport stream
----------------

A packet is 188 bytes on consecutive ``ts_clk`` cycles with ``ts_valid`` high,
and ``ts_sync`` marks its first byte (0x47, or the byte as received in a packet
with ``ts_err``). ``ts_err`` is high for every byte
of a packet that could not be corrected, and the packet is still delivered.
Between packets ``ts_valid``, ``ts_sync`` and ``ts_err`` are low and
``ts_data`` is 0. If the decoder's next byte is late, ``ts_valid`` falls, the
rest of that packet is dropped, and the port resumes with the next packet's
first byte. Sample the outputs on the rising edge of ``ts_clk``.

Test modes
----------

================  ===========  =========  ===========  ===================
mode              test_mode    scan_en    BIST select  ``clk`` period
================  ===========  =========  ===========  ===================
``func``          0            0          0            11.186 ns
``bist``          0            0          1            11.186 ns
``shift``         1            1          0            40 ns (25 MHz)
``capture``       1            0          0            11.186 ns
================  ===========  =========  ===========  ===================

While ``test_mode`` is 1, ``clk`` clocks every register through the test
clock muxes, and ``adc_clk`` and ``spi_sclk`` are not used. Every internal
reset comes straight from ``rst_n``, so hold ``rst_n`` high throughout shift
and capture. The BIST select is forced to 0. ``scan_en`` forces every clock
gate on.

Scan chains
~~~~~~~~~~~

Every flip-flop is on one of eight chains except the first stages of the
synchronizers. Chain k runs from ``adc_i[k]`` to ``scan_out[k]``, and every
flip-flop adds one shift cycle. The lengths depend on the netlist. In
``r14`` the chains hold 10,197 flip-flops and two lockup latches.

=======  ==============  ==================  ==========================
chains   scan in         scan out            flip-flops in ``r14``
=======  ==============  ==================  ==========================
0 to 4   ``adc_i[k]``    ``scan_out[k]``     1,275 each
5 to 7   ``adc_i[k]``    ``scan_out[k]``     1,274 each
=======  ==============  ==================  ==========================

Chain 0 starts with the ``adc_clk`` branch and chain 1 with the ``spi_sclk``
branch, whose first flip-flop is the falling-edge ``spi_miso``. Shift runs at 25 MHz with an input and output budget of 25% of
the period (10 ns max, 0 min) on every port.

At-speed capture
~~~~~~~~~~~~~~~~

Capture uses launch on capture:

1. Load the chains at 25 MHz with ``scan_en`` at 1.
2. Drop ``scan_en``. Give two ``clk`` pulses 11.186 ns apart. The first
   launches the transitions from the loaded state and the second captures
   them.
3. Raise ``scan_en`` and unload the result through the chains with the next
   load.

The tester must hold every input from the end of the load to the end of the
capture pulse and strobe no output between the two pulses. Outputs are
compared only during shift, at ``scan_out``, so output setup is not timed at
speed. The input budget is 10% of the period (1.119 ns max, 0 min). Note that
``scan_en`` is a constant in the constraints of both modes, so its switch is
not timed and no distance to the ``clk`` pulses is given for it.

Memory BIST
~~~~~~~~~~~

Memory BIST runs over SPI in mode ``bist`` with ``test_mode`` at 0. It tests
all 14 macros with March C- in four groups and takes about 164,000 ``clk``
cycles (1.8 ms).

====  ============================================  ============  ===================================
step  action                                        ``spi_mosi``  expected ``spi_miso``
====  ============================================  ============  ===================================
1     write ``CONTROL`` = 0x0004 (``BIST_SELECT``)  0x02000004    0x00000000
2     write ``BIST_CONTROL`` = 0x0001 (``START``)   0x04000001    0x00000000
3     read ``BIST_STATUS`` until ``DONE`` is 1      0x85000000    0x00010001 while running,
                                                                  0x00010006 when done and passed
4     read ``BIST_PASS``                            0x86000000    0x00013FFF
5     read ``BIST_FAIL``                            0x87000000    0x00010000
6     write ``CONTROL`` = 0x0000                    0x02000000    0x00000000
====  ============================================  ============  ===================================

Step 6 releases the core, which keeps its configuration and acquires again.
The results stay readable until ``rst_n``. Bits 0 to 13 of ``BIST_PASS`` and
``BIST_FAIL`` are ``tdi_ram0`` to ``tdi_ram4``, ``cs_ram0``, ``cs_ram1``,
``fft_ram0``, ``fft_ram1``, ``ce_ram0``, ``ce_ram1``, ``vit_ram``, ``bdi_ram``
and ``rsp_ram``. Clearing ``BIST_SELECT`` during a run stops it with ``DONE``
at 0.

Test results
~~~~~~~~~~~~

======================  =======================================================================================
item                    result on ``r14`` (``r14_release``, own checks)
======================  =======================================================================================
hold, shift, capture    met at every corner, worst +0.086 ns at the fast corner
output setup, shift     met, worst +0.262 ns (``spi_miso``)
output setup, capture   not timed at speed, by the capture protocol
scan shift              every chain at its full length, every flip-flop holds its bit (``own-scan-shift``)
memory BIST             14 of 14 macros pass (0x0006, 0x3FFF), first reads as the interface states
======================  =======================================================================================

Power
-----

The peak power is 25.26 mW at the typical corner (1.20 V, 25 C), averaged
over the workload's worst burst window (26,018.1 to 26,136.6 us of the
bench run, 118.5 us), and each rail carries 20.33 mA at its bond
pads (the pad cells' own current left out). It comes from sign-off run
``r14_release`` on ``r14`` with the
activity of bench run ``test=workload +adc_real``. In that window the FFT
and the estimator run, while the demapper, the Viterbi decoder, the byte
deinterleaver and the RS decoder are idle and the time deinterleaver only
writes (run record gating), so a receiver that decodes during the FFT and
estimator burst can draw more. Release 1.0 drew 41.47 mW by the same
measure.

The grid is a core ring and a mesh of 10 um straps at a 100 um pitch on
TopMetal1 (vertical) and TopMetal2 (horizontal), with Metal1 rails below and
Metal5 stripes over the macros. Static drop and current density were judged at
1.25 times the peak; the drop at 1.25 times is the solved drop at peak scaled
by 1.25, since the static solution is linear in the currents:

====================================  ==================  =================  ====================
item                                  at peak             at 1.25 x peak     limit at 1.25 x peak
====================================  ==================  =================  ====================
static drop, VDD                      2.31 mV, 0.193%     2.89 mV, 0.241%    2%
static drop, VSS                      1.87 mV, 0.156%     2.34 mV, 0.195%    2%
current density, worst item                               45.5% of DC limit  70% of DC limit
busiest supply pad (VSS, east)        7.01 mA             8.76 mA
====================================  ==================  =================  ====================

The figures stop at the bond pads, so your bond wires and package must fit
in the rest of the 2% (about 1.6% on each rail). The east pads carry about
60% of each rail. The figures are estimates, because the activity comes from
a simulation without cell delays, only the typical corner was run, the SRAM
power uses typical macro models, and IOVDD and IOVSS were not analysed.

Fuse keep-out
-------------

A 450 um square at the south-west corner of the core is kept free for the
fuse bank of the secure-ID variant. With the die's south-west corner at the
origin it spans x = 360.00 to 810.00 um and y = 362.88 to 812.88 um. The
west VDD and VSS pads lie beside it, and the south macro row starts 40 um east
of it.

In this chip the square holds:

- no standard cells (a placement blockage, and rows cut at its east edge)
- no routing, rails or fill on Metal1 to Metal5 (routing blockages), and no
  via from Via1 to TopVia1
- the TopMetal1 and TopMetal2 straps of the supply mesh, and TopMetal1 and
  TopMetal2 fill between them
- Activ fill squares of 4 um, each with two GatPoly bars, across the
  square, drawn as plain fill shapes in the top cell (GDS layers 1/22 and
  5/22)

These contents follow from the floorplan and stream-out scripts. Without the
Activ fill the 800 um density window over the square holds 22% Activ, below
the kit's 25%. The stream-out fails on any shape of Metal1 to Metal5 or Via1
to TopVia1 in the square.

This chip has no fuse port, register or wiring. The secure-ID variant must
therefore bring its own fuse bank, logic and wiring into the square and lift
the lower-metal blockages that it needs. It must also remove the Activ,
GatPoly and top-metal fill where its devices go and keep the Activ density of
the windows over the square at 25% or more. The supply can reach it only from
the TopMetal1 and TopMetal2 straps above.

Views
-----

``make views`` writes the views of the chip into ``build/minke/views/``:

===============================  ==============================================================
file                             contents
===============================  ==============================================================
``minke_chip.gds``               the layout with seal ring and fill, as sign-off judged it
``minke_chip.lef``               abstract with the die outline, pins on the bond pads, blockages
``minke_chip.v``                 netlist without fill cells
``minke_chip_CORNER.lib``        timing model of mode ``func`` at ``slow``, ``typ`` and ``fast``
``minke_chip_CORNER.spef``       extracted parasitics at each corner
``minke_chip_MODE.sdc``          constraints of ``func``, ``bist``, ``shift`` and ``capture``
===============================  ==============================================================

The timing models start their arcs at the pins. The SDC's board driving cell
is left out of them, so add your own clock and data drivers where you use
them. The SDC files keep it, as sign-off timed the chip with it.
