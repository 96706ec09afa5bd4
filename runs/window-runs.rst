Window runs on two-path channels
================================

``make window-runs`` (``tests/unit/window_runs.py``) plays channels of the
reference model through the front end alone, one sample every 40 ``clk``
cycles, and reads where each window ends. A case passes when, from
``TIMING_LOCK`` on, every window ends at most 2 samples after and at most G
samples before the first path's last sample (interface specification,
Operation). The cases are the three second-path channels of the bench tests
``window_echo_quarter`` and ``window_echo_sixteenth`` and of the filed guard
1/8 case, one path at each guard, and 60 random channels (seed 100): a guard
of 1/32 to 1/4, a second path of 0.05 to 1.55 times the first's power at a
delay inside the guard, every fifth one a single path, 110 symbols each, no
noise.

Results
-------

================================  ===============  ================================================
RTL                               cases passing    misses
================================  ===============  ================================================
``0436987`` (before row F8)       58 of 67         ``echo_quarter`` (+29 to +40), and eight random
                                                   channels at 1.07 to 1.42, up to +94 at 1/4
``e23bc16`` (row F8)              66 of 67         ``random_127``: guard 1/4, 1.45 at 5.9 samples,
                                                   +5
================================  ===============  ================================================

The first row is the run that shows the check failing on the RTL that it was
written against.

Noted and left
--------------

- ``random_127`` (guard 1/4, a second path of 1.45 at 5.9 samples) passes on
  ``0436987`` and ends up to 5 samples late on ``e23bc16``. The plateau
  between the paths is shorter than the coarse step, and its miss is listed
  in ``signoff/pending``.
- ``random_106`` (guard 1/8, 0.99 at 60.7 samples) passes, but ends 15 to 17
  samples early. Early windows are allowed up to G, yet with the second path
  near the end of the guard only about G minus its delay of them is free of
  the second path's previous symbol. The acquisition offset of half a step
  for each sample of spacing balances the first path's step alone when the
  second path has about its power and lies past the window. Decoding of such
  a channel was not run.
- In 400-symbol runs of single channels made for the row F8 commit, a
  second path of 1.6 times the first's power at 100.2 samples (guard 1/4)
  walked the window up to 7 samples late, close to the 5/3 limit where the
  offset no longer wins in the mean.
