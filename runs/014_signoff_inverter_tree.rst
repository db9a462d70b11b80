Run 014: whole sign-off of the run-013 layout
=============================================

``signoff run signoff/rtg.toml`` on the layout of run 013 (flow of commit
``7c513e5``, built from a fresh build folder), without ``--record``. The
pending list at its start still held the port-skew row, which was removed
after this run. Verdict lines, the hold table and the hold-buffer share are
in ``runs/signoff/014_*.txt``, and the clock report is
``runs/signoff/013_clock_report.txt``.

Verdict::

   SIGNOFF FAIL rtg (not signed off): 28 passed; failed: clocks, record;
   not applicable: frozen, rebuilt, levels, faults

What failed:

- ``clocks``: clock-pin slew at tt, 159.76 ps against 150 ps on 12 of
  12,374 pins, in both modes (worst
  ``u_target[2].u_synth.sum_sample_q[1]$_DFF_P_/CLK``). The pins sit behind
  clock-gate copies (``sdlclkp_4``, the largest size) that drive six sinks
  spread over up to 150 um. Their slew at ss was 0.26 ns in the routed
  timing, and the tree's balancing checks the sink slew only for the cells
  that it resizes. The third failing item is the pending port-skew row,
  which sign-off reports as no longer failing. The row is gone.
- ``record``: power (185.96 mW) and timed endpoints (58,535) differ from the
  figures recorded for run 009 (193.37 mW, 57,179). The layout changed, and
  this run was not made with ``--record``.

Passed, among the 28: slack, electrical (no slew miss, after the slew limit
of run 013), corners, parasitics, power, ir, routing, drc, lvs, antenna,
equiv, rtl, gatesim, crossings, structure.

Project checks on the same layout gave these results:

- hold table: worst +0.142 ns (ff, scan path)
- hold-buffer share: 0.89% of standard-cell area (1,074 cells), against 2%
- clk_core skew at ss: 0.916 ns against 0.6 ns (open)

Equivalence, scan shift and four-state runs were not rerun on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 014
   * - Worst setup slack (sign-off)
     - +0.062 ns
     - +0.154 ns
   * - Worst hold slack (sign-off)
     - +0.046 ns
     - +0.133 ns
   * - clk_core skew at ss
     - 1.76 ns
     - 0.916 ns
   * - Hold-buffer share
     - 1.71%
     - 0.89%
   * - Power
     - 193.37 mW
     - 185.96 mW

Run 015 (its own record) then gave the clock-gate copies at most four sinks.
