Run 033: release 2.0 signed off from a clean clone, and CI
==========================================================

A clean clone of commit ``b792877``, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_OPTIONS=--release``. It rebuilt every
stage from synthesis, ran the sign-off command under its release bars and
then the project's checks. It took 38 minutes.

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rtg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff_all: rtg: failed: none

The finished DEF is byte for byte run 032's (MD5
``0a90d7840ce07782213e8fd4a70cf756``), so every figure of run 032 holds for
this layout, and the ``record`` check compared the 19 recorded figures. The
power goal reads 167.3 mW against at most 170 mW. The project's checks
passed: floorplan and scan targets, the clock report at every corner, the
hold table, the hold-buffer share, reset removal, equivalence, the shift
through all 16 scan chains, the four-state runs and the gating test.
``runs/signoff/033_release_2_0_signoff.txt`` holds the verdict lines.

CI (``bash .ci/run`` with an empty ``HOME``) ran in another clean clone of
the same commit beside the sign-off. It passed its 15 steps, the gating and
queue-depth tests with their self-checks among them, in about 13 minutes
(``runs/signoff/033_ci.txt``). In that clone the sign-off command finds no
locked files beside the project, so its ``lock`` check had nothing to
compare there. The sign-off run above compared them.

Later commits change only documents and records.
