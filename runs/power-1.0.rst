power-1.0: where release 1.0's peak power goes
==============================================

Release 1.0 draws 41.47 mW over the worst burst of the workload (bench run
``test=workload +adc_real``, typical corner, mode ``func``; run
``r8_release``). The chip was rebuilt with ``make route`` from a clean
checkout of commit 2d2f598, which holds 1.0's RTL and flow, and
``signoff run signoff/minke.toml --only power`` on it (run ``base_power``)
gave 41.471 mW again, with every figure of the power check equal to
``r8_release``'s. This record splits that figure by instance class.

``make power-table`` runs ``flow/scripts/power_report.tcl`` on the final
database with its SPEF, which classes every instance by walking each clock
from its port (pads, clock tree buffers with their level, clock delay cells,
clock gates and muxes) and then registers, macros, pads and logic, and
``scripts/power_breakdown.py``, which sums sign-off's own instance power
(``power/instances.tsv`` of the run) by those classes. The full table is
``power-1.0/breakdown.txt``::

   make power-table POWER_DB=build/minke/6_final.odb POWER_SPEF=build/minke/6_final.spef \
     POWER_RUN=build/signoff/base_power

The script fails on a table without its columns and on an empty sign-off
table, as seen on two spoiled copies.

Breakdown
---------

=================================================  =======  =========  ======
class                                              cells    mW         share
=================================================  =======  =========  ======
clock tree, 16x buffers, levels 1 to 8             169      2.03
clock tree, 16x buffers, levels 9 to 12            1,983    14.70
register delay cells on the clock (2x buffers      269      0.84
and 1x delay cells)
other tree cells (two 8x buffers, an inverter)     3        0.01
clock gates, clock muxes and clock pads            32       0.07
**clock network**                                  2,456    **17.64**  42.5%
registers (scan flip-flops, clock pin and data)    10,192   15.39      37.1%
macros (14 SRAMs)                                  14       4.24       10.2%
logic, buffers and hold cells                      80,765   3.39       8.2%
pads                                               70       0.82       2.0%
=================================================  =======  =========  ======

Within the clock network, the 16x buffers take 11.1 mW of internal power
and 5.6 mW of switching of their nets. The registers' clock pins hold
32.4 pF, which would take 4.17 mW of the network's switching if every one
switched every cycle; the gated branches switch less. Registers by unit:
``chan_est`` 5.92 mW (2,797 flip-flops), ``tdi`` 2.43 mW (1,466), ``fft``
1.71 mW (727), ``bdi`` 0.84 mW, ``viterbi`` 0.82 mW, ``pilot_ctl``
0.76 mW, ``spi_regs`` 0.62 mW, ``sample_if`` 0.57 mW, ``front_end``
0.52 mW and ``rs_dec`` 0.38 mW. An idle free-running flip-flop takes about
1.6 uW (``tdi``), a gated one that stays closed about 0.3 uW (``demap``).
Synthesis names its gates without their unit, so logic is not split by unit.
The macros are the four 512x32 SRAMs (1.99 mW), the five 2048x64 (1.06 mW),
the two 2-port 1024x32 (1.01 mW) and three small ones (0.17 mW).

Where 6.5 mW can come from
--------------------------

The estimates below were written before the layout of release 1.1 and are
checked by its own power run.

=========================================  ===============  ====================================
change                                     expected saving  basis
=========================================  ===============  ====================================
leaves of 2x and 4x in place of 16x, 8x    7 to 9 mW        the tree-stage power of both trees
buffers above them                                          with OpenSTA's default activity (36.2
                                                            against 18.3 mW, ``cts-4``)
no register delay cells: the macro         0.8 mW           their power above
offsets come from branches
pin-edge registers clocked only after a    0.9 mW           ``runs/gating`` (rule of thumb)
read
BIST collars gated outside a run           0.6 mW           ``runs/gating`` (rule of thumb)
SRAM read and write enables held low       1.2 mW           the kit's Liberty, ``runs/gating``
while deselected
data-path power recovery on the routed     not estimated    not done in this record
database
=========================================  ===============  ====================================

Global route of release 1.1's tree (flow run ``r11``) was then timed with
the flow's power report and ``base_power``'s activity on the pins whose
names both netlists share (``POWER_ACTIVITY``): 36.51 mW, against 42.42 mW
for release 1.0's global-route database by the same measure, which reads
41.65 mW on 1.0's final database against sign-off's 41.47 mW. The clock
network falls from 18.49 to 11.48 mW. This measure cannot see the RTL
batch's savings, since the new gates and the SRAM enables take activity that
1.0's netlist does not have.

The routed chip of flow run ``r11`` then draws 25.77 mW by the power check
(``runs/r11.rst``): the clock network 9.36 mW, the registers 11.29 mW and the
macros 0.85 mW.
