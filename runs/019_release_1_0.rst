Run 019: release 1.0 from a clean clone
=======================================

A clean clone of commit ``d5aec6d`` ran ``make signoff`` once, with an empty
build folder: synthesis, every layout stage to GDS and the hand-off views,
``signoff run signoff/rtg.toml``, then the project's checks. The ordinary
sign-off run was used, not ``--release``, because one item stays open in
``signoff/pending`` (clk_core's skew at ss). ``make signoff`` exited 2 after
2,324 s, because the project's clock report failed on that item. Excerpts
are in ``runs/signoff/019_*.txt``.

Verdict::

   SIGNOFF PASS rtg: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

``record`` passed here, so every recorded figure lies within 2% of run 018's
(``runs/signoff.csv``, not rewritten by this run). ``lock`` compared the
locked limits and passed.

The release rebuilt run 018's layout exactly: the routed database, the
hand-off netlist and the SPEF have the same SHA-256 as run 018's, and the
clock report, hold table and hold-buffer share are the same line for line.
The GDS differs from run 018's in its bytes. Sign-off's ``drc`` check found
no shape and no cell of the GDS that differs from the routed database. The manifest names commit ``d5aec6d``
for every hand-off file, with no uncommitted edits.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off command
     - ``SIGNOFF PASS rtg: 30 passed``
   * - Worst setup and hold slack, both modes (sign-off)
     - +0.164 ns and +0.092 ns
   * - Floorplan and scan check
     - every check passed
   * - Clock report
     - fails: clk_core skew 0.634 ns at ss against 0.6 ns; 0.398 ns at tt
       and 0.275 ns at ff pass, and every other figure passes
   * - Hold table
     - no miss, worst +0.104 ns (scan, ff, both modes)
   * - Hold-buffer share
     - 0.64% (782 cells, 7,122 um2), against 2%
   * - Equivalence
     - placed netlist equal to the RTL, and the hand-off netlist to the
       placed one, register by register
   * - Scan shift
     - 16 of 16 chains
   * - Four-state runs
     - workload and reset_ring pass

Every figure in the README's table that this run produces was compared
with it and agrees. Two rows come from earlier runs and were not measured
again: the starting utilization (run 007) and the echo-to-DAC latency
(run 009). CI (``make ci``) passed on the same commit in a separate clean
clone: 10 steps, none failed.

Not run or not met:

- clk_core's skew at ss misses the specification's 0.6 ns by 0.034 ns. The
  design is therefore not signed off, and ``--release`` was not run.
- The SRAMs' timing and power rest on their typical-only views, so the
  figures that touch them are estimates.
- The later netlists are proved against the placed one after the clock-gate
  copies are made in the placed netlist by script. That two latches of one
  cell on the same nets behave alike is taken by construction.
- ``flow/hold.tcl`` reports each hold buffer's end by following its output
  net, and would stop with an error on a cell that has no output pin; no
  such cell occurs, and the report was not changed.
