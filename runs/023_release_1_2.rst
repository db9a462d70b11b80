Run 023: release 1.2, make signoff with the release bars
========================================================

A clean clone of commit ``1652a12`` ran ``make signoff
SIGNOFF_OPTIONS=--release`` once, with an empty build folder. That rebuilt
every stage from synthesis to GDS and the hand-off views, ran the sign-off
command under its release bars, where any open item fails, and then ran the
project's checks. The run took 43 minutes, and its largest process held
14.2 GB at its peak. Excerpts are in ``runs/signoff/023_*.txt``.

Verdict::

   SIGNOFF PASS rtg: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

The ``record`` check ran this time and passed all 19 items, so every main
figure lies within 2% of those recorded in run 022. In fact they are equal.
The finished layout's DEF is identical byte for byte to run 022's, and so
are the hold table, the hold-buffer share and every line of the clock report
that run 022 had. Every
project check passed (``signoff_all: failed: none``).

What changed since release 1.1 (commit ``933cb41``):

- ``make signoff`` takes ``SIGNOFF_OPTIONS`` and fails unless the sign-off
  command prints SIGNOFF PASS. Release 1.1 had run the same steps one by
  one with ``--record`` instead.
- The clock report gives each tree's worst slew. The ring tree's root, which
  design review finding C4 put at 0.61 ns on run 013's layout, now reads
  0.249 ns at ss at the input of ``clkbuf_0_clk_ring``, and the ring
  registers' clock pins 0.129 ns.
- The hold stage's report names a cell without an output net instead of
  stopping on it.
- The simulator's options moved into the tool include, and the constraints
  give the reason for dropping the removal check on the reset pins. Neither
  changes a result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 022)
     - Release 1.2 (run 023)
   * - Sign-off verdict
     - PASS, 29 passed, ``record`` not applicable
     - PASS under the release bars, 30 passed
   * - Worst setup slack, worst hold slack (sign-off)
     - +0.099 ns, +0.132 ns
     - +0.099 ns, +0.132 ns
   * - clk_core skew ss / tt / ff
     - 0.581 / 0.365 / 0.260 ns
     - 0.581 / 0.365 / 0.260 ns
   * - Worst clock slew at ss in clk_core's tree, and in clk_ring's
     - not reported
     - 0.500 ns (``ck_line_1450/A``), 0.249 ns
   * - Hold table worst, hold-buffer share
     - +0.100 ns, 0.66%
     - +0.100 ns, 0.66%
   * - Power, IR drop on VPWR
     - 196.67 mW, 0.57%
     - 196.67 mW, 0.57%

The views' lines in ``runs/signoff/023_views.txt`` give the mean clock
arrivals that the hand-off constraints assume, the comparison of each
Liberty view with the routed timing (426 port checks a corner, none beyond
the 0.020 ns tolerance, at most 0.0043 ns apart) and the manifest.

Weak points:

- The skew at ss meets 0.6 ns with 0.019 ns to spare, less than the 0.07 ns
  by which one hub's routed arrival differed from its estimate in run 020.
- The SRAMs' timing and power rest on their typical-only views, so the
  figures that touch them are estimates.
- In ``shift`` the removal check on the reset pins rests on the tester
  keeping every reset released while it shifts. No testbench assertion or
  proof covered it in this run. Run 024 then timed it.
