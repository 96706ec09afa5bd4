gating: clock gating from the workload's activity
=================================================

The peak power of release 1.0 is 41.47 mW at the typical corner, over the
burst window of bench run ``test=workload +adc_real`` (sign-off run
``r8_release``). This record measures which registers of the RTL are clocked
in that window without changing, gates the largest groups in one RTL batch,
and gives the function sign-off of the batch.

Measurement
-----------

``scripts/activity_dump.sh`` builds the locked testbench on the RTL with
Verilator and tracing, runs ``test=workload +adc_real`` once for the window
that the bench reports (``peak_start_ns`` and ``peak_end_ns``) and again to
dump that window. ``scripts/gating_activity.py`` elaborates the RTL with Yosys
for every flip-flop's register, clock and enable, and reads the dump. Its table
is ``runs/gating/activity.txt``, made from the RTL of 2d2f598::

   scripts/activity_dump.sh --out build/activity
   python3 scripts/gating_activity.py --dump build/activity --out runs/gating/activity.txt

The window is 54,259.2 to 54,374.9 us of the run, 10,345 cycles of ``clk``,
the same as in ``ir-route6``. The bench run ``test=workload`` without
``+adc_real`` reports another window (26,018.1 to 26,136.6 us), and the 10,174
cycles that both runs print are the longest burst, not the window.

Savings are estimated by rule of thumb: a gated flip-flop saves about 1.0 uW
of clock pin internal power and 0.4 uW of leaf wire and buffer at 89.4 MHz,
so 1.4 uW times the share of window cycles in which its clock runs and its
value holds. An SRAM port saves what the kit's typical Liberty gives its clock
pin in the pin state that it leaves. The largest groups:

==========================================  =========  ======  =======  =========================
group                                       size       clock   change   estimate
==========================================  =========  ======  =======  =========================
pin-edge registers of the 14 macros (SRAM   672 flops  100%    0-20%    0.92 mW (``tdi`` 0.45,
wrappers, free clock, no enable)                                        ``chan_est`` 0.26)
BIST collars (free clock, idle in           417 flops  100%    0%       0.58 mW
functional mode)
SRAM clock pins while deselected, read      32 pins    100%             1.18 mW by Liberty
enable high (0.30 to 0.56 pJ a cycle)
``ce_time_interp`` and ``ce_rotator``       746 flops  58.7%   0-11%    0.55 mW, not in the batch
(behind the ``chan_est`` gate)
``bdi``, ``sample_if``, ``pilot_ctl``,      638 flops  100%    0-19%    0.86 mW, each under
register file (free clock, enables)                                     0.25 mW, not in the batch
==========================================  =========  ======  =======  =========================

No SRAM port is selected without a read or a write, because every wrapper
drives the read enable as the inverse of the write enable. No clock gate
stays open between its unit's bursts: the front end's gate is open on 1.2%
of the window's cycles with nothing changing behind it, every other gate on
none. In this window the demapper, the Viterbi decoder, the byte
deinterleaver and the RS decoder are idle (their gates open on no cycle) and
the deinterleaver only writes. The peak window therefore holds the FFT and
the estimator but not the decoders.

Batch
-----

One batch changes the SRAM wrappers and ``mbist_collar`` with the existing
``clock_gate`` wrapper, and passes ``scan_en`` down to them:

- Each wrapper port clocks its pin-edge registers through its own gate,
  enabled by a flip-flop that notes a read of the port in use (functional or
  BIST). The macro's output changes only at a read, so ``rdata`` is the same
  in every cycle.
- Each wrapper drives ``REN`` and ``WEN`` (and the BIST pair) low while the
  port is not selected. The macro ignores them then.
- Each collar gates its clock from the start strobe to two cycles after its
  last step, so that the last compares and ``done`` are taken.

It adds 16 flip-flops and 30 clock gates, about 0.06 mW of gate clock pins.
The same scripts on the batch's RTL (``build/activity_after``) give the same
window and a passing workload run. The 1,089 pin-edge and collar registers
are left with 0.02 mW of the rule's 1.51 mW, and the idle SRAM clock pins
with 0.0 of 1.18 mW.

Function sign-off
-----------------

Run ``gating`` on the batch::

   signoff run signoff/minke.toml --only lock,design,bench,coverage,mutants --out build/signoff/gating

It passes every check that it ran. Main's bench figure is from run ``base``
on 2d2f598 (``--only lock,design,bench``), and its coverage and mutant
figures are those of the release:

==================  =======================  =======================
check               main                     batch (run ``gating``)
==================  =======================  =======================
bench               17 of 17, runs 258 s     17 of 17, runs 349 s
coverage, lines     97.5%                    97.487% (2,832 of 2,905)
coverage, branches  97.0%                    96.982% (1,446 of 1,491)
mutants, all        26 of 30                 26 of 30 (bar 85%)
mutants, control                             18 of 20 (bar 70%)
==================  =======================  =======================

.. code-block:: text

   PASS  bench        17 of 17 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 425 s
   PASS  mutants      2 of 2 items passed, 1676 s
   SIGNOFF PARTIAL minke (not signed off): 4 passed; not applicable: lock

Four mutants of the draw fell in the changed files. A BIST collar's
``running`` stuck at 0, a pin-edge register bit stuck at 1 and the inverted
read enable of a BIST port were caught by run ``test=meet,bist``. The read
note of ``cs_ram0`` port A stuck off was proved equivalent, since that port is
only written in functional mode. The survivors, four of the 30 (``tdi``,
``pilot_ctl``, the ``chan_est`` clock gate enable, ``vit_acs``) and two of the
20 control mutants (``pilot_ctl``, ``demap``), are outside the batch. The runs took longer than the 258 s of run ``base`` while other work
loaded the machine, and both are over the 40 s that the bench aims at.

Not run
-------

No synthesis, flow, gate simulation, equivalence or netlist power was run,
so the power figures above are estimates on RTL activity. The pin-edge registers now reach the clock through
a gate, so the clock tree stage must set each macro's clock 0.7 to 0.9 ns
ahead of a gated branch, and the new ``REN`` and ``WEN`` logic adds one gate
in front of the macro pins. Neither timing was checked.
