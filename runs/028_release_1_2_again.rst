Run 028: release 1.2 rebuilt and signed off beside the ECO
==========================================================

The frame lead ECO leaves release 1.2's sources, constraints and layout
scripts as they are, but its commits change shared files: the sign-off
settings moved into ``signoff/rtg.common.toml``, ``scripts/signoff_all.sh``
takes the configuration and checks as variables, the Makefile gained the ECO
targets and the functional constraints' reset comment was rewritten. This run
shows that ``make signoff`` still rebuilds and signs off release 1.2.

A clean clone of commit ``fa52bdb`` ran ``make signoff
SIGNOFF_OPTIONS=--release`` in 45 minutes, side by side with run 027. The
sign-off command gave ``SIGNOFF PASS rtg: 30 passed`` under its release bars,
with the ``record`` check comparing all 19 figures, and every project check
passed. The finished DEF is byte-identical to release 1.2's (MD5
``6bf6274f91368353dd2a607294f02eb6``), so every figure is run 023's. The
excerpt is ``runs/signoff/028_release_1_2_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 028
   * - Verdict
     - ``SIGNOFF PASS rtg: 30 passed``
     - ``SIGNOFF PASS rtg: 30 passed``
   * - Setup, hold
     - +0.099 ns, +0.132 ns
     - +0.099 ns, +0.132 ns
   * - clk_core skew, ss / tt / ff
     - 0.581 / 0.365 / 0.260 ns
     - 0.581 / 0.365 / 0.260 ns
   * - Hold table, worst
     - +0.100 ns
     - +0.100 ns
   * - Project checks
     - all passed
     - all passed, reset removal included
