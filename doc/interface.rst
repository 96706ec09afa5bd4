Minke-DEMOD interface specification
===================================

This document gives everything that you can see at the ports and registers of
Minke-DEMOD, enough to build a testbench or a host driver from. Times are at
the chip's pins.

Ports
-----

=============  =====  =====  ===============================================================
port           dir    width  function
=============  =====  =====  ===============================================================
``clk``        in     1      core clock, 89.397 MHz (11 x 8.12698 MHz)
``rst_n``      in     1      reset, active low, asynchronous
``adc_clk``    in     1      sample clock from the tuner, 8.12698 MHz
``adc_valid``  in     1      sample valid, one ``adc_clk`` cycle in 16
``adc_i``      in     10     in-phase sample, two's complement
``adc_q``      in     10     quadrature sample, two's complement
``spi_sclk``   in     1      SPI clock, up to 10 MHz, low between frames
``spi_cs_n``   in     1      SPI chip select, active low
``spi_mosi``   in     1      SPI data in
``spi_miso``   out    1      SPI data out
``ts_clk``     out    1      TS clock, ``clk`` / 16
``ts_valid``   out    1      TS byte valid
``ts_sync``    out    1      first byte of a packet
``ts_err``     out    1      packet could not be corrected
``ts_data``    out    8      TS byte
``agc_pwm``    out    1      pulse-density AGC output for the tuner's RC filter
``test_mode``  in     1      test mode, 0 in normal use
``scan_en``    in     1      scan shift enable, 0 in normal use
``scan_out``   out    8      scan chain outputs, low while ``test_mode`` is 0
=============  =====  =====  ===============================================================

While ``test_mode`` is 1, ``adc_i[7:0]`` are the inputs of the eight scan
chains and ``clk`` clocks every register.

Sample port
-----------

``adc_i``, ``adc_q`` and ``adc_valid`` are sampled on the rising edge of
``adc_clk``. They must be stable from 73 ns before to 8 ns after that edge
(the specification's budgets of 50 ns maximum and 8 ns minimum input delay, in
a 123 ns period). A sample is taken in each cycle in which ``adc_valid`` is
high. Samples must be at least 16 ``adc_clk`` cycles apart, and at least 40
``clk`` cycles apart. The real rate is one sample in 16 cycles of an 8.12698 MHz
``adc_clk``, or 176 ``clk`` cycles. Timing is closed only with ``adc_clk`` at
8.12698 MHz and ``clk`` at 89.397 MHz (nominally 11 times ``adc_clk``, and not
locked to it), and no other frequency of either clock is promised.

No sample is taken while ``rst_n`` is low or the sample reset is held. Every
sample taken is counted in ``SAMPLES`` within one ``adc_clk`` period plus five
``clk`` cycles of the ``adc_clk`` edge that took it.

SPI
---

The SPI port is a mode 0 slave (``spi_sclk`` low when idle, data sampled on the
rising edge and changed on the falling edge). A frame is 32 bits, MSB first,
between a falling and a rising edge of ``spi_cs_n``.

========  ===========================  ===================================================
bits      ``spi_mosi``                 ``spi_miso``
========  ===========================  ===================================================
31        1 for a read, 0 for write    0
30:24     address                      0
23:16     ignored (turnaround)         bit 17: refused, bit 16: acknowledged, others 0.
                                       All 0 in a write frame.
15:0      write data, or ignored       read data, or 0 in a write frame
========  ===========================  ===================================================

A write takes effect after the frame's last rising edge of ``spi_sclk``, within
eight ``clk`` cycles. The read address crosses to ``clk`` during the command
byte and the first turnaround bits. The register is read within eight ``clk``
cycles and the acknowledge returns before bit 16. If the acknowledge has not
returned by bit 16, bits 17:0 are 0. ``spi_cs_n`` must stay high for at least
200 ns between frames. A frame that is cut short by ``spi_cs_n`` rising writes
nothing.

An access to a core register (address 0x10 and up) while the core is in reset
is refused. A refused write is dropped. A refused read returns bit 17 set and
bit 16 and the data bits 0. Every refused access sets ``ACCESS.LAST_REFUSED``
and counts in ``ACCESS.REFUSED_COUNT``. A read frame cut short after its eighth
bit still reads the register, and counts as refused if it addresses a core
register while the core is in reset. A frame cut earlier does nothing.
Accesses to the system registers
(below 0x10) are never refused. A write to a read-only or unmapped address is
accepted and does nothing, and a read of an unmapped address returns 0.

Transport stream
----------------

``ts_clk`` runs at ``clk`` / 16 with a 50% duty cycle. Every TS output changes
only just after a falling edge of ``ts_clk`` and is sampled by the receiver on
the rising edge. The receiver and board may take up to 70 ns before that
rising edge (the specification's output budget against ``ts_clk`` at its pin),
so the outputs settle within about 19 ns of the falling edge.

A packet is 188 bytes on consecutive ``ts_clk`` cycles with ``ts_valid`` high.
``ts_sync`` is high with the first byte (0x47, or the byte as received in a
packet with ``ts_err``). ``ts_err`` is high for every
byte of a packet that the RS decoder could not correct, and the packet is still
delivered as received. Between packets ``ts_valid``, ``ts_sync`` and ``ts_err``
are low and ``ts_data`` is 0. Packets leave in the order in which they were
transmitted. If the decoder's next byte is not ready in time, ``ts_valid``
falls, the rest of that packet is dropped, and the port resumes with the next
packet's first byte.

AGC
---

``agc_pwm`` is a first-order pulse-density output updated every ``clk`` cycle.
Its density is ``AGC_LEVEL / 4096``. Every 64 samples the chip measures the
input power as

``power_level = floor((sum of sq(i) + sq(q) over the 64 samples) / 256)``

where i and q are the 12-bit samples (twice the ADC code, less its DC average)
and ``sq(x)`` is the sum of ``floor(|x| 2^k / 64)`` over the bits k that are set
in ``|x|``. This is 0 to 3 below ``floor((sum of i² + q²) / 2^14)``. The chip
then moves ``AGC_LEVEL`` by ``(TARGET - power_level) / 2^(GAIN + 3)``, rounded
down and held within 0 to 4095. The new level is in place 25 ``clk`` cycles
after the block's 64th sample is counted in ``SAMPLES``, so within one
``adc_clk`` period plus 30 ``clk`` cycles of the ``adc_clk`` edge that took it.
Each component of a sample is ``s = 2 x code - floor(D / 4096)``, in which D,
a sum kept for each component, is 0 after ``rst_n`` or a core reset and then
adds 64 s for each of the first 128 samples, 16 s for each up to the 512th,
4 s for each up to the 2,048th and s from then on. ``TARGET`` is in the units of
``power_level``. The default of 512 puts the RMS of each component at 128 ADC
codes, 12 dB below the full scale of 512. Each step of ``GAIN`` halves the
loop gain. ``AGC_LEVEL`` is 0x800 after ``rst_n``.

The timing search needs about 24 codes RMS a component or more. Below that
the guard correlation is lost in the rounding of the front end, and the
search waits for the level to rise. The testbench measured the following
levels (codes RMS a component, ``AGC_CONFIG`` at its reset value, every
packet of the run compared):

=============  ==========================================  ===================================
AGC loop       acquired and decoded every packet           not acquired or not decoded
=============  ==========================================  ===================================
open           24, 40 (four runs), 64, 128, 200 and 256    16 and below (no ``TIMING_LOCK``
               (256 with 2.3 corrected bytes a packet)     in 30 symbols), 20 (window placed
                                                           in the next guard)
closed         4, 8 and 16 at ``AGC_LEVEL`` 0x800,         400 at ``AGC_LEVEL`` 0x800
               through a tuner of 40 dB gain range         acquired, but its first five
                                                           packets came with ``ts_err``
=============  ==========================================  ===================================

The open-loop runs used 16QAM 7/8 at a guard of 1/32 with an echo of 0.45 at
3 samples and 30 dB SNR, 120 symbols each. The closed-loop runs used QPSK 3/4
at a guard of 1/16 on one path, 250 symbols each, with the tuner's gain
following the density of ``agc_pwm`` through a first-order filter of 0.1 ms.
From 16 codes the level was 48 codes at 2.2 ms, ``TIMING_LOCK`` was set at
2.7 ms and ``FRAME_LOCK`` at 8.1 ms, on a sample every 40 ``clk`` cycles.

Registers
---------

Addresses are 7 bits and registers 16 bits. RW registers read back what was
written. Fields not listed read 0.

System registers, never refused:

=======  ==================  ====  ========  ==================================================
addr     name                type  reset     fields
=======  ==================  ====  ========  ==================================================
0x00     ``ID``              RO    0x4D4B    chip identifier
0x01     ``VERSION``         RO    0x0100    design version
0x02     ``CONTROL``         RW    0x0000    0 ``CORE_RESET``, 1 ``SAMPLE_RESET``,
                                             2 ``BIST_SELECT``
0x03     ``ACCESS``          RO/W  0x0000    0 ``LAST_REFUSED``, 15:8 ``REFUSED_COUNT``
                                             (saturates at 255). Both hold until a
                                             write of any value clears them.
0x04     ``BIST_CONTROL``    W     0x0000    0 ``START``, taken only while ``BIST_SELECT``
                                             is 1 and BIST is not running. Reads 0.
0x05     ``BIST_STATUS``     RO    0x0000    0 ``RUNNING``, 1 ``DONE``, 2 ``ALL_PASS``
0x06     ``BIST_PASS``       RO    0x0000    one bit a macro, in the order below
0x07     ``BIST_FAIL``       RO    0x0000    one bit a macro, in the order below
=======  ==================  ====  ========  ==================================================

Core registers, refused while the core is in reset:

=======  ==================  ====  ========  ==================================================
addr     name                type  reset     fields
=======  ==================  ====  ========  ==================================================
0x10     ``MODE``            RW    0x000C    0 ``MANUAL``, 3:2 ``GUARD``
0x11     ``LAYER_MANUAL``    RW    0x0025    1:0 ``MOD``, 4:2 ``RATE``, 7:5 ``INTERLEAVE``
0x12     ``LAYER_ACTIVE``    RO    0x0000    the layer that the next frame takes (see
                                             Operation), as ``LAYER_MANUAL``, and
                                             15 ``VALID``
0x13     ``TMCC_LAYER``      RO    0x0000    layer A as decoded from TMCC, as ``LAYER_MANUAL``,
                                             14 ``UNSUPPORTED``, a copy of
                                             ``STATUS.UNSUPPORTED``, which judges the layer
                                             in use (``LAYER_MANUAL`` in manual mode),
                                             15 ``VALID`` (``STATUS.TMCC_VALID``)
0x14     ``STATUS``          RO    0x0000    the bits below
0x15     ``FREQ_OFFSET``     RO    0x0000    4:0 integer offset in carriers (two's
                                             complement, -8 to +8), 15:8 fractional
                                             offset in 1/256 carrier (two's complement)
0x16     ``BURST_LAST``      RO    0x0000    cycles of the last burst, saturates at 0xFFFF
0x17     ``BURST_MAX``       RO/W  0x0000    largest burst, cleared by a write
0x18     ``PACKETS``         RO    0x0000    packets started on the TS port (one cut short
                                             included), counted up to one ``ts_clk`` period
                                             before the first byte leaves, wraps
0x19     ``PACKET_ERRORS``   RO/W  0x0000    packets with ``ts_err``, saturates at 0xFFFF,
                                             cleared by a write
0x1A     ``RS_CORRECTED``    RO/W  0x0000    bytes corrected, parity bytes included,
                                             saturates at 0xFFFF, cleared by a write
0x1B     ``SYMBOLS``         RO    0x0000    symbols demodulated, wraps
0x1C     ``AGC_CONFIG``      RW    0x2200    9:0 ``TARGET``, 13:12 ``GAIN``
0x1D     ``AGC_LEVEL``       RO    0x0800    11:0 current level
0x1E     ``SAMPLES``         RO    0x0000    samples taken, wraps
=======  ==================  ====  ========  ==================================================

``STATUS`` bits:

===  ================  =======================================================================
bit  name              meaning
===  ================  =======================================================================
0    ``TIMING_LOCK``   Set after four tracking decisions of the symbol timing in a row without a
                       window move, each of which finds the guard correlation (see Operation).
                       Cleared only by a reset or by a write of ``MODE`` that changes
                       ``GUARD``, which restarts the acquisition. A lost signal is not detected.
1    ``FREQ_LOCK``     Set at the first decision of the integer offset and held. The search
                       tries offsets of -8 to +8 carriers from the current one. In each symbol
                       pair, every TMCC and AC1 carrier gives the trial at its bin one vote, a
                       unit vector at twice its differential phase in steps of 90 degrees.
                       Bins that no trial reaches give no vote, so the carriers of a
                       neighbouring segment that the tuner passes there do not move the
                       decision.
                       After every symbol, the trial with the largest ``|re| + |im|`` of its
                       votes (the lowest on a tie) decides when that is 36 or more, and the
                       offset moves by it. After the first decision a trial of 0 decides
                       nothing. On a clean signal it decides after four pairs without a
                       window move. The votes restart every seven pairs and after a decision,
                       whose next two symbols give none. The integer field of ``FREQ_OFFSET``
                       is valid while it is set, and the offset is held while ``FRAME_LOCK``
                       is set.
2    ``FRAME_LOCK``    Set by the first TMCC synchronization word, at the symbol of frame
                       position 16. Cleared after two missed synchronization words in a row.
3    ``TMCC_VALID``    Judged at frame position 36 of every locked frame: set when the
                       layer-A codes (B28 to B36, taken without the parity check) give a
                       modulation code of 0 to 3 and a coding-rate code of 0 to 4, and
                       cleared when they do not. Every interleave code is taken. Cleared with
                       ``FRAME_LOCK``.
4    ``UNSUPPORTED``   ``LAYER_ACTIVE`` with ``VALID`` has a modulation other than QPSK or
                       16QAM, or an ``INTERLEAVE`` code of 4 to 7. A frame that takes this
                       layer is not demodulated and gives no packets.
5    ``DECODING``      The decoders run. Set at the frame start at which they start, cleared
                       at a frame start without ``FRAME_LOCK``, without a valid layer or with
                       an unsupported layer.
6    ``TS_LOCK``       The last packet passed to the TS port had ``ts_err`` low. Cleared by a
                       packet with ``ts_err`` and by a core reset.
7    ``BURST_ACTIVE``  A burst runs (see Operation).
===  ================  =======================================================================

``FREQ_OFFSET`` gives the offset that the chip removes, ``integer +
fraction / 256`` carriers. Both fields are positive when the received spectrum
lies above its nominal place, that is when carrier c arrives at FFT bin
``(c - 216 + integer) mod 512`` before correction. No accuracy is promised for
it.

Field codes:

- ``GUARD``: 0 for 1/32, 1 for 1/16, 2 for 1/8, 3 for 1/4 of the useful symbol.
- ``MOD``: 0 DQPSK, 1 QPSK, 2 16QAM, 3 64QAM. Only QPSK and 16QAM are
  demodulated. The others set ``UNSUPPORTED``.
- ``RATE``: 0 for 1/2, 1 for 2/3, 2 for 3/4, 3 for 5/6, 4 for 7/8. Codes 5 to 7
  are reserved and must not be written.
- ``INTERLEAVE``: 0, 1, 2 and 3 for I = 0, 1, 2 and 4. Codes 4 to 7 give no
  interleave length. A layer with one of them is not demodulated and sets
  ``UNSUPPORTED``, as 64QAM does, whether it is written to ``LAYER_MANUAL`` in
  manual mode or decoded from TMCC.

Macro order in ``BIST_PASS`` and ``BIST_FAIL``: bits 0 to 4 ``tdi_ram0`` to
``tdi_ram4``, 5 and 6 ``cs_ram0`` and ``cs_ram1``, 7 ``fft_ram0``, 8
``fft_ram1``, 9 ``ce_ram0``, 10 ``ce_ram1``, 11 ``vit_ram``, 12 ``bdi_ram``, 13
``rsp_ram``.

``START`` clears ``BIST_PASS`` and ``BIST_FAIL``. BIST then tests the macros in
four groups, one after the other: ``tdi_ram0`` and ``tdi_ram1``, then
``tdi_ram2`` and ``tdi_ram3``, then ``tdi_ram4``, then the nine others. During
a run, the bits of a group's macros are set together when the last test of the
group ends. When ``BIST_SELECT`` is written 0 during a run, the bits of every
macro whose test has ended are set at the stop, those of the running group
included. A macro whose test had not ended keeps both bits at 0.

Operation
---------

After ``rst_n`` the core runs in automatic mode with a guard of 1/4. The guard
is not detected, so you must write ``MODE.GUARD`` to the broadcast's guard. The
core finds the symbol timing from the guard correlation, the fractional and
integer frequency offset, the scattered-pilot phase and the frame start, in
that order, and sets the ``STATUS`` bits as it goes. ``TIMING_LOCK`` waits for
the timing to settle, so it usually comes after ``FREQ_LOCK``. The frame start
is taken from the TMCC synchronization word in both modes.

The timing search accepts a place only where the correlation of the guard
interval with the end of the symbol is at least half of what a clean signal
gives, and it goes on, one symbol period at a time, until it finds one. A
timing is therefore not taken from a signal that is still far below its level
or that still carries the DC offset that the chip removes in its first 2,048
samples. Until ``TIMING_LOCK`` is set, a timing that loses the correlation for
three tracking decisions in a row is searched again.

A write of ``MODE`` that changes ``GUARD`` restarts the timing search and
clears ``TIMING_LOCK``, and nothing else. ``FREQ_LOCK``, both fields of
``FREQ_OFFSET``, ``FRAME_LOCK``, ``TMCC_VALID`` and ``DECODING`` keep their
state, and the last three then follow their own rules on the symbols after
the search. No symbol is passed on while the search runs, and with a guard
other than the broadcast's the search does not end, so these bits keep the
state that they had at the write. To acquire from a clean state, for example
after a change of channel, write ``MODE`` and then pulse ``CORE_RESET``.

In manual mode (``MODE.MANUAL`` = 1) the layer parameters come from
``LAYER_MANUAL``, and decoding starts with the frame in which ``FRAME_LOCK``
is set. In automatic mode they come from TMCC, and decoding starts with the
first frame that begins after ``TMCC_VALID`` is set. A frame is decoded with the
layer-A parameters of the TMCC of the frame before it, so a broadcast change of
layer A loses at least the frame in which it takes effect. The first 2,244
bytes of the first decoded frame fill the byte deinterleaver, so the first packet on the
TS port is the one whose sync byte is byte 2,447 of that frame (bytes counted
from 0 at the frame's first byte, with sync bytes at 203, 407 and so on). The
same holds for the first frame decoded after ``DECODING`` has fallen and is set
again without a reset. A frame without a valid layer or with an unsupported
layer stops the decoders at its start, so the last symbols of the frame before it, which the time
deinterleaver still holds, give no packets.
For any ``INTERLEAVE``, I = 0 included, the time deinterleaver still holds cells
from before acquisition, or from before ``DECODING`` fell, for up to
``95 x I + 20`` symbols, and the packets decoded from them are not valid.

A frame is demodulated and decoded whole with one layer, which the core takes
from ``LAYER_ACTIVE`` as it starts to demodulate the frame's first symbol
(frame position 0). Three symbols wait in the carrier store, so this happens
4,637 ``clk`` cycles after the start of the burst of the symbol at frame
position 3 (see below for when a burst starts). A write to ``LAYER_MANUAL`` or
``MODE.MANUAL`` reaches ``LAYER_ACTIVE`` one ``clk`` cycle after it takes
effect. If it reaches ``LAYER_ACTIVE`` before the frame's layer is taken, that
frame is the first to use it, and otherwise the next frame. On a channel of
one path the layer is taken about 4,670 ``clk`` cycles after the ``adc_clk``
edge that took the last sample of the frame's fourth symbol. A write that
takes effect within the first four symbols of a frame therefore changes that
frame, and one that takes effect after that moment changes the next frame.
Before ``FRAME_LOCK`` is set, and while the layer taken is not supported, the
layer is taken at every symbol instead, so a write before ``FRAME_LOCK`` can
also change the first decoded frame part of the way through. In manual mode
``LAYER_ACTIVE`` equals ``LAYER_MANUAL`` and ``VALID`` reads 1 from one
``clk`` cycle after ``MODE.MANUAL`` is set, before any frame is decoded, so
``VALID`` does not show that a frame uses the layer. ``STATUS.DECODING``
does.

The FFT window holds a symbol's 512 useful samples. On a channel of one path
it ends with the symbol's last sample, at the end of the symbol and not inside
the next guard interval. Tracking keeps it there at every guard, because a
move of one sample either way costs more of the window metric than the bias
towards the early window gives (specification, Window placement). The metric
scatters from symbol to symbol, so the window ends one sample early in many
symbols, at times for tens of symbols in a row, and two or three samples early
now and then. From guard 1/16 up, acquisition can also leave it up to G/2
samples early, most often at 1/16, and tracking then takes it to the symbol
end by about one sample in ten symbols. It
follows a sampling clock offset one sample at a time. The testbench shows timing tracking
following a sampling clock offset of -125 to +120 ppm (cases ``sfo_minus``,
``sfo_plus``, ``tmcc_move`` and ``tmcc_notch``), and no wider offset, and no
Doppler spread, is promised. With a second path inside the guard, the window
stays at the first path while the second has less than 5/3 of its power. From
``TIMING_LOCK`` on it then ends at most G samples before and at most 2 samples
after the first path's last sample, and usually with that sample. With a
second path near the end of the guard and near 5/3 of the first's power, the
window can end up to about G/2 samples early for hundreds of symbols, and the
search can start again several times before ``TIMING_LOCK`` is set. A
stronger second path draws the window toward itself in tracking, so the
window can end inside the next guard.
A burst starts when the window's last sample is written to the FFT buffer, one
``adc_clk`` period plus about 21 ``clk`` cycles after the ``adc_clk`` edge that
took it, and ends when the symbol three earlier has
been demodulated. ``STATUS.BURST_ACTIVE`` is high during it, ``BURST_LAST``
gives its length in ``clk`` cycles and ``BURST_MAX`` the largest since it was
cleared. A burst is at most 12,000 cycles from the ``adc_clk`` edge that took
the symbol's last sample. Demodulation needs four symbols after the timing
search and a valid, supported layer in use. Until then no burst ends, so
``BURST_ACTIVE`` stays high and ``BURST_LAST`` is not updated. ``BURST_LAST``
counts from the latest burst start, so the first burst after such a spell reads
as any other.

Resets
------

==================  ===========================================================================
reset               effect
==================  ===========================================================================
``rst_n``           Every register, including the register file, the SPI shift register and
                    the TS divider. TS outputs, ``spi_miso`` and ``agc_pwm`` are low.
``CORE_RESET``      The datapath from the sample crossing to the TS port. The register file,
                    the counters, the BIST result registers and ``AGC_LEVEL`` are kept, and
                    ``AGC_LEVEL`` does not move. ``STATUS`` bits 6:0 read 0 until they are
                    set again. ``ts_valid`` falls at the next falling edge of ``ts_clk``,
                    even in the middle of a packet, and ``ts_clk`` keeps running. Core
                    registers are refused. Samples that arrive during it are neither taken
                    nor counted in ``SAMPLES``. After it the receiver acquires again.
``SAMPLE_RESET``    The capture stage in the ``adc_clk`` domain. No sample is taken while it
                    is held, and no false sample is taken when it ends (see below for the
                    first samples after it). A sample at an ``adc_clk`` edge less than one
                    ``adc_clk`` period before the reset takes effect may be lost, and is
                    then neither used nor counted. The core keeps its state and sees a gap
                    in the samples. Samples that the tuner delivers while it is held are
                    lost, and the core's symbol timing is then off by their number. Before
                    ``TIMING_LOCK`` is set, the lost correlation starts a new search (see
                    Operation). After it the timing is not searched again, so decoding gives packets with ``ts_err`` from
                    the first symbol after the gap, and you must pulse ``CORE_RESET`` to
                    acquire again.
``spi_cs_n`` high   The SPI shift register and frame counter, so every frame starts clean. A
                    frame under ``rst_n`` stays in this reset until ``spi_cs_n`` rises.
==================  ===========================================================================

A reset bit is a level: writing 1 asserts the reset and writing 0 releases it.
``BIST_SELECT`` = 1 also holds the core in reset, so the datapath never meets
BIST on a macro. After BIST, writing 0 to ``BIST_SELECT`` releases the core,
which acquires again.

SPI frames and ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~

A frame is lost if ``rst_n`` is low at any time between the fall and the rise
of ``spi_cs_n``, even for a short pulse before the first ``spi_sclk`` edge. A
lost frame writes nothing and leaves no trace in any register. ``spi_miso`` is
low from the fall of ``rst_n`` (or from the fall of ``spi_cs_n``, if ``rst_n``
is already low) until ``spi_cs_n`` rises. Bits that ``spi_miso`` gave before
``rst_n`` fell are those of a normal frame.

A frame whose ``spi_cs_n`` falls at or after the rise of ``rst_n`` is accepted
and behaves as any other frame, whatever the phase of ``spi_sclk`` to ``clk``.
A read of ``VERSION`` or a write can therefore be the first frame after
``rst_n``. No minimum time is needed between the rise of ``rst_n`` and the
fall of ``spi_cs_n``. Note that the chip orders the two edges after their input
pads, so edges that coincide at the pins to within the difference of the two
input paths may be taken in either order, and the frame is then accepted or
lost.

After power-up, ``clk`` must run for at least four cycles with ``spi_cs_n``
high before the first frame that is to be accepted, because the flag that
marks a lost frame is cleared on ``clk``.

First access after a reset bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``CONTROL`` takes effect within eight ``clk`` cycles of the frame's
last rising edge of ``spi_sclk``, and the core reset follows within two more.
Both fit in the 200 ns deselect time, so the next frame always sees the new
state:

- A core register access in the first frame after a write that sets
  ``CORE_RESET`` or ``BIST_SELECT`` is refused.
- A core register access in the first frame after a write that clears both is
  accepted.
- System registers are never refused.

Inside the chip the sample capture stage leaves ``SAMPLE_RESET`` at a rising
edge of ``adc_clk``, through a two-stage synchronizer. The sample at that edge
is not taken and every sample from the next edge on is taken. Seen from the
pins, a sample at an ``adc_clk`` edge within one ``adc_clk`` period of the last
rising ``spi_sclk`` edge of the write that clears ``SAMPLE_RESET`` is never
taken. A sample more than four ``adc_clk`` periods plus eight ``clk`` cycles
after that edge (about 580 ns) is always taken. A sample in between may be taken
or lost.

Where requests meet
-------------------

+------------------------------------------+----------------------------------------------------+
| case                                     | outcome                                            |
+==========================================+====================================================+
| SPI write to a counter in the cycle in   | The clear wins. The counter reads 0 after the      |
| which the core counts                    | write, and counts from the next cycle on.          |
+------------------------------------------+----------------------------------------------------+
| SPI write that clears ``BURST_MAX`` as a | The clear wins. The burst that ends in that cycle  |
| burst ends                               | is still in ``BURST_LAST``.                        |
+------------------------------------------+----------------------------------------------------+
| SPI read of a counter as it changes      | The read holding register is loaded in one cycle,  |
|                                          | so the value is either the old or the new count,   |
|                                          | never a mix.                                       |
+------------------------------------------+----------------------------------------------------+
| ``BIST_CONTROL.START`` while BIST runs   | Ignored.                                           |
+------------------------------------------+----------------------------------------------------+
| ``BIST_CONTROL.START`` with              | Ignored. The datapath is never stopped by BIST.    |
| ``BIST_SELECT`` = 0                      |                                                    |
+------------------------------------------+----------------------------------------------------+
| ``BIST_SELECT`` written 1 while the      | The core enters reset at once (as ``CORE_RESET``), |
| datapath runs                            | then BIST may start.                               |
+------------------------------------------+----------------------------------------------------+
| ``BIST_SELECT`` written 0 while BIST     | BIST stops, ``DONE`` stays 0, the pass and fail    |
| runs                                     | bits of the macros already tested are kept, and    |
|                                          | the core leaves reset.                             |
+------------------------------------------+----------------------------------------------------+
| ``rst_n`` during an SPI frame            | The frame is lost (see Resets).                    |
+------------------------------------------+----------------------------------------------------+
| ``CORE_RESET`` during an SPI read of a   | The read is refused if the reset is seen before    |
| core register                            | the register is read, otherwise it completes.      |
+------------------------------------------+----------------------------------------------------+
| Core reset ends during a sample          | The sample is taken only if its flag toggled after |
|                                          | the core left reset.                               |
+------------------------------------------+----------------------------------------------------+
