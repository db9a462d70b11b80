Run 034: main after release 2.0, rebuilt on a replaced machine
==============================================================

After release 2.0 (commit ``b792877``), main gained three changes that are
not documents:

- the clock-tree stage moves late hubs and late taps to earlier drivers with
  one procedure, in place of two copies of the same loop;
- the gating test builds its twelve watches on macro ports from one macro;
- the four-state, gating and queue runs share one script for the kit's
  models, the input check and the RTL copy. The four-state run now fails on
  a missing RTL file, model or bench; it was run once on each to see it fail.

The machine that built release 2.0 was replaced, and ``build/`` began
empty. On commit ``6cfd65c``:

- ``make finish`` rebuilt every stage from synthesis in 16 minutes. The
  finished DEF is byte for byte release 2.0's (MD5
  ``0a90d7840ce07782213e8fd4a70cf756``), so the procedure leaves the tree
  unchanged and the layout rebuilds on this machine.
- ``make signoff SIGNOFF_OPTIONS=--release`` then ran on that layout. The
  sign-off command gave ``SIGNOFF PASS rtg: 30 passed`` under its release
  bars, with the power goal and the ``record`` check, and every project
  check passed, the gating test among them. Its figures line is run 033's
  to the last digit, and its verdicts are run 033's in another order.
  It took 77 minutes, against 38 for run 033: its checks ended two to
  three times later than there (the last, DRC, 74 minutes in, against 26),
  and CI ran beside it for the first 26 minutes. Verdict lines are in
  ``runs/signoff/034_main_signoff.txt``.
- CI (``bash .ci/run`` with an empty ``HOME``) ran in a clean clone of the
  same commit, beside the sign-off. It passed its 15 steps in about 26
  minutes, the layout flow taking 15 of them (``runs/signoff/034_ci.txt``).

The gating test printed the same 72 gate lines before and after its change,
and its self-check caught all five faulty designs. The queue test and its
self-check and the four-state runs passed as before.

Nothing here changes a figure of release 2.0. Later commits change only
documents and records.
