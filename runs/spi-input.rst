spi-input: the SPI inputs timed from the falling edge
=====================================================

The SDC now times ``spi_mosi`` and ``spi_cs_n`` from the falling edge of
``spi_sclk`` (``-clock_fall``, 45 ns maximum, 0 ns minimum), where a mode 0
host launches them. That leaves 5 ns of the 100 ns period before the
sampling edge. Trial ``spi-input`` ran the RTL of release 1.1 with that SDC
through global routing in a build folder of its own (8 threads), once with
the flow of f04e27a and once with the bound described below.

Cause
-----

In ``shift`` and ``capture`` the same pins are timed from ``clk`` with a
minimum delay of 0, and the SPI registers are clocked there from the core
tree, 1.5 ns after the pin at the fast corner. The tree stage's test-mode
hold repair saw a capture hold miss of 3.0 ns and filled the SPI input paths
with delay cells. It sees no functional setup, so it left five
``sg13g2_dlygate4sd3_1`` in front of ``write_data[0]``:

::

   50.00   50.00   clock spi_sclk (fall edge)
   45.00   95.00 v input external delay
    0.96   96.20 v u_pad_spi_mosi/p2c (sg13g2_IOPadIn)
    1.20   97.40 v hold30882/X (sg13g2_dlygate4sd3_1)
   ...
  101.21           data arrival time
  101.24           data required time
    0.03           slack (MET)

Capture hold on the same path read +0.49 ns at the fast corner, so two of
the cells were not needed.

Fix
---

While the test modes' hold is repaired (tree and global-route stages, and
the hold ECO), the SPI input pins are bounded by their functional window,
6.0 ns from the pin to the data pin (``spi_input_window`` in the flow
settings): half the period less the 45 ns, plus the slow ``spi_sclk``
latency at the port registers (1.9 ns), less the uncertainty, with 0.6 ns
kept for routing. The bound lives only in the repair sessions and is not
part of the sign-off constraints.

Result at global route
----------------------

============================================  ==============  ==========
item (global-route parasitics)                f04e27a flow    bound
============================================  ==============  ==========
``func`` setup, worst ``spi_mosi`` path       +0.03 ns        +0.57 ns
``func`` recovery, ``spi_cs_n``               +1.20 ns        +1.19 ns
``capture`` hold, ``spi_mosi``, fast          +0.49 ns        +0.25 ns
``capture`` hold, ``spi_mosi``, slow                          +1.22 ns
``func`` output setup, ``spi_miso``           +0.10 ns
============================================  ==============  ==========

The capture hold of ``spi_cs_n`` into the select synchronizer reads -1.21 ns
at the fast corner in a session with the capture constraints alone. The
flow's stages before the hold ECO read the functional exception over it, as
on release 1.1, and the hold ECO, which drops that exception, mends it. Not
checked here: detailed routing, extracted parasitics and sign-off on this
trial, which carries the RTL of release 1.1.
