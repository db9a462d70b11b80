Run 006: placement by region, the third attempt at clk_core's tree
==================================================================

Runs 003 and 005 showed that clk_core's latest sinks lie 2.5 to 2.9 mm of
line from the pin, because the placer spreads the registers over the whole
core. This run placed each register in its plan region (east band, west band,
north band, read channels) and let other logic follow where its neighbours
agreed, with inclusive regions during global placement only and a density of
0.7 (commit ``2d90cf1``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Placed WNS / TNS (ns)
     - Outcome
   * - No regions, density 0.5 (run 002 after the RTL fixes)
     - -0.654 / -8.9
     - baseline
   * - Exclusive fences, all logic by vote
     - -6.82 / -1,350
     - rejected: the trajectory-to-replay logic split between two regions
   * - Inclusive regions, registers only
     - -5.51 / -1,767
     - rejected: 25,000 extra buffers
   * - Inclusive regions, registers and agreed logic
     - -1.554 / -126.7
     - kept
   * - As above, north band east of the west table
     - -4.91 / -972
     - rejected: global-route overflow 21,064

The kept variant put 3,292 of clk_core's registers within 750 um of the pin
(1,942 before), and the tree of run 003, rebuilt on it, gave at ss:

.. code-block:: text

   clk_core insertion 1.841 / 3.370 / 3.766 ns, skew 1.925 ns (0.559 without the DAC registers)
   DAC registers 1.84 ns, -1.53 ns from the mean
   clk_echo 0.884 ns, clk_cal 1.199 ns
   setup WNS +0.192 ns, DAC output slack +0.223 ns

The short trees improved (clk_echo meets the plan's 0.9 ns), but clk_core did
not. Its latest sinks are the read registers beside the west stores' read
data pins, at the west end of the read channels (about x 212, y 560 um),
which the floorplan fixes at 1,914 + 926 um, about 2.9 mm of line from the
pin. On the latest path the root takes 0.37 ns, two line stages 0.48 and 0.74
ns and a hub 0.65 ns. A clkbuf_16 stage driving 1.25 mm costs 0.5 to 0.75 ns
with a fixed part of about 0.28 ns, so shorter stages do not help. The best
latest sink is then about 0.5 + 2.9 x 0.5 + 0.85 = 2.8 ns, while the DAC
registers need their clock by about 2.07 ns, so the skew cannot come below
about 0.7 ns, over the 0.6 ns target, and the DAC registers sit at least
0.6 ns before a mean that lies near the latest sink, outside sign-off's
window of 0.5 ns for port registers with macros.

Three attempts (the tree builder alone, the own trunk-and-hub tree, and the
tree on a placement by region) have now missed clk_core's skew target and
the DAC registers' place near the mean. The item stays open in
``signoff/pending`` with its best figure and this cause. What would close it
lies outside the block's own freedom: a DAC port that forwards clk_core with
its data, so that the insertion delay cancels, or a smaller output budget
than the requirements' 6.5 ns.

Global routing of this placement overflowed by 5,582 tracks, most of them
horizontal in the north channel under the west table, which now carries the
north band's logic and the top store row's write data (run 007).
