Run 003: trial clock tree and the first own tree
================================================

Design-review finding R6 asks for a trial tree on the first placement, with
clk_core's insertion and skew and the DAC output slack at ss.

Trial tree
----------

The tree builder alone on the placed design of run 002 (``make cts-trial``):

.. code-block:: text

   clk_core  9616 registers, insertion 5.60 to 5.68 ns, mean 5.62 ns
   DAC clock arrival       5.61 ns (target 2.0 ns)
   DAC output slack        -4.637 ns

The correlator's clock gate drives 1,446 registers spread over most of the
core, and its subtree added 2.46 ns after the gate. The builder padded every
other branch to match, so the tree had 16 to 20 levels and 1,152 buffers, and
its second level sat in the middle of the die, so the DAC registers beside
the pin were clocked through the die's centre. Some DAC registers had also
been placed 850 um from their pins.

Own tree
--------

``flow/cts.tcl`` then built clk_core by script: the DAC registers moved beside
their pins, each clock gate copied at its taps (groups of at most 180 sinks
within 350 um), 59 clkbuf_16 hubs on a 450 um grid fed by repeater lines from
the pin along the channels between the macros, leaves built by the tree
builder on the tap nets, and taps brought within 0.45 ns of the latest sink.
``make clock-report`` on ``4_2_cts_repair``:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core insertion (limit 4.5 ns)
     - 1.83 / 3.37 / 3.72
     - 1.04 / 1.97 / 2.23
     - 0.72 / 1.37 / 1.59
   * - clk_core skew (limit 0.6 ns)
     - 1.89
     - 1.19
     - 0.87
   * - clk_core skew without the DAC registers
     - 0.56
     - 0.45
     - 0.38
   * - clk_echo insertion, skew
     - 1.71, 0.015
     - 0.99, 0.008
     - 0.69, 0.006
   * - clk_cal insertion, skew
     - 1.65, 0.012
     - 0.95, 0.022
     - 0.66, 0.026

Insertion is given as min / mean / max in ns. Setup at ss after repair had a
WNS of +0.206 ns, with the DAC outputs the worst paths. They meet only because
the 97 DAC registers sit on deliberately early leaves, 1.53 ns before the
mean, so clk_core's skew misses the 0.6 ns target and sign-off's check of
port registers against the mean will fail.

At ss a trunk line costs about 0.55 ns per mm, the pin and root 0.5 ns, and
a hub's fan-out down to the registers 1.3 to 1.5 ns. The farthest sinks lie
2.5 to 2.9 mm of line from the pin, because the placement of run 002 spreads
clk_core's registers over the whole core (1,339 in the west band), so the
latest sink cannot come below about 3.5 ns, and a balanced tree puts the DAC
registers about 1.1 ns late. clk_echo and clk_cal are slower than the planned
0.9 ns because their input registers were placed about 1 mm from their pins.

The next attempt compacts the placement by region, so that clk_core's
registers lie in the east and north bands near the pin (run 006).
