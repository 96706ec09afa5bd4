Minke-DEMOD specification
=========================

Minke-DEMOD is a one-segment ISDB-T demodulator for handheld TV, built on IHP
SG13G2 at 89.4 MHz. It takes the tuner's baseband I/Q (10 bits each at
507.9 kS/s, with a valid, on the forwarded 8.127 MHz sample clock) and delivers
MPEG-2 transport stream packets of 188 bytes on an 8-bit parallel port. A host
configures and monitors it over SPI. The chip is one flat sign-off level named
``minke``. Its top module ``minke_chip`` holds the 69-pad ring and the core
``minke_core``.

The receiver handles ISDB-T mode 3 (512-point FFT for the one segment), all four
guard intervals, and layer A of the partial-reception segment with coherent QPSK
or 16QAM at code rates 1/2 to 7/8. DQPSK, 64QAM and the interleave codes 4 to
7, which give no length, are recognized in TMCC and reported as unsupported.
The layer parameters are taken from TMCC (automatic mode) or from SPI registers
(manual mode). The frame start is taken from the TMCC synchronization word in
both modes.

The ports, registers and the behaviour seen from outside are in the interface
specification (Minke-DEMOD interface specification). This document describes
the inside: the units, their memories, the schedule, the clocks and the layout.

Standard and its tables
-----------------------

Every constant of the air interface comes from ARIB STD-B31, "Transmission
system for digital terrestrial television broadcasting". The reference model
(``model/``) names the section for each one. The position tables of the TMCC
and AC carriers, the scattered-pilot sequence and the carrier randomization of
the frequency interleaver are generated from the model into
``rtl/minke_tables_pkg.sv``, so that the model and the RTL cannot disagree.
Where a table of the standard was not at hand, the model says so at that table
and the table is marked as not checked against the standard.

The text of the standard was not at hand for release 1.0, so none of the
tables below has been checked against it. The bench checks only that the
model and the RTL agree.

===============================  ===============================================  ===========================================
table                            source in the model                              status
===============================  ===============================================  ===========================================
TMCC and AC1 carriers, mode 3    segment 0 column as public receivers give it     not checked against the standard
scattered and continual pilots   x^11 + x^9 + 1, segment 0 state computed         not checked against the standard's table
                                 from the all-ones start of segment 11            of initial values
energy dispersal                 x^15 + x^14 + 1 and its initial value            not checked against the standard
TMCC synchronization words       0x35EE and 0xCA11, alternating by frame          not checked against the standard
byte interleaver delay           12 branches of 17 bytes, 2,244 bytes in all      not checked against the standard
time interleaver delay           I x (5q mod 96) symbols, with the adjustment     not checked against the standard; each
                                 of 0, 109, 14 and 28 symbols for I = 0, 1, 2, 4  total is a whole number of 204-symbol frames
===============================  ===============================================  ===========================================

Signal at a glance
------------------

=============================  ===================================
item                           value
=============================  ===================================
useful samples a symbol        512 (mode 3, one segment)
guard interval                 16, 32, 64 or 128 samples
sample rate                    507.937 kS/s (8.12698 MHz / 16)
core cycles a sample           176
core cycles a symbol           92,928 to 112,640
carriers in the segment        433 (0 to 432, 432 is the continual pilot)
data carriers                  384
scattered pilots a symbol      36, at carrier k with k mod 12 = 3 (n mod 4)
TMCC and AC1 carriers          4 and 8
symbols a frame                204
=============================  ===================================

Carrier ``c`` of the segment sits at FFT bin ``(c - 216) mod 512`` once the
frequency offset is removed, so carrier 216 is at DC.

Units and data flow
-------------------

Samples flow west to east through the units below. Each unit is one module in
its own file under ``rtl/``, with its sub-modules in files of their own.

==============  ======================================================  ======  ===========================
unit            function                                                cells   memories
==============  ======================================================  ======  ===========================
``sample_if``   capture in ``adc_clk``, crossing, DC offset, power      1,313   none
``agc``         power loop, pulse-density output ``agc_pwm``            452     none
``front_end``   NCO and rotator, guard correlation, timing loop,        8,923   none (writes ``fft_ram0``)
                framing
``fft``         512-point radix-4 FFT, one complex multiplier,          9,296   ``fft_ram0``, ``fft_ram1``
                twiddle ROM
``pilot_ctl``   integer offset search, SP phase, TMCC and AC, frame     6,820   none
                sync
``chan_est``    time and frequency interpolation, equalizer, slicer     37,649  ``cs_ram0/1``, ``ce_ram0/1``
``fdi``         frequency deinterleaving as the ``tdi`` write address   911     none (ROM)
``tdi``         time deinterleaver for I = 0, 1, 2, 4                   4,967   ``tdi_ram0`` to ``tdi_ram4``
``demap``       bit deinterleaver delays, depuncturing                  896     none
``viterbi``     K = 7, rate 1/2, 8 ACS units, block traceback           4,594   ``vit_ram``
``bdi``         byte deinterleaver (I = 12, M = 17), energy dispersal   1,210   ``bdi_ram``
``rs_dec``      RS(204,188), t = 8                                      5,090   ``rsp_ram``
``ts_out``      packets on ``ts_data``, ``ts_valid``, ``ts_sync``,      153     none
                ``ts_err``, the divider of the forwarded ``ts_clk``
``spi_regs``    SPI slave (mode 0), core registers and counters         1,320   none
``mbist``       March C- sequencer                                      226     collars in the owning units
``sys_ctl``     reset bits, system registers, BIST select, SPI          307     none
                crossings on ``clk``, test clock muxes, reset
                synchronizers
total           including one tie cell in ``minke_core``                84,109
==============  ======================================================  ======  ===========================

The cell counts are those of the synthesis of the frozen RTL (Yosys,
slow-corner library, ``make synth`` after the last batch of changes under RTL
freeze). Each unit is counted with its BIST collars and wrappers and without
its macros, and the counts include the buffers that synthesis inserts.
Without those buffers the design has 72,695 cells, about 2.2 times the
planned 33,000 (2.5 times with them). Most of the excess is in the
multipliers of ``chan_est`` and, since the window-move change, in its pilot
rotator. ``CMAC_COUNT`` therefore stays at 2, and the planned size is
corrected to these counts, with no function cut.

Every SRAM, clock gate, clock mux and synchronizer is reached through a wrapper:

==========================  =================================================
wrapper                     contents
==========================  =================================================
``sram_1p_2048x64``         RM_IHPSG13_1P_2048x64_c2_bm_bist
``sram_2p_1024x32``         RM_IHPSG13_2P_1024x32_c2_bm_bist
``sram_1p_512x32``          RM_IHPSG13_1P_512x32_c2_bm_bist
``sram_1p_256x64``          RM_IHPSG13_1P_256x64_c2_bm_bist
``sram_1p_1024x16``         RM_IHPSG13_1P_1024x16_c2_bm_bist
``sram_1p_256x16``          RM_IHPSG13_1P_256x16_c2_bm_bist
``clock_gate``              sg13g2_slgcp_1, test enable from ``scan_en``
``clock_mux``               sg13g2_mux2_2 on a clock root
``sync_bit``                two flip-flops, the first one off the scan chains
``reset_sync``              asynchronous assertion, synchronous release
==========================  =================================================

An SRAM wrapper ties ``A_DLY`` (and ``B_DLY``) to 1 and registers every
``A_DOUT`` bit in a flip-flop placed at the macro's pin edge. Its read data is
therefore valid two cycles after the cycle in which the request was presented.
The pin-edge registers of a port are clocked through the wrapper's own clock
gate only in the cycle after a read of that port, which changes nothing at the
wrapper's ports because the macro's output holds between reads. The read and
write enables (``A_REN``, ``A_WEN`` and their BIST pair) are held low while the
port is not selected, because the kit's Liberty charges the clock pin for a
high enable even then.
The wrapper's BIST port (``bist_*``) goes to the macro's ``A_BIST_*`` pins.
The macro's BIST clock is the same ``clk`` branch as its functional clock.

Besides the pads, two kit cells are instantiated by name, so that the
constraints find a fixed pin on them:

==========================================  ==================  ==========================================
instance                                    cell                function
==========================================  ==================  ==========================================
``u_core.u_ts_out.u_ts_clk_buf``            sg13g2_buf_2        drives ``ts_clk`` from divider bit 3
``u_core.u_sys_ctl.u_bist_select_gate``     sg13g2_nor2b_1      forces the BIST select to 0 while
                                                                ``test_mode`` is 1. Each mode's case
                                                                analysis sets its pin Y.
==========================================  ==================  ==========================================

The five deinterleaver macros are built in a generate loop. The instances
``u_core.u_tdi.g_macro[0].u_ram`` to ``g_macro[4].u_ram`` are called
``tdi_ram0`` to ``tdi_ram4`` in this document and in the BIST order.

Unit interfaces
---------------

All units run on ``clk`` and are reset by ``rst_core_n`` (the core reset),
except where noted. A ``*_valid`` signal is a one-cycle strobe unless a
``*_ready`` goes with it, in which case a transfer happens in each cycle in
which both are high, or unless it is called a level. Complex values are two's
complement, real part first.

Sample interface to front end
  ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``: one sample, at most once
  every 40 cycles (176 at the real rate). A sample is twice the ADC code less
  the running DC average, so it never overflows 12 bits. The average leaks by
  2^-6 a sample for the first 128 samples after a core reset, by 2^-8 up to
  the 512th, by 2^-10 up to the 2,048th and by 2^-12 from then on, so that an
  offset present from the start is removed before the timing search decides.
  ``sample_if`` also gives ``power_level[15:0]`` with ``power_valid`` to
  ``agc``, once every 64 samples, in the units of ``AGC_CONFIG.TARGET`` (see
  the interface specification, section AGC).

Front end to FFT
  ``fe_wr_valid`` with ``fe_wr_data[31:0]`` writes one rotated sample
  (``{i[15:0], q[15:0]}``) into the circular input buffer ``fft_ram0``.
  ``fe_wr_data`` is valid only in the ``fe_wr_valid`` cycle. It carries the
  sample times 4 and the CORDIC gain of 1.647, so a full-scale input reaches a
  magnitude of about 19,100. The ``fft`` unit owns the RAM and serves each
  write as a read of the replaced word followed by the write. The replaced
  word, 512 samples old, returns as ``fe_old_valid`` with ``fe_old_data[31:0]``
  3 cycles after ``fe_wr_valid``, or 4 when the FFT's first stage holds the
  port (it reads only in even cycles, so the front end never waits more than
  one cycle). The front end raises ``fe_sym_end`` with the write that completes
  a symbol's 512 useful samples, with ``fe_slip[1:0]`` (0: window unchanged, 1:
  later, 3: earlier). After ``timing_lock`` every move is one sample. Before
  it, the binary refinement can move the window further, and ``fe_slip`` gives
  only the direction.

Window placement
  The window's place in the symbol, and so the sample with which
  ``fe_sym_end`` comes, is given in the interface specification (section
  Operation). Acquisition searches blocks of G/4 over two symbol periods and
  takes the block end with the largest metric. It then halves the spacing of
  the early and late windows from G/8 down to one sample and moves the window
  toward the winner at each step, and then tracks. Tracking moves the window
  by one sample after four net votes of the early and late windows.
  ``timing_lock`` is the level behind ``STATUS.TIMING_LOCK``. The FFT
  transforms every window as it is read, and ``chan_est`` takes
  ``fe_sym_end``, ``fe_slip`` and ``timing_lock`` to follow the window's
  position (see Window positions).

  From guard 1/16 up, a coarse step comes between the search and the halving.
  With a second path of about the first's power, the metric is nearly flat
  from the first path to the second, so the largest block can lie up to G
  samples late. The coarse step compares the window with an early window G/4
  before it and moves it early by G/4 when the early window wins, at most
  five times. Near a second path of 5/3 of the first's power the early
  window's lead is small against the scatter of the sums, so a lost comparison is
  taken again on each of the next two symbols alone, and the coarse steps
  end when the early window loses all three. A move after which two symbols
  in a row lack the guard correlation has passed the first path, and is
  taken back. The halving steps at these guards
  move the window early only, because a window that ends early stays inside
  the guard and tracking takes it late, while a late one takes in the next
  symbol. Each coarse and halving step at these guards sums the metrics of
  two symbols, because a single symbol's metrics scatter too much for steps
  of a few samples. At guard 1/32 the
  steps take one symbol each and there is no coarse step, since the search
  blocks of 4 samples and the halving already span the guard.

  A window shows the guard correlation when the magnitude of its correlation
  exceeds a fraction of its energy (the sum of
  ``(|r(n)|^2 + |r(n - 512)|^2) / 2``). A search block needs half, which a
  guard copy at an SNR above about 3 dB gives and noise alone seldom does. The
  metric is the magnitude less the energy, so at a low or rising input level
  a block without correlation can have the largest metric. A search block
  therefore wins only when it shows the correlation, and a search that has
  found none after two periods goes on one period at a time until one has.
  After the search, the center window needs 3/8 at guard 1/32 and 1/4 from
  guard 1/16 up. A window at the first path shows the correlation of the
  first path over all G samples and of the second over fewer, down to none
  for a second path at the end of the guard, so it shows at least
  P1 / (P1 + P2) of its energy, which is above 3/8 while P2 is below 5/3 P1.
  From guard 1/16 up the acquisition steps can leave the window a few
  samples before such a first path, where it shows less, and a threshold of
  3/8 would start the search again there. Noise alone passes 1/4 in about
  one symbol in seven at guard 1/16, so the four decisions that the lock
  needs seldom pass on noise. Before ``timing_lock`` is set, a decision counts toward
  it only when the center window shows the correlation, and three decisions
  in a row without it start the search again after a fill period. After
  ``timing_lock`` is set the correlation is no longer checked. The
  correlation and energy sums round each sample's scaled products, because
  truncation adds about G/2 LSB to both parts of every correlation, which at a
  few LSB of input passes for a guard copy.

  Each tracking vote raises the early window's metric and lowers the late
  window's by 3/(8G) of their window energy, the sum of right shifts by
  6 + ``GUARD`` and 7 + ``GUARD``. An echo inside the guard leaves the metric
  nearly flat from the first path to the echo, and unbiased votes walk the
  window toward the echo until it takes in the next symbol's first samples.
  With powers P1 and P2 of the first and second path in each component, a
  window of G samples has an energy of 2G(P1 + P2), so the offset is
  3(P1 + P2)/4 at every guard. A move of one sample changes the metric by the
  samples that enter or leave the guard copy, whatever G is. The early window
  loses one sample of both paths and is 2(P1 + P2) below the center's metric
  in the mean, more than twice the offset, so it does not win in the mean.
  The late window loses one sample of the first path and gains one of the
  second, and is 2(P1 - P2) below the center's, so in the mean the window
  stays at the first path while 2(P2 - P1) is below 3(P1 + P2)/4, that is
  while P2 is below 11/5 P1. A fixed fraction of the energy would not hold
  this rule, because the window energy grows with G while the step of one
  sample does not. The metrics of single symbols scatter about these means.
  The margin over the 5/3 of the interface specification, and the four net
  votes that a move takes, keep that scatter from walking the window late. On
  one path the scatter makes the window end one sample early in many symbols,
  at times for tens of symbols in a row, and two or three now and then.

  The coarse and halving steps from guard 1/16 up take no energy offset.
  They lower the center window's metric instead, by s/G times a share of its
  energy E for a spacing of s samples. The share follows the center window's
  correlation ratio c = C/E, with C the magnitude of its correlation, and is
  p(c) E with p(c) the smaller of 3c/4 + 1/16 and 19/8 - 2c. E/G is the
  metric step of one sample, so the early window wins when the metric falls
  by less than p(c) of a step for each sample of spacing. With a second path
  at a delay inside the guard, the window meets three slopes:

  - between the paths the metric rises toward the second path by
    (P2 - P1)/(P1 + P2) of a step a sample, which is at most 1/4 while P2 is
    below 5/3 P1, and c is at least P1/(P1 + P2), at least 3/8;
  - before the first path, where the copies of both paths leave the window,
    it falls by a whole step a sample;
  - before the first path and before the second path's copy has entered the
    window, which a second path near the end of the guard gives, it falls by
    P1/(P1 + P2) of a step a sample, and c is at most P1/(P1 + P2).

  p(c) is above 1/4 and below c for every c from 3/8 to 1, below 3/8 under
  3/8, and below a whole step everywhere. In the mean the early window
  therefore wins between the paths and loses before the first path, for
  every second path under 5/3 of the first's power, at every delay inside
  the guard and whatever the second path's power does to the share. The
  margins are smallest near the 5/3 limit with the second path at the end
  of the guard, about 3/32 of a step a sample between the paths and 1/32
  before the first path. An energy offset cannot give both, because the
  slope between the paths and the slope before the first path then differ
  by only (2 P1 - P2)/(P1 + P2) of a step, 1/8 at the 5/3 limit.

  On one path c is 1 at the symbol end, where p(c) is 3/8 as for the
  tracking offset, and falls as the window moves early, so p(c) is 5/8 at
  G/4 before the symbol end. The early window trails by 5/8 of a step a
  sample at the symbol end and by 3/8 at G/4 before it. A single-symbol
  comparison is won now and then, most often at guard 1/16, where a coarse
  step spans only 8 samples, and the window then starts tracking up to G/2
  early.

FFT output
  ``fft_out_valid``, ``fft_out_bin[8:0]``, ``fft_out_re[15:0]``,
  ``fft_out_im[15:0]``: every bin of the symbol once, one a cycle for 512
  cycles, all from registers, then ``fft_done`` for one cycle. The bins leave
  in digit-reversed order, the bin being the last stage's buffer position p as
  ``{p[0], p[2:1], p[4:3], p[6:5], p[8:7]}``. Consumers must accept any order.
  ``fft_busy`` rises in the cycle after ``fe_sym_end`` and falls after the
  ``fft_done`` cycle. A ``fe_sym_end`` while busy is ignored. The output is
  scaled by ``2^-5`` against the exact DFT of the 16-bit input (each stage
  halves with rounding before the twiddle multiply), saturating at 16 bits.

Pilot control
  ``pilot_ctl`` reads the FFT output. ``int_offset[4:0]`` (carriers, signed,
  -8 to +8) is the total offset for the NCO to remove. Before correction,
  carrier ``c`` sits at bin ``(c - 216 + int_offset) mod 512``.
  ``int_offset_valid`` is a level, high from the first decision on. A decision
  can follow any symbol, by the rule that the interface specification gives
  for ``STATUS.FREQ_LOCK``, and the offset is held while ``frame_lock`` is
  high. The NCO takes a new value whenever ``int_offset_valid`` is high and the
  value differs from the one in use, and uses 0 while the valid is low.

  ``sym_tag_valid`` comes once a symbol, 7 cycles after ``fft_done``, with
  ``sym_tag[7:0]`` and ``sym_tag_locked``. Before frame sync, ``sym_tag`` is
  the SP phase (``n mod 4``, upper bits 0) and ``sym_tag_locked`` is low. After
  it, ``sym_tag`` is the symbol's frame position 0 to 203, whose low two bits
  are the SP phase. ``tmcc_params`` holds TMCC layer A (B28 to B36) in the
  format of the ``LAYER_MANUAL`` register. ``frame_lock``, ``tmcc_valid`` and
  ``unsupported`` are the levels behind the ``STATUS`` bits of the same names,
  whose rules are in the interface specification.

  Each TMCC bit is a DBPSK decision on the four TMCC carriers (101, 131, 286
  and 349). The phase of each carrier is quantized to an octant, the octant
  difference to the previous symbol is weighted 2, 1, 0, -1 or -2 (0 for a
  difference of 2 or 6 octants), and the bit is 1 when the sum of the four
  weights is negative. A window move of d samples turns carrier k = c - 216 by
  2 pi k d / 512 between two symbols, which for the TMCC carriers at d = 1 is
  -81, -60, 49 and 94 degrees and would leave little of the sum. ``pilot_ctl``
  therefore takes ``fe_slip`` at every ``fe_sym_end`` while ``timing_lock`` is
  high, as ``chan_est`` does, and turns the TMCC carriers of a symbol with a
  move by exp(-j 2 pi k d / 512) before it quantizes them for the
  differential. The turn (``pc_tmcc_turn``) is a CORDIC of six steps, one a
  cycle, whose directions are fixed for each carrier and move, and it comes
  within 1 degree of the exact angle. The stored octants stay those of the
  carriers as read, since these are in the window of the next symbol. Moves
  before ``timing_lock`` are not turned. One turn must end before the next
  TMCC bin arrives, so the TMCC bins must leave the FFT at least 7 outputs
  apart, and the digit-reversed order puts 61 or more between them.

  The AC1 carriers serve only the integer offset search, which compares each
  trial bin with the previous symbol modulo 180 degrees. It turns no carrier,
  so a move after ``timing_lock`` spoils one symbol pair of the search window
  while ``frame_lock`` is low.

Channel estimator
  ``chan_est`` takes the FFT output stream and stores the segment's 433
  carriers of each symbol in the carrier store, with the tag of that symbol.
  It takes ``sym_tag_valid`` from the first bin until 20 cycles after
  ``fft_done``. Once all four stored symbols are tagged and the layer of symbol
  n-3 is QPSK or 16QAM (see Decoder alignment for when the layer is taken), it
  demodulates symbol n-3 and writes exactly 384 data cells in carrier order:
  ``cell_valid``, ``cell_carrier[8:0]`` (data carrier index 0 to 383 in the
  order of the OFDM frame), ``cell_data[7:0]``, ``cell_last`` (the symbol's
  last cell) and ``cell_tag[7:0]`` with ``cell_locked`` (the tag of symbol n-3,
  held for the whole symbol). Cells come at most one a carrier slot (6 cycles
  with two CMACs). ``chan_est_busy`` is high from the symbol's first FFT bin to
  5 cycles after its last cell and has no consumer. The clock gate opens on
  ``fft_out_valid`` and on ``fe_sym_end``, which must therefore come from
  registers.

Window positions
  A window that starts d samples later than another turns carrier c by
  ``exp(+j 2 pi k d / 512)``, with ``k = c - 216`` (-216 to 216). The time
  interpolation combines pilots of up to seven symbols, so ``chan_est`` keeps
  the window position of every symbol that it holds and turns each pilot to
  the window of the symbol being demodulated. It keeps these registers, all
  cleared by the core reset:

  ======================  ====  ================================================
  register                bits  content
  ======================  ====  ================================================
  ``window_position``     9     adds ``fe_slip`` (1 is +1, 3 is -1, 0 adds
                                nothing) at every ``fe_sym_end`` while
                                ``timing_lock`` is high, modulo 512
  ``slot_window[s]``      9     ``window_position`` when the first bin of the
                                symbol in slot s is stored
  ``history_window[p]``   9     the slot window of the last demodulated symbol
                                of SP phase p, written as its time
                                interpolation starts. The pilot history at
                                positions with position mod 4 = p was written
                                by that symbol.
  ======================  ====  ================================================

  ``fe_slip`` comes with the ``fe_sym_end`` of the window that it moved, so a
  symbol's slot window includes its own move. For demodulated symbol m, with
  slot window w_m, every pilot P of time interpolation is turned to

  ``P' = P exp(-j 2 pi k d / 512)``, ``d = (w_s - w_m) mod 512``

  where w_s is the slot window of the later symbol that supplies P, or the
  history window of the position's phase for the older pilot from the
  history. The phase ``-k d mod 512`` is formed in units of 1/512 turn. It is
  exact for any d, because k and d are integers and a move of 512 samples
  turns every carrier by whole turns, so the wrap of the 9-bit position never
  shows. The symbol's own pilots have d = 0. The estimate, the data carriers
  and the pilot history of every symbol therefore refer to that symbol's own
  window, and no sum of moves builds up.

  Moves before ``timing_lock`` rises are not counted, because ``fe_slip``
  then gives only their direction. Pilots from before and after such a move
  are combined unturned until the carrier store and the history hold only
  symbols after it, which takes seven symbols. ``sym_tag`` and frame starts
  do not change the positions. The history is also written only by
  demodulated symbols, so after symbols without demodulation (no usable
  layer) the history window still names the symbol that wrote each phase.

  The turn registers its inputs, then runs a CORDIC of 12 steps, two steps a
  pipeline stage, followed by a gain stage that multiplies by 311/512
  (1/1.6468 within 0.03%) and feeds the next registers directly, 7 cycles in
  all. The input register is there because the pilot comes from a store read
  and its phase from the phase multipliers. It works on 20 bits (the 16-bit
  pilot with two guard bits) and rounds and saturates the result to 16 bits.
  Its residual angle is at most 5/65536 turn, and a pilot of magnitude 1,000
  or more comes out within 0.2% of the exact turn, 54 dB below the pilot.
  The new pilot and the history pilot of a position pass it in consecutive
  cycles, so time interpolation takes 8 cycles longer than the two cycles a
  position. A pilot with d = 0 passes the CORDIC too. A pilot from the
  history has passed it twice, once when stored and once when read.

Cell format
  A cell is eight bits of soft values, formed from Y·H* and \|H\|², so it
  carries the channel state. For QPSK it is ``{b0[3:0], b1[3:0]}``, for 16QAM
  ``{b0[1:0], b1[1:0], b2[1:0], b3[1:0]}``, with b0 the first bit of the
  mapping. Each field is two's complement and positive means the bit is 0.
  A field value v stands for v + 1/2 (floor, then saturate), so that no field
  reads as undecided. With rounding to the nearest value instead, 18% of the
  16QAM fields read 0 and the model lost every packet at rate 7/8. The fields
  are shifted by one scale a symbol, taken from the sum of \|H\|² over pass 1,
  so each cell still follows its own carrier's \|H\|².

Frequency and time deinterleaving
  ``fdi`` maps ``cell_carrier`` to the time-interleaver carrier index, one
  cycle later, on the net ``cell_q[8:0]`` to ``tdi``. ``tdi`` delays the other
  cell fields by that cycle itself. ``tdi`` gives the decoders
  ``tdi_cell_valid``, ``tdi_cell_ready``, ``tdi_cell[7:0]``,
  ``tdi_cell_first`` (carrier 0 of a symbol) and ``tdi_cell_tag[7:0]`` with
  ``tdi_cell_locked``, in carrier order, at the decoders' pace. Its rules are
  in the section Time deinterleaver.

Decoder alignment
  ``chan_est`` takes ``layer_active`` once a frame, as it starts to demodulate
  the symbol at frame position 0, and holds it in ``frame_layer[7:0]`` with
  ``frame_layer_valid`` (the layer is supported). Before frame sync, and while
  it holds no supported layer, it takes the layer at every symbol. The
  decoders reach a frame start 18 symbols after ``chan_est`` took that frame's
  layer and 186 symbols before it takes the next one, so ``tdi`` and ``demap``
  read ``frame_layer`` at their own frame start, and every unit works on the
  whole frame with one layer.

  The decoders start on a cell with ``tdi_cell_first``, ``tdi_cell_locked``,
  ``frame_layer_valid``, a supported modulation and ``tdi_cell_tag`` = 203
  (preferred, so that the last symbol of the previous frame runs the Viterbi
  decoder in and its bits are dropped) or 0. In manual mode that is the frame
  in which frame sync was found. In automatic mode the layer parameters are
  known only once TMCC has been read, so the decoders start at the next
  frame. At each frame start, lock and support are checked again, and
  without them the decoders stop (``decoding`` low) until the next good start.
  Cells before the start are taken and dropped.

  Counting bytes p from the frame start at the Viterbi output, sync bytes sit
  at p mod 204 = 203, the byte deinterleaver's branch is p mod 12, the energy
  dispersal register (100101010000000, stage 1 first) is loaded at p = 0 and
  steps eight times a byte, sync bytes included but not descrambled, and the
  puncturing pattern restarts at the frame start. The coded stream runs on
  across frames without tail bits. ``demap`` delays bit i of a cell by
  120 - d_i cells (d = 0 and 120 for QPSK, 0, 40, 80 and 120 for 16QAM) and
  erases the bits from before the start. ``demap`` takes ``frame_layer`` at
  the start and at each frame start, and forms the frame's first cell with
  the new modulation already. After a change of modulation the first 120
  cells of the new frame mix both layers in the delay lines, and the RS
  decoder flags the packets that they reach.

Decoders
  ``demap`` gives ``vit_valid``, ``vit_ready``, ``vit_soft0[3:0]``,
  ``vit_soft1[3:0]`` (the soft values of the mother code's two outputs),
  ``vit_erase[1:0]`` (punctured or erased, 0 for X, 1 for Y) and
  ``vit_frame_start`` (the pair of carrier 0 of symbol 0). A QPSK field is
  passed as it is and a 16QAM field v is widened to 4v + 2. The Viterbi
  decoder costs a soft value w as 7 - w for a 0 and w + 8 for a 1, and an
  erased bit as 0 for both. ``viterbi`` gives ``byte_valid``,
  ``byte_data[7:0]`` and ``byte_frame_start`` (the byte that holds the frame's
  first decoded bit). ``bdi`` gives ``rsin_valid``, ``rsin_data[7:0]`` and
  ``rsin_first`` (the sync byte that starts a 204-byte packet). The first
  2,244 bytes after a start only fill the byte deinterleaver and are not passed
  on. ``rs_dec`` gives ``pkt_valid``, ``pkt_ready``, ``pkt_data[7:0]``,
  ``pkt_first``, ``pkt_err`` (the packet could not be corrected, and is
  delivered as received) and ``rs_corrected[3:0]`` (bytes corrected in the
  codeword, parity included, 0 with ``pkt_err``) once a packet. ``ts_out`` drives the TS port. It starts a
  packet only on a byte with ``pkt_first`` and abandons a packet whose next
  byte is late.

Registers
  The system registers (0x00 to 0x0F), the access status, the ``clk`` side of
  both SPI crossings, the read holding register and the refusal of core
  accesses are in ``sys_ctl``. ``spi_regs`` holds the SPI slave in the
  ``spi_sclk`` domain and the core registers (0x10 to 0x1E) on ``clk``, reset
  by ``rst_sys_n`` so that a core reset leaves the configuration and counters.
  Its burst timer and ``TS_LOCK`` are reset by ``rst_core_n``. The units'
  status and counters come back to it as wires.

Control and status
~~~~~~~~~~~~~~~~~~

Every unit has ``clk`` and ``rst_n``, and every unit with a clock gate has
``scan_en``, which it passes to the test enable of each of its own clock gates
and to its SRAM wrappers and BIST collars, whose clock gates take it too.
A unit gates the clock of its own datapath while it is idle. The resets are
wired as follows:

+------------------------------------------+------------------------------------------------------------+
| unit                                     | resets                                                     |
+==========================================+============================================================+
| ``front_end``, ``pilot_ctl``, ``fdi``,   | ``rst_n`` = ``rst_core_n``                                 |
| ``demap``                                |                                                            |
+------------------------------------------+------------------------------------------------------------+
| ``fft``, ``chan_est``, ``tdi``,          | ``rst_n`` = ``rst_core_n``, and ``rst_sys_n`` for the BIST |
| ``viterbi``, ``bdi``, ``rs_dec``         | collars, because the core is held in reset during BIST     |
+------------------------------------------+------------------------------------------------------------+
| ``ts_out``                               | ``rst_n`` = ``rst_core_n``, and ``rst_sys_n`` for the      |
|                                          | divider and the TS output registers                        |
+------------------------------------------+------------------------------------------------------------+
| ``sample_if``                            | ``rst_n`` = ``rst_core_n``, ``rst_sys_n`` for the flag     |
|                                          | synchronizer, ``rst_adc_n`` and ``rst_sample_n`` in        |
|                                          | ``adc_clk``                                                |
+------------------------------------------+------------------------------------------------------------+
| ``agc``, ``mbist``                       | ``rst_n`` = ``rst_sys_n``                                  |
+------------------------------------------+------------------------------------------------------------+
| ``spi_regs``                             | ``rst_n`` = ``rst_sys_n``, ``rst_core_n``, ``rst_frame_n`` |
+------------------------------------------+------------------------------------------------------------+
| ``sys_ctl``                              | ``rst_n`` from the pin, ``test_mode``                      |
+------------------------------------------+------------------------------------------------------------+

``fdi`` has a ``scan_en`` port but no clock gate. ``sample_if``, ``agc``,
``ts_out``, ``spi_regs``, ``mbist`` and ``sys_ctl`` have no ``scan_en``. The
configuration comes from the register file as levels:

======================  ===========================  =========================================
signal                  from                         to
======================  ===========================  =========================================
``cfg_guard[1:0]``      ``MODE.GUARD``               ``front_end``
``cfg_manual``          ``MODE.MANUAL``              ``pilot_ctl``
``cfg_layer[7:0]``      ``LAYER_MANUAL``             ``pilot_ctl``
``cfg_agc[15:0]``       ``AGC_CONFIG``               ``agc``
``layer_active[7:0]``   ``pilot_ctl``                ``chan_est`` and ``LAYER_ACTIVE``
``layer_active_valid``  ``pilot_ctl``                ``LAYER_ACTIVE``
``layer_usable``        ``pilot_ctl``                ``layer_active_valid`` of ``chan_est``
``frame_layer[7:0]``    ``chan_est``                 ``layer_active`` of ``tdi`` and ``demap``
``frame_layer_valid``   ``chan_est``                 ``layer_active_valid`` of ``tdi`` and
                                                     ``demap``
======================  ===========================  =========================================

``layer_active`` is the manual or the TMCC parameters, as ``MODE.MANUAL``
selects, registered in ``pilot_ctl``. ``layer_active_valid`` is a level.
``layer_usable`` is ``layer_active_valid`` for a supported layer only (QPSK or
16QAM with an interleave code of 0 to 3), so the estimator stops on an
unsupported interleave code as it does on an unsupported modulation.
``frame_layer`` is the layer that ``chan_est`` took for the frame that it
demodulates, and ``frame_layer_valid`` is high when that layer is usable. The
status comes back as levels from ``front_end`` (``timing_lock``,
``frac_offset[7:0]``), ``pilot_ctl`` (``int_offset``, ``int_offset_valid``,
``frame_lock``, ``tmcc_params``, ``tmcc_valid``, ``unsupported``), ``demap``
(``decoding``) and ``agc`` (``agc_level[11:0]``). The strobes
``smp_valid``, ``fe_sym_end``, ``cell_last``, ``pkt_*`` and ``rs_corrected``
are counted and timed in the register file. ``fft_busy`` and
``chan_est_busy`` are left open at the top.

Memory BIST
~~~~~~~~~~~

Each macro has an ``mbist_collar`` beside its wrapper, in the unit that owns
the macro. The collar runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0) over the whole array, first with the solid background and
then with the checkerboard (bits alternating, inverted on odd addresses), and
compares every read word. Its clock is gated off outside a run, from the start
strobe to two cycles after the last step. A two-port macro is written through
port A and runs both backgrounds again with its reads through port B. A run
takes 10 cycles a word for each background and port:

=============================================  =============
macro                                          cycles a run
=============================================  =============
2048x64, 1024x32 two-port                      40,960
1024x16                                        20,480
512x32                                         10,240
256x64, 256x16                                 5,120
=============================================  =============

The sequencer in ``mbist`` starts the collars in four groups, so that BIST
draws less power than the functional peak: ``tdi_ram0`` and ``tdi_ram1``, then
``tdi_ram2`` and ``tdi_ram3``, then ``tdi_ram4``, then the nine others. Each
group takes 40,960 cycles, about 164,000 (1.8 ms) in all. While
``bist_select`` is 1 (from ``sys_ctl``) every wrapper's ``bist_en`` is 1 and
the core is held in reset. A collar of a run that ``bist_select`` stopped
finishes on its own, and its macro no longer listens.

The collar's ports:

===================================  =====  ==================================================
port                                 dir    function
===================================  =====  ==================================================
``clk``, ``rst_n``                   in     core clock and the system reset ``rst_sys_n``
``scan_en``                          in     test enable of the collar's clock gate
``start``                            in     one-cycle start strobe from the sequencer, which
                                            clears ``done`` and ``fail``
``done``                             out    run finished, held until the next start
``fail``                             out    a read word differed, held with ``done``
``ram_req``, ``ram_we``              out    to the wrapper's ``bist_req``, ``bist_we``
                                            (port A of a two-port macro)
``ram_addr``, ``ram_wdata``          out    to ``bist_addr``, ``bist_wdata``
``ram_wmask``                        out    to ``bist_wmask``, all ones
``ram_rdata``                        in     the wrapper's registered ``rdata``
``ram_b_req``, ``ram_b_addr``        out    port B reads of a two-port macro, open otherwise
``ram_b_rdata``                      in     port B registered ``rdata``, 0 otherwise
===================================  =====  ==================================================

Parameters: ``ADDR_BITS``, ``DATA_BITS`` and ``TWO_PORT`` (0 or 1). The
wrapper's port B write inputs are tied to 0. A unit that owns macros has, for each, the
ports ``bist_start_NAME``, ``bist_done_NAME`` and ``bist_fail_NAME``, and one
``bist_select`` input.

Burst schedule
--------------

The write that completes symbol n (``fe_sym_end``) starts a burst. The FFT
transforms symbol n, ``chan_est`` stores its carriers and pilots, and then
demodulates symbol n-3, whose scattered pilots are complete three symbols
later. The burst ends when the last cell of symbol n-3 is written to the time
deinterleaver. It must end within 12,000 cycles of the sample that started it.
The FFT and estimator figures are from the top-level simulation (bench run
``test=workload``), in which ``BURST_LAST`` reads 10,174 in every burst that
demodulates a symbol, and the same in ``test=window_move`` with the cases
``sfo_plus`` and ``sfo_minus``, in which the window moves.

=====================================================  =====================
step                                                   cycles, two CMACs
=====================================================  =====================
crossing and rotation of the last sample               about 32
FFT, ``fe_sym_end`` to ``fft_done``                    4,629
channel estimator, ``fft_done`` to ``cell_last``       5,545
total                                                  about 10,200 of 12,000
=====================================================  =====================

In the FFT, each of the four radix-4 stages takes 1,024 cycles, the first one
from the input buffer too, because the complex multiplier is two real
multipliers used over two cycles. The last radix-2 stage streams out in 512
cycles, and the pipeline adds 21. A radix-2 FFT on the single-port work
buffer would take 9 x 1,024 cycles, which leaves too little for the passes.

In the channel estimator, the wait for the symbol's tag and the time
interpolation at the 145 pilot positions take about 310 cycles, 8 of them for
the pilot rotator, and each pass
about 2,620 (13 fill cycles and 435 slots of 6 cycles, for 433 carriers and
two more for the loop pipeline). The frequency interpolator has 12 complex
taps. With ``CMAC_COUNT`` = 2 a carrier slot takes 6 cycles, with 3 it takes 4
and the estimator 3,803 cycles.

Re-estimation loop
~~~~~~~~~~~~~~~~~~

A pass visits the carriers in frequency order. For each carrier it predicts H
from the interpolator, forms Y·H* and \|H\|², slices, and updates the estimate
from Y and the decided point. The updated estimate is a tap of the next
carrier's prediction, so the loop from one prediction to the next must close
in four cycles at most. It holds no divider. Eleven window taps run on the
CMACs (the pilot grid in pass 1, the carriers in pass 2), and the twelfth tap,
on the last updated estimate, has a constant weight formed by shifts and adds
at the prediction. The slicer compares Y·H* with the decision levels scaled by
\|H\|², both formed in one cycle from the top 13 bits of the prediction, and
the update uses sign changes and shifts (QPSK) or constant multiplies of Y
formed ahead of the decision (16QAM). The loop takes four cycles, with
registers on the prediction, on Y·H* and \|H\|², on the decision and on the
update. The cell for the deinterleaver is formed in a separate pipeline outside
the loop.

Time deinterleaver
~~~~~~~~~~~~~~~~~~

Carrier q (with ``m_q = 5q mod 96``) is delayed by ``I x (95 - m_q) + 18``
symbols, in a line of ``I x (95 - m_q) + 20`` cells. The fixed 18 symbols let
the decoders start at the frame start in which TMCC sync was found (sync is
known 17 symbols after the frame start). The two spares let a burst write
symbol t while the decoders still read the cells written at t-1. At I = 4 the
lines take ``72,960 + 384 x 20 = 80,640`` of the 81,920 cells of the five
macros. The lines lie in q order from cell 0, and cell address a is macro
a[16:14], word a[13:3] and byte a[2:0].

Output symbol u is released when the last cell of burst u is written, and it
holds carrier q of burst u - d_q, where d_q is that carrier's delay. While ``cell_locked`` is high,
``tdi_cell_tag`` is the written ``cell_tag`` of burst u less 18 (mod 204),
so the decoders see frame position 0 one symbol after the sync word is known.
While it is low, ``tdi_cell_tag`` is ``cell_tag`` unchanged.
``tdi_cell_locked`` is ``cell_locked`` of burst u. The interleave length is
taken from ``frame_layer`` at once while ``tdi_cell_locked`` is low, and when
locked only as carrier 0 of a symbol with decoded tag 0 is read. Interleave
codes 4 to 7 are ignored, so the length in use is kept. A change
clears the line positions, and the lines hold stale cells until they refill.

Writes take one cell a cycle at most, without a ready. Reads have one access
in flight, about one cell in 11 cycles, and wait for writes and for the 96
cycles after a burst's last cell in which the line positions step. ``tdi``
needs these rules from its neighbours:

- The decoders finish reading output symbol u before burst u+2 begins.
  Otherwise the oldest symbol is dropped at the end of burst u+2 and reading
  restarts at carrier 0 of the next one.
- The last cell of a burst is at least 100 cycles ahead of the first cell of
  the next, and the first burst after a core reset starts at least 200 cycles
  after the reset ends.

Decoders' pace
~~~~~~~~~~~~~~

The demapper and decoders read the deinterleaver through the symbol period
behind their own clock gates. The Viterbi decoder takes one pair every eight
cycles (eight ACS units serve the 64 states of a step), so at 16QAM rate 7/8 a
symbol's 1,344 steps take 10,752 cycles, far less than the shortest symbol of
92,928 cycles. Traceback runs beside the ACS steps. It settles over 128 steps
and decodes blocks of 64, so decoded bits leave 192 to 256 steps late, as
eight bytes at one every eight cycles. The byte deinterleaver takes a byte at
most every two cycles (one read and one write of ``bdi_ram``). The RS decoder
needs about 900 cycles a packet before its output, against about 13,000 cycles
in which a packet arrives at 16QAM rate 7/8.

Memories
--------

============================  =================================  ==========================================
instances                     macro                              role
============================  =================================  ==========================================
``tdi_ram0`` to ``tdi_ram4``  RM_IHPSG13_1P_2048x64_c2_bm_bist   deinterleaver, 8 cells a word
``cs_ram0``, ``cs_ram1``      RM_IHPSG13_2P_1024x32_c2_bm_bist   carrier store and pilot history
``fft_ram0``                  RM_IHPSG13_1P_512x32_c2_bm_bist    FFT input, circular
``fft_ram1``                  RM_IHPSG13_1P_512x32_c2_bm_bist    FFT work buffer
``ce_ram0``                   RM_IHPSG13_1P_512x32_c2_bm_bist    time-interpolated pilots for pass 1
``ce_ram1``                   RM_IHPSG13_1P_512x32_c2_bm_bist    pass 1 estimates for pass 2
``vit_ram``                   RM_IHPSG13_1P_256x64_c2_bm_bist    survivor bits of 64 states
``bdi_ram``                   RM_IHPSG13_1P_1024x16_c2_bm_bist   byte deinterleaver lines, 2 bytes a word
``rsp_ram``                   RM_IHPSG13_1P_256x16_c2_bm_bist    two RS packets, ping-pong, 2 bytes a word
============================  =================================  ==========================================

The carrier store holds four symbols of 433 words (carrier 432, the continual
pilot, is kept for every symbol) at 0, 433, 866 and 1,299, and the pilot
history at 1,732 plus the position (0 to 144), 1,877 of its 2,048 words.
Address bit 10 selects ``cs_ram1``. Port A takes the FFT writes and the history
reads and writes, and port B only reads. ``ce_ram0`` holds 145 words and
``ce_ram1`` 433. The byte deinterleaver keeps 1,122 bytes in 561 words (the
branch without delay bypasses the RAM), and a packet takes 102 of the 128
words of its half of ``rsp_ram``.

Read budget of the 2048x64
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner a read takes 9.15 ns from ``A_CLK`` to ``A_DOUT``, 9.61 ns
with the 5% derate. With 0.34 ns of uncertainty and 0.15 ns of setup this
leaves ``11.186 - 0.34 - 9.61 - 0.15 = 1.09`` ns, and a macro clock that
arrives 0.8 ns ahead of its pin-edge registers adds 0.8 ns, about 1.9 ns in
all. The macros' data, mask and address inputs need about 1.0 ns of hold at the
slow corner and 0.4 ns at the fast corner, which the same offset supplies. Each
macro's clock pin therefore arrives 0.7 to 0.9 ns before its pin-edge
registers, on a branch shared with them down to the last two levels.

Clocks and crossings
--------------------

=============  ==========================  ============  =================================
clock          source                      period        clocks
=============  ==========================  ============  =================================
``clk``        port ``clk``                11.186 ns     the core, every SRAM, BIST
``adc_clk``    port ``adc_clk``            123.047 ns    sample capture registers
``spi_sclk``   port ``spi_sclk``           100 ns        SPI shift register, frame counter
``ts_clk``     ``clk`` / 16, through       178.976 ns    nothing inside, forwarded
               ``u_ts_clk_buf``
=============  ==========================  ============  =================================

The sample and SPI clocks are asynchronous to ``clk``. Inside the core their
roots are ``adc_clk_root`` and ``spi_sclk_root``, the outputs of the test clock
muxes ``u_adc_clk_mux`` and ``u_spi_sclk_mux`` in ``sys_ctl``. The clocks are
defined on the ports and pass the muxes by case analysis on ``test_mode``.
``ts_clk`` is defined as a generated clock at its port, never on the divider
flip-flop. The TS outputs are launched by ``clk`` registers enabled when the
divider is 15, so they change at the edge at which ``ts_clk`` falls, and are
timed with a multicycle of 8 (hold 7) against ``ts_clk`` at its pin. The testbench asserts
that the TS outputs change only in that phase.

Crossings:

- Sample port. ``adc_i``, ``adc_q`` and ``adc_valid`` are captured on
  ``adc_clk``. A valid sample loads a holding register and toggles a flag. The
  flag is synchronized into ``clk`` (two stages) and qualifies the holding
  register, which then stays stable for 16 sample clocks.
- SPI writes. The frame's address and data load a holding register in the
  ``spi_sclk`` domain and toggle a flag, which is synchronized into ``clk``.
- SPI reads. The address crosses as above. ``sys_ctl`` loads the read holding
  register and toggles an acknowledge that is synchronized into ``spi_sclk``
  during the turnaround byte.

Resets
~~~~~~

``sys_ctl`` makes five resets from ``rst_n``:

==================  ===============================================  ===============================================
reset               source                                           resets
==================  ===============================================  ===============================================
``rst_sys_n``       ``rst_n``, synchronized on ``clk``               ``sys_ctl``, the register file, ``agc``, the
                                                                     BIST sequencer and collars, the TS divider and
                                                                     outputs, the SPI side's toggle flags and holding
                                                                     registers, the sample flag synchronizer
``rst_core_n``      ``rst_n`` and not the core reset bit and not     the datapath, the burst timer and ``TS_LOCK``
                    the BIST select, synchronized on ``clk``
``rst_adc_n``       ``rst_n``, synchronized on ``adc_clk``           the sample holding register and toggle flag
``rst_sample_n``    ``rst_n`` and not the sample reset bit,          the sample capture stage
                    synchronized on ``adc_clk``
``rst_frame_n``     ``rst_n`` and ``spi_cs_n`` low                   the SPI shift register, frame counter and
                                                                     ``spi_miso``
==================  ===============================================  ===============================================

``rst_frame_n`` leaves reset at the falling edge of ``spi_cs_n``, before the
first ``spi_sclk`` edge, and that release is timed as recovery and removal
against ``spi_sclk``. The sample flag synchronizer runs on ``rst_sys_n``, so
that the core's last-seen flag loads the current flag in the first cycle after
a core reset ends.

Modes
-----

=============  ===========  =========  ===========  =========================
mode           test_mode    scan_en    BIST select  clocks
=============  ===========  =========  ===========  =========================
``func``       0            0          0            all four as above
``bist``       0            0          1            as ``func``
``shift``      1            1          0            ``clk`` at 40 ns for all
``capture``    1            0          0            ``clk`` at 11.186 ns
=============  ===========  =========  ===========  =========================

Test mode
~~~~~~~~~

While ``test_mode`` is 1:

- The test clock muxes select ``clk`` at the roots of ``adc_clk`` and
  ``spi_sclk``, so both test modes use one clock pad.
- All five resets come straight from ``rst_n``, so that scan data never resets
  a register.
- ``u_bist_select_gate`` forces the BIST select to 0 after its register, so
  that scan data never selects BIST.
- ``adc_i[7:0]`` are the scan inputs.

Clock gates are forced on by ``scan_en``. Every flip-flop is on one of eight
scan chains except the first stages of the synchronizers (``sync_bit`` and
``reset_sync``). Scan cells replace the flip-flops under their own instance
names before the power grid is built. After global placement the flip-flops
are sorted in 32 columns up and down the core and cut into eight chains whose
lengths differ by one at most (1,187 or 1,188 flip-flops, 9,501 in all, in
flow run ``place-scan``). Chain k runs from ``adc_i[k]`` to ``scan_out[k]``,
whose pad is driven by the chain's last flip-flop ANDed with ``test_mode``, so
it is low while ``test_mode`` is 0. The RTL ties ``scan_out`` to 0 and the flow
replaces the tie.

The order within a chain follows the clock edges and branches of shift mode:

- The ``adc_clk`` and ``spi_sclk`` branches each head a chain of their own
  (chains 0 and 1), ahead of flip-flops of the ``clk`` branch. A chain never
  passes from the ``clk`` branch back to another branch.
- Falling-edge flip-flops come first in their chain. The only one is
  ``spi_miso``, which is the first flip-flop of chain 1 and takes its bit
  straight from the ``adc_i[1]`` pad.
- A falling-to-rising hop needs no latch, because the rising-edge flip-flop
  captures half a period after the launch. A rising-to-falling hop is never
  made, because the falling-edge flip-flop would take the bit of the same
  cycle, and a lockup latch ahead of it would open on the very edge on which
  it captures.
- Where a chain passes from one clock branch to another between flip-flops
  of the same edge, a lockup latch (sg13g2_dllrq_1, named
  ``scan_lockup_<chain>_<n>``) holds the data for the half period. There are
  two, one on chain 0 and one on chain 1, and they are the design's only
  latches.

Every flip-flop therefore adds exactly one shift cycle, and chain k emerges
at ``scan_out[k]`` after as many cycles as it has flip-flops. The scan shift
simulation checks this on the netlist.

At-speed capture
~~~~~~~~~~~~~~~~

Capture uses launch on capture. After a load at 25 MHz, ``scan_en`` falls and
the tester gives two ``clk`` pulses 11.186 ns apart: the first launches the
transitions from the loaded state and the second captures them. ``scan_en``
then rises and the next load unloads the result through the chains.

The tester holds every input from the end of the load to the end of the
capture pulse, and it strobes no primary output between the launch and
capture pulses. Outputs are compared only during shift, at ``scan_out``.
Output setup in mode ``capture`` is therefore not timed at speed (a
setup-only false path to the outputs), while output hold and the input
budgets of 10% of the period stay in force. Note that ``spi_miso`` is
launched by a falling-edge flip-flop half a period before the capture edge
and could not meet an at-speed output budget.

Pads
----

There are 69 pads: 51 signal pads, six VDD and six VSS core supply pads, and
three IOVDD and three IOVSS pads for the I/O ring, placed beside the output
pads. Output pads are ``sg13g2_IOPadOut16mA``, inputs
``sg13g2_IOPadIn``.

=======  =======================================================================  =====
side     pads                                                                     count
=======  =======================================================================  =====
north    ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,            10
         ``spi_miso``, 2 VDD, 2 VSS
west     ``adc_clk``, ``adc_valid``, ``adc_i[9:0]``, ``adc_q[9:0]``, VDD, VSS      24
east     ``ts_clk``, ``ts_valid``, ``ts_sync``, ``ts_err``, ``ts_data[7:0]``,     20
         2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
south    ``test_mode``, ``scan_en``, ``agc_pwm``, ``scan_out[7:0]``, VDD, VSS,     15
         IOVDD, IOVSS
=======  =======================================================================  =====

Floorplan
---------

The die outline was sized at RTL freeze so that the standard cells and the
macros fill 52% of the core less the fuse keep-out, and no narrower than the
south macro row (``450 + 3 x 40 + 3 x 784.48 = 2,923`` um). The macros take
3.506 mm². The netlist of 4efb3bd had 0.989 mm² of cells with the synthesis
buffers removed, so the core was ``sqrt((3.506 + 0.989) / 0.52 + 0.2025) =
2.975`` mm on a side. The pad ring (bond pad and seal ring offset 140 um, pads
180 um, ring gap 40 um) adds 360 um a side (362.88 um in y, where the core's
lower edge is snapped to the row grid), so the die is 3697.92 um square
(13.67 mm²). That outline is now held (``die_outline`` in the flow settings),
and the core is the largest that fits inside it on the site and row grid,
2977.92 x 2974.86 um. The frozen netlist's 1.078 mm² of cells and the macros
fill 53.0% of it less the keep-out.

Every macro is R0 (pins down) or MX (pins up), so that its Metal4 supply pins
run north-south, and every pin edge faces the logic.

===================================  ==============================================  ===========
place                                macros                                          orientation
===================================  ==============================================  ===========
north edge, from the west            ``tdi_ram0``, ``tdi_ram1``, ``tdi_ram2``        R0
south edge, east of the keep-out     ``tdi_ram3``, ``tdi_ram4``, ``vit_ram``         MX
upper inner row                      ``fft_ram0``, ``cs_ram0``, ``ce_ram0``,          R0
                                     ``bdi_ram``
lower inner row                      ``fft_ram1``, ``cs_ram1``, ``ce_ram1``,          MX
                                     ``rsp_ram``
===================================  ==============================================  ===========

From the south the core holds 627 um of macros, an 80 um channel, the 385 um
lower inner row, about 766 um of logic, the upper inner row, a channel and the
north macros. The logic between the inner rows runs in data-flow order from
west to east. The fuse keep-out is a 450 um square at the south-west core
corner with a placement blockage and routing blockages on Metal1 to Metal5.
``clk`` enters at the north between ``tdi_ram1`` and ``tdi_ram2``.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2 and joins the six VDD and six VSS
pads. A mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) straps covers
the core, the macros and the keep-out. Metal1 follow-pin rails join TopMetal1
through via stacks. Over each macro, Metal5 stripes cross its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins and join TopMetal1. The grid has no rails,
straps or vias below TopMetal1 inside the keep-out.

The static drop limit is 2% per rail at 1.25 times the peak power, which is
1.6% at the peak power. Peak power is the workload's worst burst, with the
FFT, the estimator and the decoders running. At an estimated 50 to 60 mW the
supply current at 1.25 times the peak is about 62 mA, or about 10 mA a VDD pad.

RTL freeze
----------

The RTL was frozen at commit a3d1433. One change followed, at commit 4efb3bd,
because the scan shift simulation on the placed netlist failed: scan data in
the ``CORE_RESET``, ``SAMPLE_RESET`` and BIST select bits reset the core and
sample synchronizers during shift. The reset requests now ignore those bits
while ``test_mode`` is 1. The die outline under Floorplan is the one that the
netlist of 4efb3bd gives (3697.92 x 3697.92 um, 13,674,612 um²), and it may
not grow.

The last batch of changes follows, each with its reason:

========================================  ==========================================================
change                                    reason
========================================  ==========================================================
SPI frame reset through a lost-frame      crossing finding C5: a ``rst_n`` pulse after ``spi_cs_n``
flag (``sys_ctl``)                        fell left the frame running
Pilots turned to the demodulated          review finding C3: the FFT's rotation grew with every
symbol's window (``chan_est``,            window move
``ce_rotator``), FFT without rotation
Timing votes biased toward the first      window placed late with an echo of 0.9 at 3 samples
path (``front_end``)
Packed register arrays and a bounded      the ``rtl`` check paired merged memory words by name in
window tap (``rs_dec``)                   90 registers, and the tap read outside its window
INTERLEAVE codes 4 to 7 unsupported       the codes were undefined (see the interface)
(``pilot_ctl``)
TMCC carriers turned by the window move   review finding C6: a move turned the TMCC carriers by 49 to
(``pilot_ctl``, ``pc_tmcc_turn``)         94 degrees between the two symbols of a DBPSK decision
========================================  ==========================================================

The RTL is frozen again after this batch. In synthesis (``make synth``) the
design has 84,109 cells, 72,695 without synthesis buffers, and 1,205,475 um²
of cell area. ``chan_est`` grows from 29,557 to 37,649 cells, and the TMCC
turn adds 1,063 cells to ``pilot_ctl``. The floorplan holds the outline
above, so the cells and macros fill 53.1% of the core (2977.92 x 2974.86 um)
less the keep-out instead of 52%.

A batch for power followed, from the register activity of the workload's burst
window (bench run ``test=workload +adc_real``, the table in the run record
gating). It changes no function at any port:

========================================  ==========================================================
change                                    reason
========================================  ==========================================================
Pin-edge registers clocked only in the    the 672 registers of the 14 macros are on the free clock
cycle after a read (SRAM wrappers)        and held their value on 80 to 100% of the window's edges
Read and write enables held low while     the kit's Liberty gives an idle clock pin 0.30 to 0.56 pJ
a port is not selected (SRAM wrappers)    a cycle while its read enable is high, 1.18 mW in all
BIST collars gated outside a run          417 registers on the free clock, idle in functional mode
(``mbist_collar``)
========================================  ==========================================================

It adds 16 flip-flops and 30 clock gates, and the wrappers and collars take
``scan_en``. The cell counts above are from before it. After it, synthesis
gives 84,051 cells, 72,561 without synthesis buffers, and 1,205,205 um² of
cell area (flow run ``r11``), 58 cells fewer than before it. The RTL is
frozen again after this batch. The pin-edge registers
now sit behind a clock gate, so the clock tree stage sets the macros' clock
offset against the gate's branch.

A batch of repairs of release 1.1 followed, the rows F1 to F6 of the design
review, each with a bench test:

========================================  ==========================================================
change                                    reason
========================================  ==========================================================
Vote bias that follows ``GUARD``          the window walked early on a clean path at guard 1/8 and
(``front_end``)                           1/4 (F1)
Search and lock only on the guard         acquisition held a timing without the correlation while
correlation, search repeated, rounded     the AGC ramped or before the DC average settled (F3)
sums (``front_end``), fast DC leak at
start (``sample_if``)
Layer taken once a frame and carried      a mid-frame write spoiled a frame and a half (F2)
to the demapper and the time
deinterleaver (``chan_est``, ``demap``)
Decoder start state cleared while         a restart without a reset delivered stale packets (F4)
``DECODING`` is low (``viterbi``,
``bdi``, ``rs_dec``)
Finished collars taken at a BIST stop     a stop in the last group lost finished results (F5)
(``mbist``)
``spi_cs_n`` synchronizer cleared with    a frame begun under ``rst_n`` was accepted (F6)
the lost-frame flag (``sys_ctl``)
========================================  ==========================================================

After it, synthesis gives 84,638 cells, 73,137 without synthesis buffers, and
1,207,403 um² of cell area (flow run ``r15``).

A second batch followed, the rows F8 and F9, together with a recoding that
keeps the register names through synthesis:

========================================  ==========================================================
change                                    reason
========================================  ==========================================================
Coarse acquisition step, two-symbol       a second path of about the first's power left the window
steps, 3/8 correlation threshold and      up to 64 samples late for over a hundred symbols (F8)
3/8 tracking bias (``front_end``)
Stop at a frame with an unsupported       ``DECODING`` stayed set and old packets came out after the
layer, restart at a frame's first cell    layer was supported again (F9)
(``demap``)
Delay lines and queue as packed arrays    synthesis mapped the unpacked arrays as memories and the
(``demap``), twiddle table kept apart     flip-flops lost their RTL names, which the sign-off's
until mapping (``fft_twiddle_rom``)       register comparison needs
========================================  ==========================================================

The RTL is frozen again after this batch.

One more change followed, the row F11:

========================================  ==========================================================
change                                    reason
========================================  ==========================================================
Center window lowered by a share of its   a second path near 5/3 of the first's power left the
energy that follows its correlation in    window up to 14 samples late at ``TIMING_LOCK`` on about
the acquisition steps from guard 1/16     one stream in ten (F11)
up, 1/4 correlation threshold there
(``front_end``)
========================================  ==========================================================

Synthesis then gives 87,200 cells (flow run ``r21``).
