Run 038: release run of release 3.0, whose log was lost
=======================================================

Release 3.0's candidate is commit ``f8232b2``: the layout of run 037 with
both configurations' recorded figures in ``runs/signoff.csv``. This run is
its first release run. The machine that ran it was replaced before its
record was written, and the sign-off log went with it. What survives is
the CI excerpt, ``runs/signoff/038_ci.txt``, which was written before the
machine went. What follows on the sign-off is taken from the notes kept
while it ran, not from a log in the repository. Run 039 repeated the
release run on the replaced machine, and its log excerpts are committed.

What ran
--------

- A clean clone of the repository under the project's root, cloned at
  ``21bee7b`` and fast-forwarded to ``f8232b2`` before its sign-off began.
  The two commits differ only in ``runs/signoff.csv`` and one excerpt; no
  stage's inputs changed, so no stage ran again.
- ``make finish``, then ``make signoff SIGNOFF_OPTIONS=--release``, from
  20:57 to 23:25.
- CI (``bash .ci/run`` with an empty ``HOME``) in another clean clone of
  ``f8232b2``, beside the sign-off, from 20:50 to 21:19.

What it gave
------------

From the notes, not from a kept log:

- The finished DEF was byte for byte that of run 037 (MD5
  ``6ebd0d3e3c36bddb9639bb14da69abc4``).
- The 100 MHz configuration: ``SIGNOFF PASS rtg: 30 passed`` under the
  release bars, with the ``record`` check (19 of 19) and the goals (4 of 4);
  DRC took 4,670 s and LVS 2,563 s.
- The 110 MHz configuration ran without the release bars, because it has a
  row in ``tb/pending``, and ended open on the DAC outputs, as the release
  requires. Its exact verdict line was not kept.
- Every project check passed, and ``make signoff`` ended with exit status
  0.
- CI passed its 17 steps in about 29 minutes (excerpt kept).

Because the sign-off lines themselves were lost, the README does not rest
release 3.0's verdict on this run alone; run 039 gives it with its
excerpts.
