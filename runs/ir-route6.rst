ir-route6: static IR drop and current density of route-6
=========================================================

The full sign-off run ``r6_full`` analysed the routed chip of ``route-6``
with the power of bench run ``test=workload +adc_real`` in mode ``func`` at
the typical corner (1.20 V, 25 C), counted over the same burst window as in
``ir-route5`` (54,259.2 us to 54,374.9 us of the run). Both checks pass.

.. code-block:: text

   power      5 of 5 items passed, 41.47 mW over the window
   solver     40.6 mW on each rail's total (33.83 mA)
   ir         2 of 2 items passed
   VDD        worst drop 3.34 mV, 0.278% (at most 1.6), at (2173.44, 2249.10)
   VSS        worst drop 2.78 mV, 0.232% (at most 1.6), at (1622.88, 2010.96)

At 1.25 times the peak the drop is at most 0.35% against 2%. The maps
(``ir-route6/VDD.png`` and ``VSS.png``) show the drop worst in the logic band
between the inner macro rows, farthest from the bond pads, as on ``route-5``.

The project's current-density check (``make own-current-density
CURRENT_DIR=build/signoff/r6_full/ir``) passes. The worst figure is 39.3% of
the DC limit at 1.25 times the peak, on Metal1 cell rails held to their
minimum width of 0.16 um. The grid's Metal1 straps reach 16.9%, and every
other layer and via stays under 9% (TopMetal1 8.5%). Each rail's six pads
carry 33.86 mA against the rail's 33.83 mA:

======  ========================  =====  ==========  ====================
rail    pad                       side   current     at 1.25 times peak
======  ========================  =====  ==========  ====================
VDD     ``IO_BOND_u_pad_vdd_e0``  east   10.68 mA    13.35 mA
VDD     ``IO_BOND_u_pad_vdd_e1``  east   9.02 mA     11.28 mA
VDD     ``IO_BOND_u_pad_vdd_w0``  west   7.12 mA     8.90 mA
VDD     ``IO_BOND_u_pad_vdd_n0``  north  3.60 mA     4.50 mA
VDD     ``IO_BOND_u_pad_vdd_n1``  north  1.73 mA     2.17 mA
VDD     ``IO_BOND_u_pad_vdd_s0``  south  1.70 mA     2.13 mA
VSS     ``IO_BOND_u_pad_vss_e0``  east   11.55 mA    14.44 mA
VSS     ``IO_BOND_u_pad_vss_e1``  east   9.48 mA     11.85 mA
VSS     ``IO_BOND_u_pad_vss_w0``  west   7.26 mA     9.08 mA
VSS     ``IO_BOND_u_pad_vss_n0``  north  2.77 mA     3.46 mA
VSS     ``IO_BOND_u_pad_vss_n1``  north  2.19 mA     2.74 mA
VSS     ``IO_BOND_u_pad_vss_s0``  south  0.61 mA     0.76 mA
======  ========================  =====  ==========  ====================

Power by unit over the window, from ``r6_full``'s instance power (41.47 mW in
all): the clock tree 16.5 mW (39.9%), ``u_chan_est`` 7.5 mW, ``u_tdi``
3.5 mW, ``u_fft`` 3.2 mW, ``u_pilot_ctl`` 0.77 mW with the TMCC turn, and
6.2% in cells that synthesis named without their unit. The maps and the
table are redrawn by::

   python3 scripts/ir_map.py build/signoff/r6_full/ir --die 0 0 3697.92 3697.92 \
     --title ", route-6, run r6_full" --instances build/signoff/r6_full/power/instances.tsv \
     --out runs/ir-route6

Current density by layer at 1.25 times the peak, from the same check, with
the worst item of each layer (width of a wire or number of cuts of a via,
and its place in um):

===============  =========  =========  ==========  =========  ==========================
layer            items      worst mA   width/cuts  DC limit   worst item at
===============  =========  =========  ==========  =========  ==========================
Metal1 straps    961,826    0.0742     0.44 um     16.9%      VSS (3333.53, 2041.20)
Metal1 cells     93,846     0.0629     0.16 um     39.3%      VDD (3244.46, 1697.22)
Via1             14,741     0.0370     10 cuts     0.9%       VDD (1172.09, 2710.26)
Metal2           43,154     0.0090     0.29 um     1.6%       VDD (3235.21, 2007.18)
Via2             14,741     0.0370     10 cuts     0.9%       VDD (1172.09, 2710.26)
Metal3           58,408     1.6725     18.00 um    4.6%       VDD (3388.00, 920.00)
Via3             14,741     0.0370     10 cuts     0.9%       VDD (1172.09, 2710.26)
Metal4           72,504     1.4700     15.80 um    4.7%       VDD (3409.10, 920.00)
Via4             43,721     0.0370     10 cuts     0.9%       VDD (1172.09, 2710.26)
Metal5           100,700    1.6725     18.00 um    4.6%       VDD (3408.00, 920.00)
TopVia1          18,322     0.1853     11 cuts     1.2%       VDD (3235.00, 476.96)
TopMetal1        22,036     2.5650     2.00 um     8.5%       VDD (289.00, 3375.00)
TopVia2          2,521      3.3950     25 cuts     1.4%       VSS (350.00, 352.88)
TopMetal2        21,800     3.3950     10.00 um    2.1%       VSS (351.96, 352.88)
===============  =========  =========  ==========  =========  ==========================

The bar is 70% of each layer's DC limit, so the worst item, a Metal1 cell
rail at its minimum width, has 30.7 points to spare.

The grid needs no change: 83% of the drop limit and 44% of the current
density allowance are left. Not checked: glitch power (the activity comes
from a simulation without cell delays), other corners than typical, dynamic
drop, the bond wires and the package, and the IOVDD and IOVSS rails.
