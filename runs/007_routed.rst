Run 007: the first complete layout
==================================

This run took the placement by region of run 006 through every stage to GDS
(commit ``080d32d``, ``make route finish``, 6 threads, detailed routing on 8).
Two changes cleared the global route: a soft blockage under the west table
keeps logic out of the north channel where the top store row's write pins
meet the north band's traffic, and the global route holds back no tracks.
With the flow's earlier adjustments (0.45, 0.35, 0.1, 0.1) the same placement
overflowed by 5,582 tracks, with 0.2 on met1 and met2 by 477, and with none
by 1 track at one gcell under the west table, which the blockage removed. The
detailed router needs no held-back capacity here (run 004).

.. code-block:: text

   4_2_cts_repair       cells  151793  area   1100068.8 um2  wns    0.207 ns  tns      0.000 ns
   5_1_hold             cells  153618  area   1117161.4 um2  wns    0.001 ns  hold   -0.247 ns
   5_2_global_route     cells  156610  area   1150265.7 um2  wns   -0.494 ns  hold    0.037 ns
   global_route: global_route after repair left no overflow
   detail_route: 0 router violations, 0 antenna violations, 0 wiring faults
   6_1_finish           cells  156677  area   1150490.9 um2  wns   -0.117 ns  tns   -0.779 ns  hold 0.068 ns

The slack figures are the flow's own, from its extraction, with both modes
and the slow and fast corners loaded.

Clock trees
-----------

``make clock-report CLOCK_STAGE=6_1_finish``, insertion min / mean / max in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core (11,093 sinks)
     - 1.84 / 3.25 / 3.59, skew 1.76
     - 1.05 / 1.88 / 2.13, skew 1.08
     - 0.72 / 1.31 / 1.52, skew 0.80
   * - clk_core without the DAC registers, skew
     - 0.50
     - 0.40
     - 0.35
   * - clk_echo
     - 0.85, skew 0.005
     - 0.50, skew 0.004
     - 0.35, skew 0.003
   * - clk_cal
     - 1.17, skew 0.010
     - 0.69, skew 0.007
     - 0.48, skew 0.007
   * - clk_ring
     - 1.18, skew 0.005
     - 0.69, skew 0.005
     - 0.48, skew 0.004

clk_core's insertion is inside 4.5 ns at every corner, but its skew misses
0.6 ns at every corner because of the early DAC leaves (run 006). clk_echo and
clk_cal meet their 3.5 ns and 0.5 ns targets.

Hold
----

``make hold-table`` (worst hold slack in ns, extracted with the kit's
Calibre-derived rules):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Crossing
     - Macro
     - Scan
     - Overall
   * - func
     - ss
     - 0.677
     - 0.640
     - 0.501
     - 0.310
   * - shift
     - ss
     - 0.640
     - 0.640
     - 0.501
     - -0.350
   * - func
     - tt
     - 0.291
     - 0.285
     - 0.241
     - 0.241
   * - shift
     - tt
     - 0.177
     - 0.285
     - 0.241
     - 0.164
   * - func
     - ff
     - 0.152
     - 0.164
     - 0.112
     - 0.112
   * - shift
     - ff
     - 0.068
     - 0.164
     - 0.112
     - 0.068

Every crossing, macro and scan path holds in both modes at every corner. The
one miss, shift mode at ss on the DAC outputs, was read wrongly: the script
read the constraints before the parasitics, so the port delays taken from
clk_shift's mean arrival counted from the unextracted tree. Run 009 found and
corrected this, and sign-off's timing read these paths at +0.34 ns.

``make hold-share``: 2,095 hold buffers of 18,867 um2 against a budget of
21,917 um2 (2% of 1,095,845 um2 of standard cells), a share of 1.72%, inside
the budget. The short trees of run 006 cut the shift-mode crossing padding
that made run 004 fail at 2.08%.

``make check-floorplan`` passed every check: die 6.326 mm2, macro
orientations, halos, column gap, pin sides, 16 chains (13, 1, 1, 1) holding
all 12,374 scan flops, none ending on a synchronizer's first stage.
