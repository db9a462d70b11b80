Run 022: release 1.1 from a clean clone, signed off
===================================================

A clean clone of commit ``933cb41`` (the tree of run 021, trial C) ran the
steps of ``make signoff`` once, with an empty build folder: ``make finish``
(synthesis, every layout stage, GDS and the hand-off views, 547 s), then
``signoff run signoff/rtg.toml --record``, then the project's checks
(``check-floorplan``, ``clock-report CLOCK_STAGE=6_1_finish``,
``hold-table``, ``hold-share``, ``equiv``, ``scan-sim``, ``four-state``).
The sign-off command ran with ``--record`` because the layout had changed
since run 018's recorded figures, so its ``record`` check is not applicable
here; the new figures are in ``runs/signoff.csv``. The whole run took
2,935 s. Excerpts are in ``runs/signoff/022_*.txt``.

Verdict::

   SIGNOFF PASS rtg: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

Every project check passed, the clock report included, so the design is
signed off. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 019)
     - Release 1.1 (run 022)
   * - Worst setup slack, both modes (sign-off)
     - +0.164 ns
     - +0.099 ns
   * - Worst hold slack (sign-off)
     - +0.092 ns
     - +0.132 ns
   * - clk_core skew ss / tt / ff (clock report)
     - 0.634 / 0.398 / 0.275 ns
     - 0.581 / 0.365 / 0.260 ns
   * - clk_core sinks at ss, DAC registers
     - 1.949 to 2.583 ns, 1.955 to 1.965 ns
     - 1.993 to 2.574 ns, 2.008 to 2.020 ns
   * - DAC port registers from clk_core's mean, ss (sign-off)
     - 0.281 ns
     - 0.263 ns (limit 0.5 ns)
   * - Hold table, worst
     - +0.104 ns
     - +0.100 ns (shift, ff, ``ring_out_data[6]``); +0.137 ns on
       crossing, macro and scan paths
   * - Hold-buffer share
     - 0.64% (782 cells)
     - 0.66% (817 cells, 7,277 um2)
   * - Power
     - 196.84 mW
     - 196.67 mW
   * - Static IR drop, VPWR / VGND
     - 0.55% / 0.21%
     - 0.57% / 0.21%

The layout and the clock report reproduce run 021's trial C exactly (the
same stage figures and clock report lines). CI (``make ci``) passed on commit
``af2dccf``, which differs from ``933cb41`` in records and the
specification only: 10 steps, none failed, in 10.6 minutes.

Not run or not met:

- The skew at ss meets 0.6 ns with 0.019 ns to spare, less than the 0.07 ns
  by which one hub's routed arrival differed from its estimate in run 020.
  A change to the placement can lose the margin.
- The DAC outputs keep 0.05 ns of setup slack at ss in the tree's estimate,
  half the margin of release 1.0, to let their registers sit later.
- The SRAMs' timing and power rest on their typical-only views, so the
  figures that touch them are estimates.
- The later netlists are proved against the placed one after the clock-gate
  copies are made in the placed netlist by script. That two latches of one
  cell on the same nets behave alike is taken by construction.
