route-7 and route-8: an antenna diode at an SRAM input
======================================================

Flow runs ``route-7`` and ``route-8`` are ``route-6`` with one more ECO stage
on the routed chip, ``eco_antenna``, which places an antenna diode beside a
listed macro input and routes that net again. Every stage up to
``eco_electrical`` was kept. ``eco_hold`` ran again with its output renamed
and added the same 350 delay cells (8 threads).

Cause
-----

The kit's antenna deck gives a net the credit of a diode once any diffusion
joins it, at whatever metal, and the router's check allows such a net a
ratio of 3,200 or more by the technology LEF. A gate is at risk, though, while the
lower metals are etched and before the metal that reaches the diffusion
exists. The project's check ``make own-antenna`` runs the deck in a build
copy that counts a diode only where the layers up to the one being judged
join it. The same deck copy, run by hand on the GDS of ``route-6`` (the chip
of sign-off runs ``r6_full`` and ``r6_release``) in 3,787 s and read by the
check's report reader, found one gate, at (2385.93, 2288.03 to 2290.61)
inside ``ce_ram0``:

.. code-block:: text

   own-antenna: Ant.b_Metal3, cumulative ratio 243.8, polygon: (2385.925,2288.025;...)
   own-antenna: FAIL 10 markers

The ten markers are the two poly shapes of that gate under rule Ant.b of
Metal3 to TopMetal2, with the cumulative ratio of 243.8 against 200. The
connectivity of the layout around the macro shows the gate on the net of
``A_ADDR[7]``. The router had laid 180 um of Metal3 (36 um2) from that pin
to a Metal4 drop towards its driver, 179 times the gate's 0.20 um2, on top of
64 times in Metal2.

``route-7`` put the diode beside ``A_BIST_ADDR[6]``, a neighbouring pin
chosen from the routes before the connectivity was read. Its marker stayed,
at the same 243.8. ``route-8`` puts it beside ``A_ADDR[7]``. The diode stands
18.7 um from the pin and joins the net on Metal3, the layer of the long run,
so the gate has the diode's protection from the Metal3 etch on.

Results
-------

=============================  ======================  ======================  ======================
item                           ``route-6``             ``route-7``             ``route-8``
=============================  ======================  ======================  ======================
diode                          none                    ``A_BIST_ADDR[6]``      ``A_ADDR[7]``
``own-antenna`` markers        10 (one gate, 243.8)    10 (the same gate)      none
hold ECO                       350 cells               350 cells               350 cells
sign-off                       ``r6_release`` PASS     ``r7_release`` PASS     ``r8_release`` PASS
=============================  ======================  ======================  ======================

The deck took 3,685 s on ``route-7`` and 3,940 s on ``route-8``. Its report
reader fails on a report with a marker, on one without the deck's rules and
on a cut-off report, and passes a clean one (``tests/cases/checks/antenna``).

The diode changes no figure of sign-off by more than 0.01%. Run
``r8_release`` gives the same slack in every mode and corner as ``r6_full``
(setup +0.623 ns in ``shift``, hold +0.097 ns at fast), the same power
(41.47 mW) and drop (VDD 0.278%), and the project's own checks give the same
results as on ``route-6``: utilization 53.11%, four-state, scan shift
(10,181 flip-flops), memory BIST (0x3FFF), pad table, views read-back and
current density (39.3% of the DC limit) pass, and the R8 clock-skew check
misses the same 4 of 32 pins. ``route-8/timing_agreement.txt``,
``route-8/worst_paths.txt`` and ``route-8/review.txt`` hold the timing of
the released chip.

``route-8`` was made in a copy of ``route-6``'s build folder, with the
commands of the ``eco_antenna``, stream-out, ``views``, ``review`` and
``timing-table`` recipes run one by one, since the stage runner's checksums
name the build folder.
