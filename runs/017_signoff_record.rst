Run 017: whole sign-off of the four-sink gate copies, recorded
==============================================================

The flow of commit ``53d00b1`` (tree of run 015), built by ``make finish``
from an empty build folder at commit ``f451a02``, which changes only
records. ``signoff run signoff/rtg.toml --record`` then ran on the finished
layout, and the project's checks ran on the same build: floorplan and scan
check, clock report, hold table, hold-buffer share, equivalence, scan shift
and four-state runs. Excerpts are in ``runs/signoff/017_*.txt``.

Verdict::

   SIGNOFF PASS rtg: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

``record`` is not applicable in a ``--record`` run. The run wrote its 17
figures to ``runs/signoff.csv``. The layout reproduced run 015's clock
figures exactly (clk_core skew 0.918 / 0.564 / 0.387 ns at ss / tt / ff).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (recorded)
     - Run 017
   * - Worst setup slack, both modes
     - +0.062 ns
     - +0.109 ns
   * - Worst hold slack, both modes and all corners
     - +0.046 ns
     - +0.122 ns
   * - Power
     - 193.37 mW
     - 194.27 mW
   * - Timed endpoints
     - 57,179
     - 60,032
   * - Standard-cell area
     - 1,096,650 um2
     - 1,106,580 um2
   * - Hold table, worst
     - +0.014 ns (shift, ss)
     - +0.096 ns (shift, ff, ``ring_out_data[6]``)
   * - Hold-buffer share
     - 1.71% (2,095 cells)
     - 0.77% (947 cells, 8,534 um2)
   * - clk_core skew at ss, DAC registers counted
     - 1.76 ns
     - 0.918 ns (0.6 ns target, open)

Project checks:

- ``make check-floorplan``: every check passed.
- ``make clock-report CLOCK_STAGE=6_1_finish``: clk_core skew at ss fails
  (0.918 ns against 0.6 ns). Every other figure passes.
- ``make hold-table``: no miss. The crossing, macro and scan rows are the
  same in both modes at each corner. Hold slack does not depend on the
  period, and each group's worst path lies inside one domain, whose tree is
  the same in both modes. The rows that differ are the overall ones at tt
  and ff, where shift's worst path ends at a ring output port
  (``ring_out_data[6]``, +0.096 ns at ff), and the paths between domains,
  which only shift times (worst 0.330 ns at ff).
- ``make hold-share``: 0.77% of standard-cell area, against 2%.
- ``make equiv``: the placed netlist equals the RTL, and the hand-off
  netlist the placed one, register by register. The second proof first had
  no answer: 1,550 clock-gate copies found no partner (the CI failure of the
  previous landing). Commit ``39c771b`` makes the later netlist's copies in
  the placed one before the proof; it then passed in 2 s. A copy whose
  enable was tied to another net made the proof fail.
- ``make scan-sim``: all 16 chains shift.
- ``make four-state``: no control output unknown after reset in either run.

Still open: clk_core's skew at ss, with the pending row's figures unchanged
(the layout is the same as run 015's).
