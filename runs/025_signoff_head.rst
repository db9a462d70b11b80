Run 025: make signoff with the reset removal check
==================================================

Run 024 added the reset removal check to ``make signoff`` after release 1.2.
To show that the whole target still passes from a clean checkout, a clean
clone of commit ``7c11ccf`` ran ``make signoff SIGNOFF_OPTIONS=--release``
once, with an empty build folder. It took 44 minutes, and its largest
process held 14.2 GB at its peak.

Verdict::

   SIGNOFF PASS rtg: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

Every project check passed (``signoff_all: failed: none``), the reset
removal check included. The finished layout's DEF is identical byte for
byte to that of runs 022 and 023, and the hold table and the reset removal
report are identical to those of runs 023 and 024. The verdict lines and
the project checks' summary lines are in
``runs/signoff/025_signoff_and_checks.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (release 1.2)
     - Run 025
   * - Sign-off verdict, release bars
     - PASS, 30 passed
     - PASS, 30 passed
   * - clk_core skew ss / tt / ff
     - 0.581 / 0.365 / 0.260 ns
     - 0.581 / 0.365 / 0.260 ns
   * - Hold-buffer share
     - 0.66%
     - 0.66%
   * - Reset removal, worst end but the synchronizers
     - +0.375 ns at ff in ``shift`` (run 024)
     - +0.375 ns at ff in ``shift``

Nothing was left out of this run. The weak points of run 023 stand.
