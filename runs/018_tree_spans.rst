Run 018: shorter spans and hub delay pairs in clk_core's tree
=============================================================

Run 017 left clk_core's skew at 0.918 ns at ss against the specification's
0.6 ns. A dump of every sink's arrival and driver chain at the clock-tree
stage (placement estimate, ss) named the two ends:

- The earliest sinks (1.74 ns) sat behind two clock-gate copies near the
  east pin. One copy's sinks already had 0.183 ns of slew, above the
  0.18 ns sink limit, so balancing rejected every smaller cell above it; the
  other's hub was already the smallest inverter that balancing may use.
- The latest sinks (2.50 to 2.62 ns) hung on leaves up to 1.27 mm from
  their line's last inverter, whose output slew was 0.445 ns. A line served
  leaves spread over up to 1,000 um, and a leaf hubs over 500 um.

Trials ran in separate build folders from the placed database of commit
``53d00b1`` through the clock-tree and repair stages, and were judged with
``make clock-report`` at ``4_2_cts_repair`` (placement estimate). Each row
changes the flow settings named, on top of the row it names.

.. list-table::
   :header-rows: 1

   * - Trial
     - Logic sinks at ss (ns)
     - clk_core skew ss / tt / ff (ns)
   * - Commit ``53d00b1`` (baseline)
     - 1.739 to 2.620
     - 0.882 / 0.548 / 0.418
   * - A: taps within 300 um of their hub, hubs within 350 um of their leaf
     - 1.781 to 2.563
     - 0.786 / 0.480 / 0.360
   * - B: A with six taps a hub
     - 1.810 to 2.624
     - 0.814 / 0.503 / 0.389
   * - C: A with six balancing passes
     - same as A
     - 0.786 / 0.480 / 0.360
   * - D: taps within 200 um, hubs within 250 um
     - 1.736 to 2.500
     - 0.765 / 0.530 / 0.401
   * - E: D with an inverter pair ahead of each hub still early
     - 1.754 to 2.500
     - 0.746 / 0.517 / 0.392
   * - F: E with leaves within 500 um of their line, and the pair allowed
       0.005 ns over the sinks' slew before it
     - 1.909 to 2.560
     - 0.651 / 0.410 / 0.301
   * - G: F with leaves within 350 um
     - 1.934 to 2.621
     - 0.701 / 0.496 / 0.380
   * - H: F with four inverters on lines over 1.6 mm
     - 1.905 to 2.723
     - 0.818 / 0.523 / 0.393
   * - I: F with four inverters on lines over 2.2 mm
     - 1.907 to 2.700
     - 0.793 / 0.490 / 0.367
   * - J: F with each line's second inverter at 0.59 of its length (in
       place of 0.5)
     - 1.920 to 2.562
     - 0.643 / 0.409 / 0.304
   * - K: F with it at 0.66 of the length
     - 1.906 to 2.556
     - 0.650 / 0.403 / 0.310

Trial F was kept (commit ``a35588d``). Its leaf groups of at most 500 um
give 47 lines in place of 37, and the pairs went ahead of three hubs. C shows
that balancing had converged; G loads the roots with 69 lines, and H and I
repeat run 016's result, since each extra ``clkinv_16`` costs more than the
wire that it saves. J and K move the second inverter of each line further
out; they gained under 0.01 ns and were not kept.

The flow of commit ``a35588d`` was then run to the hand-off views
(``make finish``), with the following routed results (clock report on the
extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure (routed, ss unless named)
     - Run 017
     - Run 018
   * - clk_core sinks
     - 1.790 to 2.708 ns
     - 1.949 to 2.583 ns
   * - DAC registers
     - 1.975 to 1.986 ns
     - 1.955 to 1.965 ns
   * - clk_core skew ss / tt / ff
     - 0.918 / 0.564 / 0.387 ns
     - 0.634 / 0.398 / 0.275 ns
   * - Setup and hold at the finish stage (the flow's own timing)
     - +0.042 / +0.124 ns
     - +0.137 / +0.104 ns

The skew at ss still misses 0.6 ns, by 0.034 ns.

Sign-off and project checks on the run-018 layout
-------------------------------------------------

``signoff run signoff/rtg.toml --record`` on the finished layout::

   SIGNOFF PASS rtg: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Worst setup slack, both modes (sign-off)
     - +0.109 ns
     - +0.164 ns
   * - Worst hold slack (sign-off)
     - +0.122 ns
     - +0.092 ns
   * - DAC port registers from clk_core's mean, ss (sign-off's clocks check)
     - 0.23 ns
     - 0.281 ns (limit 0.5 ns)
   * - Shift port registers from clk_shift's mean, ss
     - -
     - 0.459 ns (limit 1.2 ns)
   * - Power
     - 194.27 mW
     - 196.84 mW
   * - Static IR drop, VPWR / VGND
     - 0.43% / 0.16%
     - 0.55% / 0.21%
   * - Standard-cell area
     - 1,106,581 um2
     - 1,108,761 um2
   * - Hold table, worst
     - +0.096 ns (shift, ff)
     - +0.104 ns (scan, ff, both modes)
   * - Hold-buffer share
     - 0.77% (947 cells)
     - 0.64% (782 cells, 7,122 um2)

The project's checks on the same build: floorplan and scan check, hold
table, hold-buffer share, equivalence (RTL to placed to hand-off netlist),
scan shift through all 16 chains and the four-state runs pass. The clock
report fails on clk_core's skew at ss only (0.634 ns). Excerpts are in
``runs/signoff/018_*.txt``.
