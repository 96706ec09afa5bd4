Window runs on two-path channels
================================

``make window-runs`` (``tests/unit/window_runs.py``) plays channels of the
reference model through the front end alone, one sample every 40 ``clk``
cycles, and reads where each window ends. A case passes when, from
``TIMING_LOCK`` on, every window ends at most 2 samples after and at most G
samples before the first path's last sample (interface specification,
Operation).

The named cases are the three second-path channels of the bench tests
``window_echo_quarter`` and ``window_echo_sixteenth`` and of the filed guard
1/8 case, the guard 1/16 channel of ``window_echo_turned`` (1.19 at 23.5
samples, 4.40 rad), a second path of 1.6 times the first's power at 100.2
samples at guard 1/4 over 400 symbols, and one path at each guard. The random
channels have a guard of 1/32 to 1/4, a second path at a delay inside the
guard, every fifth one a single path, 110 symbols each and no noise. With
``--vary-data`` each random channel also draws its layer (QPSK or 16QAM, rate
1/2 to 7/8) and its stream start, so that the data differ from case to case.

Results
-------

Each row is one command on the RTL named. The runs of f6bab7f are the same
commands with ``--rtl`` at a copy of the RTL whose ``front_end.sv`` is that
commit's.

================================  ======================================  ===========  ==============================================
RTL                               command                                 cases        misses
================================  ======================================  ===========  ==============================================
``0436987`` (before row F8)       ``make window-runs`` of its day         58 of 67     ``echo_quarter`` (+29 to +40), eight random
                                                                                       channels at 1.07 to 1.42, up to +94 at 1/4
``e23bc16`` (row F8)              ``make window-runs`` of its day         66 of 67     ``random_127``: guard 1/4, 1.45 at 5.9
                                                                                       samples, +5
``f6bab7f`` (rows F1 to F9)       ``make window-runs``                    67 of 69     ``random_127`` (+5), ``echo_far_quarter``
                                                                                       (+6)
``12e5c6a`` (row F10)             ``make window-runs``                    69 of 69
``f6bab7f``                       ``--runs 120 --seed 200``               128 of 129   ``echo_far_quarter`` (+6)
``12e5c6a``                       ``--runs 120 --seed 200``               129 of 129
``f6bab7f``                       ``--runs 200 --seed 23 --symbols 130    190 of 209   ``echo_far_quarter`` and 18 random channels
                                  --ratio-low 0.8 --ratio-high 1.66                    of 0.92 to 1.64: 14 up to +3 to +7, two at
                                  --vary-data``                                        +9 to +19, one without ``TIMING_LOCK``
``12e5c6a``                       the same                                208 of 209   ``random_57``: guard 1/16, 1.57 at 30.6
                                                                                       samples, no ``TIMING_LOCK`` in 130 symbols
``eab7c82`` (row F11)             ``make window-runs``                    69 of 69
``eab7c82``                       the varied run of 209 above             209 of 209
================================  ======================================  ===========  ==============================================

The first row is the run that shows the check failing on the RTL that it was
written against. ``echo_turned`` passes on f6bab7f: with the data of these
runs the coarse steps of that RTL reach the first path, and the bench case
``window_echo_turned`` gives the stream on which they stop early.

Streams of one channel
----------------------

With ``--channel``, the runs play streams of one channel, each with its own
payload seed (1 to 200 here), 130 symbols from 26 symbols before a frame
start. The two channels are those of the bench tests ``window_echo_strong``
and ``window_echo_far``, guard 1/16: a second path of 1.61 times the first's
power at 15.9 samples and 1.52 rad, with QPSK 2/3, and one of 1.57 at 30.6
samples and 0.92 rad, with 16QAM 1/2. The 498b9aa rows use ``--rtl`` at a
copy of that commit's RTL.

=============  ================  =================================================================
RTL            streams passing   misses
=============  ================  =================================================================
``498b9aa``    183 of 200        1.61 at 15.9: 17 late, at most +3 to +14
``eab7c82``    200 of 200        1.61 at 15.9
``498b9aa``    111 of 200        1.57 at 30.6: 62 late, by up to 25 samples, 27 without
                                 ``TIMING_LOCK`` in 130 symbols
``eab7c82``    189 of 200        1.57 at 30.6: 2 late (at most +4 and +10), 9 without
                                 ``TIMING_LOCK`` in 130 symbols
=============  ================  =================================================================

On eab7c82 the passing streams of the second channel lock with the window 0
to 21 samples before the first path, most often 9 to 13. The second path's
copy has then left the window, so the center window shows little more than
the 1/4 of its energy that the correlation check needs, and in the 9 streams
without ``TIMING_LOCK`` the search starts again and again. Tracking brings
such a window back only slowly, because before the first path there the
late window gains P1/(P1 + P2) of a step a sample against the tracking
offset of 3/8, which at 1.57 leaves about 1/70 of a step.

Noted and left
--------------

- ``random_57`` of the varied run (guard 1/16, a second path of 1.57 times
  the first's power at 30.6 of 32 samples) never sets ``TIMING_LOCK`` on
  12e5c6a. A window at the first path then shows only a little over 3/8 of
  its energy as correlation, so single symbols fall below the threshold and
  the search starts again. Under 5/3 the rule holds only in the mean there.
- On one path from guard 1/16 up, a single-symbol coarse comparison that the
  early window wins by chance leaves the window G/4 early at
  ``TIMING_LOCK``. In ``one_path_1_16`` of ``make window-runs`` on 12e5c6a
  the window ends 8 samples early at ``TIMING_LOCK`` and reaches the symbol
  end about 90 symbols later. That is inside the rule and inside the guard.
- ``random_106`` (guard 1/8, 0.99 at 60.7 samples) ends 15 to 17 samples
  early on f6bab7f and 1 early to 1 late on 12e5c6a. Early windows are
  allowed up to G, yet with the second path near the end of the guard only
  about G minus its delay of them is free of the second path's previous
  symbol, so an early window there costs decoding margin. Decoding of such a
  channel was not run.
- On eab7c82 ``one_path_1_16`` locks with the window 16 samples early, two
  coarse steps that the early window won by chance, since a single path at
  G/4 before its end leaves the early window behind by only 3/8 of a step a
  sample. At 1/8 and 1/4 the single paths of ``make window-runs`` lock at
  the symbol end, and the bench test ``window_guard`` passes.
- These runs have no noise and no clock offset. The bench tests
  ``sfo_plus``, ``sfo_minus``, ``tmcc_move`` and ``tmcc_notch`` cover the
  clock offset at guard 1/32 only.
