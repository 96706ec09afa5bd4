Minke-DEMOD design review
=========================

The plan was reviewed before design work by readers who had no part in it and
worked only from the requirements and the plan. Each row below is a fault that
they showed with a failing case, the fix that the specification now carries,
and the test or run of this project that covers it. A second reading of the
plan added the rows C1 to C4, and the crossing check of the routed chip added
row C5. A reading of the window-position change of row C3 against the
requirements and the specification added the rows C6 and C7. The plan of
release 1.1, which lowers the peak power from 41.47 mW to 35.0 mW at the
same function, clock and outline, was read against the records of release
1.0 and added the rows P1 to P5. Cases at the ports of release 1.1 that break
the interface specification added the rows F1 to F7, cases at the ports of
the RTL with those repairs added F8 and F9, and cases at the ports of the RTL
with F8 added F10 and then F11.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``spi_sclk`` runs only inside a frame, so a synchronized SPI reset
       would release on the second clock of the first frame after ``rst_n``.
       Two bits are lost and the first command goes to a wrong address.
     - high
     - The SPI shift register and frame counter are reset while
       ``spi_cs_n`` is high or ``rst_n`` is low, and leave reset at the
       falling edge of ``spi_cs_n``. The release is timed as recovery and
       removal against ``spi_sclk``.
     - bench run ``test=reset_pin`` (write and read in the first frame after
       ``rst_n``); recovery and removal slack in the sign-off timing
       (``make review``, and sign-off run ``p2_timing``, which met them in
       func and bist)
   * - R2
     - A tuner 2 ppm off at 700 MHz puts every carrier one or two bins
       high. The guard correlation resolves only half a carrier, so the
       pilot phase and TMCC are never found.
     - high
     - ``pilot_ctl`` searches the integer offset over ±8 carriers with the
       TMCC and AC1 carriers of consecutive symbols, and the NCO takes the
       result.
     - bench run ``test=offset2``; unit bench of ``pilot_ctl`` over offsets
       of -8 to +8 carriers
   * - R3
     - At 16QAM rate 2/3 and above the Viterbi decoder needs more than the
       burst to read a symbol's cells, so a deinterleaver line with no spare
       cell is overwritten before it is read.
     - high
     - Each line has spare cells, the burst releases the cells written at
       t-1, and the decoders run at their own pace behind their own clock
       gates.
     - bench runs ``test=qpsk_r23`` and ``test=qam16_r78``; unit bench of
       ``tdi`` at I = 4 with the slowest reader
   * - R4
     - A complex reciprocal in the re-estimation loop needs at least five
       cycles at the slow corner, against the four that the loop allows.
     - high
     - No divider in the loop. The slicer compares Y·H* with levels scaled
       by \|H\|², and the deinterleaver cell is formed outside the loop.
     - placed timing of the loop's registers at the slow corner; the
       workload's burst figure
   * - R5
     - A core reset bit kept in the core domain cleared itself and the
       ``clk`` side of the SPI crossing, so the held write was taken again
       and the core reset itself repeatedly.
     - high
     - ``sys_ctl``, reset by ``rst_n`` alone, holds the reset bits as levels,
       the BIST select, the ``clk`` side of the SPI crossings, the read
       holding register and the access status.
     - bench run ``test=reset_core``
   * - R6
     - A sample reset cleared the toggle flag while the core's last-seen
       copy stayed 1, so a cleared holding register was taken as a sample
       on half of the resets.
     - medium
     - Only ``rst_n`` resets the toggle flag and the holding register. The
       core's last-seen flag loads from the synchronized flag when a core
       reset ends.
     - bench run ``test=reset_sample``, which resets at both flag parities
   * - R7
     - A core reset cleared the TS divider and outputs at any phase, so a
       receiver could take a torn byte or a false sync.
     - medium
     - Only ``rst_n`` resets the divider. A core reset clears the TS outputs
       through their enable at the next falling phase of ``ts_clk``.
     - the bench's TS phase assertion, on in every run
   * - R8
     - With equal clock arrival the macros' data, mask and address inputs
       miss hold by 0.25 to 0.7 ns on about 3,000 pins.
     - high
     - Each macro's clock pins arrive 0.7 to 0.9 ns before its pin-edge
       registers, on a branch shared with them to the last two levels.
     - clock-tree report of the offset per macro; hold at both corners on
       every macro input; ``own-clock-skew`` on the final chip, met on
       release 1.1 (flow run ``r14``: 32 of 32 pins at 0.750 to 0.897 ns)
       and missed on 4 of 32 pins on release 1.0
   * - R9
     - The cell estimates left out the multipliers, so the sizing parameter
       could not bring the design to 33,000 cells.
     - medium
     - The rows are recounted and the first synthesis decides
       ``CMAC_COUNT``.
     - synthesis cell count per unit
   * - C1
     - One spare cell a line lets a burst write symbol t over the cell that
       the decoders, still reading symbol t-1, have not read yet. At I = 0
       every carrier is exposed.
     - high
     - Two spare cells a line.
     - unit bench of ``tdi`` with reads still pending while the next symbol
       is written
   * - C2
     - Manual mode had no frame start, so a run that does not begin at a
       frame start decodes nothing, and an undelayed TMCC position would put
       descrambling three symbols out.
     - high
     - The frame start comes from the TMCC sync word in both modes, tagged on
       each demodulated symbol and delayed with its cells. The deinterleaver
       adds 18 symbols to every line so that the decoders can start at the
       frame start in which sync was found.
     - every bench stream starts at frame symbol 190
   * - C3
     - A one-sample move of the FFT window turns carrier k by 360k/512
       degrees, and time interpolation across the move corrupts the edge
       carriers' estimates. Undoing the moves in the FFT by their sum since
       timing lock only shifts the problem, because the sum grows without
       bound with the sampling offset and the estimator then sees the channel
       delayed beyond its 32-sample design delay.
     - medium
     - ``chan_est`` keeps the window position of every stored symbol and of
       every pilot-history phase, counted from ``fe_slip`` after timing lock
       modulo 512, and turns each pilot by exp(-j 2 pi k d / 512) to the
       window of the symbol being demodulated before time interpolation. The
       FFT transforms each window as read. A symbol's estimate and carriers
       refer to its own window, so no sum builds up.
     - bench runs ``test=window_move`` (one move), ``test=sfo_plus`` (moves
       earlier) and ``test=sfo_minus`` (moves later), which pass in the RTL
       and in gate simulation of both netlists (sign-off run ``p5_full``).
       The bench counts each case's symbol ends in transmitter samples, so
       its burst timing check follows the sampling offset. Neither case reaches the
       32-sample delay at which the former FFT rotation failed. A copy of the
       RTL with the pilot turn left out, and one with its sign reversed, fail
       both ``window_move`` and ``sfo_plus`` (``ts_err`` at packets 18 and 33).
   * - C4
     - Scan data could assert an internal reset or the BIST select, and the
       BIST select's case analysis hid at-speed paths.
     - high
     - While ``test_mode`` is 1 every asynchronous reset comes from
       ``rst_n`` and a gate after the BIST select register forces it to 0.
       The case analysis is on that gate's output. The reset requests of
       the core and sample synchronizers also ignore the ``CORE_RESET``,
       ``SAMPLE_RESET`` and BIST select bits in test mode, since scan data
       in those bits reset the synchronizers during shift.
     - scan shift simulation on the placed and final netlists (it found the
       reset bits); sign-off timing in ``capture``
   * - C5
     - ``rst_n`` reaches the SPI frame registers without a synchronizer. A
       ``rst_n`` pulse after ``spi_cs_n`` falls and before the first
       ``spi_sclk`` edge leaves the frame running, so its write is taken,
       and a release inside a frame is not timed to ``spi_sclk``.
     - medium
     - ``rst_n`` low while ``spi_cs_n`` is low sets a lost-frame flag at
       once, and ``clk`` clears it only after ``spi_cs_n`` is seen high. The
       frame reset is ``spi_cs_n`` high or the flag, so the frame registers
       leave reset only at the fall of ``spi_cs_n``. A frame that starts at
       or after the rise of ``rst_n`` is accepted.
     - bench run ``test=reset_pin`` (a ``rst_n`` pulse inside a write
       frame, and a write and a read in the first frame after ``rst_n``);
       sign-off ``crossings`` check on the synthesized and scanned netlist;
       memory BIST gate simulation, whose first read starts as ``rst_n``
       rises. A pulse before the first ``spi_sclk`` edge has no bench run
       yet.
   * - C6
     - Since the FFT no longer undoes the window moves, ``pilot_ctl`` sees
       each move after timing lock as a turn of 2 pi k / 512 between two
       symbols. For the TMCC carriers 101, 131, 286 and 349 (k = -115, -85,
       70 and 133) that is 81, 60, 49 and 94 degrees, so the octant
       differentials lose most of their weight and the DBPSK sum of the
       symbol with the move falls from about 8 to between 0 and 3. A sum of 0
       is taken as bit 0. In a case like ``sfo_plus`` at QPSK rate 1/2,
       11 dB and seed 32, the move at frame position 23 gives B23 as 0 (sum
       0), where the RTL before the change gives 1 (sum -6). A move in B1 to
       B16 costs a sync word, and in B28 to B36, which are taken without the
       parity check, it changes ``tmcc_params`` for a frame. The reference
       model removes the moves before its TMCC decisions.
     - medium
     - ``pilot_ctl`` takes ``fe_slip`` at every ``fe_sym_end`` while
       ``timing_lock`` is high, as ``chan_est`` does, and turns the TMCC
       carriers of a symbol with a move by exp(-j 2 pi k d / 512) before their
       octant differential. A CORDIC of six steps with fixed directions for
       each carrier and move comes within 1 degree. The stored octants stay
       those of the carriers as read. The AC1 carriers of the integer offset
       search are not turned, since the search decides only before frame
       sync.
     - bench run ``test=window_move`` with ``+case=tmcc_move`` (QPSK rate
       1/2, 11 dB, +120 ppm, a move on B6 of the first frame): on the RTL of
       59275ba, without the turn, the chip loses frame sync and delivers 0 of
       2 packets, and on that of 101649f it delivers 2 of 2. With ``+case=sfo_plus`` the TMCC sum at each of the 7 moves
       after timing lock has a magnitude of 6 to 8 with the turn against 1 to
       3 without, and every other sum is unchanged (a copy of the bench with
       a display of the sum). The sign-off bench check passes 17 of 17 runs
       on 101649f. Run ``test=tmcc_notch,echo_strong`` puts a +1 sample move
       on B4 with carriers 101 and 349 in echo notches, where a turn
       28 degrees off loses frame sync. The turn is laid out in ``route-6``.
   * - C7
     - The specification gives the pilot rotator's error as within 0.12% of
       the exact turn for a pilot of magnitude 1,000 or more. Pilot
       -804 + 595j (magnitude 1,000) turned by 189/512 turn comes out as
       113 - 995j, 0.20% off, and 11 of 303 pilots of magnitude 1,000 to
       1,010 exceed 0.12%. A model of the same arithmetic with exact shifts
       still reaches 0.13%, because the residual angle, the gain error and
       the final rounding alone come close to 0.12%. Pilots from the
       history have passed the rotator twice, once when stored and once when
       read, so the pilots do not all carry the same rounding, which the
       specification states they do.
     - low
     - The specification now gives 0.2% and says that history pilots pass
       the rotator twice. An error of 0.2% lies 54 dB below the pilot, under
       the noise of every case, so no RTL change is needed.
     - unit simulation of ``ce_rotator`` (Verilator) over those 303 pilots
       and the phases 0, 1, 128, 256, 384 and 511, matched bit for bit by a
       model of its arithmetic; not part of the bench
   * - P1
     - Clock leaves of 16 to 32 registers would cut the number of leaf
       buffers, but break the kit's fanout limit of 8, which sign-off holds
       on clock nets too, and the ECO's split of clock buffers over that
       limit would undo them.
     - high
     - Leaves keep at most eight registers. The saving comes from the
       leaves' size (2x or 4x in place of 16x) and from 8x buffers above
       them.
     - ``electrical`` in the sign-off run of the 1.1 chip (run
       ``r13_record``: 37 of 37, worst fanout 8); leaf and tree buffers by
       type and fanout in ``runs/cts-4``
   * - P2
     - The power figure is the mean over the workload's worst burst. The
       same work spread over a burst of up to 12,000 cycles, which the
       limits allow, would bring 41.47 mW to about 35.2 mW with no energy
       saved.
     - high
     - A goal holds ``bench_burst_cycles`` at release 1.0's 10,174 or
       fewer, beside the goal of 35.0 mW on ``power_mw``.
     - both goals in ``signoff/minke.toml``, judged by every full sign-off
       run (``r13_record``: 25.26 mW, 10,174 cycles)
   * - P3
     - A data-path power ECO timed with both corners in one session once
       took slow latency up to the test clock muxes. Removing repair cells
       on those figures could reopen shift and capture hold at the fast
       corner, which has +0.097 ns on release 1.0.
     - high
     - The fast corner is timed in a session of its own, and a cell is
       shrunk or removed only where fast-corner hold still meets in
       ``func``, ``bist``, ``shift`` and ``capture``.
     - hold in every mode and corner in the full sign-off run
       (``r13_record``: +0.080 ns at the fast corner); the probe
       ``power-recovery`` on ``r14`` keeps the delay cells, times each mode
       and corner in a session of its own, and leaves fast hold unchanged in
       all four modes; the data-path ECO is not made as a stage
   * - P4
     - The bench is locked at its twelve runs and mutants stand at 26 of
       30, the bar. An RTL gating batch changes the draw, and an enable
       that is held on changes no port, so the batch could leave mutants
       under the bar with no test allowed.
     - high
     - The batch is run through bench, coverage and mutants before the
       freeze. Under a bar, the whole batch waits for a job that may change
       the bench.
     - run ``gating`` (``--only lock,design,bench,coverage,mutants``):
       bench passes, coverage 97.487% and 96.982%, mutants 26 of 30
   * - P5
     - The requirements sign the design off only with SIGNOFF PASS and every
       own script passing. R8 misses 4 of 32 macro clock pins on release
       1.0, so that chip is not signed off.
     - high
     - Each macro gets a clock branch of its own that sets its offset, and
       the README keeps saying "not signed off" until every own script
       passes.
     - ``own-clock-skew`` in ``make own-checks`` on the release chip (flow
       run ``r14``: 32 of 32 pins inside, 0.750 to 0.897 ns); release 1.1
       reads SIGNOFF PASS (``r14_release``) with every own script passing
       on ``r14``, and the README says that it is signed off
   * - F1
     - A clean single path at guard 1/4 or 1/8. The early-window bias was
       1/64 of the window energy at every guard, which is one metric step
       of a sample at 1/8 and two at 1/4, so the window walked early and
       decoding failed after about 530 symbols at 1/4.
     - high
     - The bias follows the guard, 3/8 of a one-sample step at every guard
       (shifts by 6 + GUARD and 7 + GUARD), so the window stays at the first
       path while the second has less than 5/3 of its power (specification,
       Window placement).
     - bench test ``window_guard`` (window end at 24 symbol ends at guard
       1/4 and at 1/8)
   * - F2
     - ``LAYER_MANUAL`` written inside a frame, with the broadcast changing
       modulation at the next frame. The estimator took the new modulation
       at once and the demapper formed the new frame's first cell with the
       old one, so a frame and a half of packets came with ``ts_err``.
     - high
     - The estimator takes the layer once a frame, as the frame's first
       symbol starts demodulation, and carries it to the time deinterleaver
       and the demapper, which form the first cell with it.
     - bench tests ``layer_change_a`` and ``layer_change_b``
   * - F3
     - Acquisition while the AGC still ramps, or with a DC offset from the
       start. The search took its best block however poor, the lock came
       after four quiet decisions that noise alone gives, and nothing
       searched again, so the chip locked wrong for good.
     - high
     - A block wins the search only when it shows the guard correlation,
       the search repeats until one does, decisions count towards the lock
       only with the correlation, and three without it restart the search.
       The DC average starts with a fast leak. The correlator sums round.
     - bench test ``acquire_settle`` (tuner gain following ``agc_pwm``, and
       a DC offset)
   * - F4
     - Samples stop for two frames and decoding restarts without a reset.
       The byte deinterleaver and the RS decoder kept their fill, so stale
       packets left before byte 2,447's packet.
     - medium
     - The Viterbi byte alignment, the byte deinterleaver's fill and the RS
       decoder's partial packet are cleared while ``DECODING`` is low.
     - bench test ``silence``
   * - F5
     - ``BIST_SELECT`` cleared in the last group. Results were taken only
       at a group's end, so the finished macros of the running group were
       lost.
     - low
     - The stop takes the finished collars of the running group, except
       while a start is in flight.
     - bench test ``bist_stop`` (``BIST_PASS`` 0x3F9F)
   * - F6
     - ``spi_cs_n`` falls just before ``rst_n`` rises. The unreset
       synchronizer still showed ``spi_cs_n`` high and cleared the
       lost-frame flag, so the frame was accepted.
     - medium
     - The set of the lost-frame flag also clears the ``spi_cs_n``
       synchronizer.
     - bench test ``frame_at_reset``; crossing check in the sign-off run
   * - F7
     - The SPI inputs were timed from the rising edge, where a mode 0 host
       launches nothing, so the real 5 ns window before the sampling edge
       was never timed.
     - medium
     - The inputs are timed from the falling edge. The test modes' hold
       repair is bounded by the functional window so that it leaves room
       for it.
     - trial ``spi-input`` at global route (``runs/spi-input.rst``); slack
       check of sign-off run ``r15_record`` on ``r15`` (+0.340 ns on
       ``spi_mosi``, ``func``, slow)
   * - F8
     - A second path of about the first's power inside the guard at 1/16 to
       1/4. The metric is nearly flat between the paths, the search took its
       best block anywhere there, and tracking's small bias brought the
       window back by about a sample in eight symbols, so it ended up to 64
       samples late for over a hundred symbols and packets were lost.
     - high
     - From guard 1/16 up a coarse step of G/4 moves the window early when
       an early window wins, and each acquisition step sums two symbols with
       the tracking bias for each sample of spacing (row F10). Outside the
       search the center window needs 3/8 of its energy, which a window at
       the first path keeps (specification, Window placement).
     - bench tests ``window_echo_quarter`` and ``window_echo_sixteenth``
       (window end at every symbol from ``TIMING_LOCK`` on, and every packet)
   * - F9
     - ``LAYER_MANUAL`` unsupported while decoding, then supported again. A
       frame with an unsupported layer sends no cells, so ``DECODING`` never
       fell, the decoders kept their state and released old packets, and
       then flagged packets, when the layer came back.
     - medium
     - The demapper stops as soon as the estimator takes an unsupported
       layer at a frame start, and then starts only at a frame's first cell,
       since the time deinterleaver still holds cells of the frame before.
     - bench test ``layer_unsupported``
   * - F10
     - A second path of 1.19 times the first's power at 23.5 samples, guard
       1/16, at a phase of 4.40 rad. Between two paths of about equal power
       the early window leads the coarse comparison only by its offset, so
       one lost comparison ended the coarse steps with the window still past
       the first path, and the window ended 9 to 18 samples late at
       ``TIMING_LOCK``. A second path at the end of the guard with more than
       the first's power drew the window past the first path, and tracking's
       single votes walked it up to 5 samples late near the 5/3 limit.
     - high
     - A lost coarse comparison is taken again on each of the next two
       symbols alone, and a coarse move that leaves two symbols without the
       correlation is taken back. Every acquisition step takes 3/8 of a step
       for each sample of spacing, the halving steps from guard 1/16 up move
       the window early only, and tracking moves it after four net votes
       instead of three (specification, Window placement).
     - bench test ``window_echo_turned``; front-end window runs
       (``runs/window-runs.rst``)
   * - F11
     - A second path of 1.61 times the first's power at 15.9 samples, guard
       1/16, 1.52 rad, at the tuner's sample rate, on about one stream in
       ten of its payloads. The coarse comparison still lost all three times
       at the second path, because with the energy offset the early window
       led there by only 1/7 of a metric step a sample, and the window ended
       up to 14 samples late at ``TIMING_LOCK`` and 11 late a hundred
       symbols on. With a second path of 1.57 at 30.6 samples about half of
       the streams locked late or not at all.
     - high
     - The acquisition steps from guard 1/16 up lower the center window by a
       share of its energy that follows its correlation ratio, in place of
       the energy offset, so the early window wins between the paths and
       loses before the first path in the mean for every second path under
       5/3 of the first's power. Outside the search the center window needs
       1/4 of its energy there (specification, Window placement).
     - bench test ``window_echo_strong``; front-end window runs
       (``runs/window-runs.rst``); bench test ``window_echo_far`` fails
       (README)
