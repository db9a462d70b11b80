Run 043: the room behind the spare-reach miss
=============================================

Release 3.1's spare reach is open: ``make spare-reach`` finds 10 flip-flops
150 to 165 um from the nearest cluster's centre (run 042). This run asks
whether the ECO left nearer room unused, or whether release 3.0's layout has
none. ``scripts/spare_reach.py`` (commit ``6fcd654``) gained a survey of the
start layout: for each register beyond the reach, the nearest free place
wide enough for the widest spare cell, counting fill and decap cells as free
and every other cell, the gaps between rows and the flow's 10 um halo round
each macro as taken, the same rules by which the ECO stage finds room. It
also gives each spare master's own reach and the clusters' extent, for
information; the verdict still rests on the clusters' centres.

``make spare-reach`` ran on the ECO layout whose DEF is byte for byte run
042's (MD5 ``f0279d33...``), with release 3.0's finished DEF
(``6ebd0d3e...``) as the start. Its output is in
``runs/signoff/043_spare_reach.txt``:

.. code-block:: text

   spare_reach: registers beyond 150 um: 10
   spare_reach: cluster extent: 44 of 156 clusters span more than 40 um
   spare_reach: reach of sky130_fd_sc_hd__sdfrtp_1 alone (information): worst u_dac_tx.dac_data\[46\]$_DFF_PP0_ 169.32 um, 16 registers beyond 150 um
   spare_reach: room survey: 0 of 10 registers beyond the limit had room for sky130_fd_sc_hd__sdfrtp_1 within 150 um in the start layout; nearest room for the others 151.74 to 169.32 um
   spare_reach: FAIL: 10 of 12522 registers lie beyond 150 um of every spare cluster

What it shows
-------------

- No spare flip-flop can stand within 150 um of the 10 registers without
  moving a placed cell. ``sdfrtp_1`` needs 25 free sites in a row, the tap
  cells cut every row into runs of at most 29, and round the DAC register
  column the logic leaves only shorter runs. The nearest run of 25 sites
  lies 151.7 um (``dac_data[49]``) to 169.3 um (``dac_data[46]``) from
  them. The earlier text, that no run of 11 sites lay nearer, was wrong:
  runs of 11 sites lie 126 to 137 um away, and the ECO placed clusters'
  gate runs there.
- The ECO's spare flip-flop nearest ``dac_data[46]`` stands 169.32 um from
  it, exactly at the survey's bound, so the stage used the nearest room.
- 44 of the 156 clusters span more than 40 um, the widest 120 um (cluster
  147, west of the DAC column), because each of a cluster's four runs takes
  the free room nearest its tie cell, which in crowded regions lies far
  off. The centre of such a cluster stands away from some of its cells.
  Measured from each spare master alone, the worst reach is 169.3 um for
  ``sdfrtp_1`` (16 registers beyond 150 um), 165.0 um for ``mux2_1`` (22),
  162.2 um for ``xor2_1`` (20), 160.2 um for ``buf_2`` (18), 151.2 um for
  ``inv_2`` (2) and 150.5 um for ``nor2_1`` (1); ``nand2_1`` and the tie
  cells reach every register within 150 um. This is a weakness of the
  cluster placement, listed here and in the integration notes.

The spare reach stays open. Within the ECO's rule that no placed cell moves
or is resized, the 150 um target cannot be met for these registers; a
later change that may move base-layer cells could make room beside the DAC
column.

The check's tests (``make spare-reach-test``, 29 cases) add seven cases for
the survey: unused room next to a register is found, and a mutant that
counted fill cells as taken failed that case; a macro and its halo are
counted as taken; the survey refuses to run without a halo, and fails on a
start layout without rows, with an unreadable row, with unevenly spaced
rows and with a cell missing from the LEF.

CI (``.ci/run`` with an empty ``HOME``) passed 24 steps in 19 minutes in a
clean clone of ``96def17``, which holds the corrected specification patch
and ``tb/pending`` row (``runs/signoff/043_ci.txt``). The clone rebuilt both
layouts byte for byte (DEF MD5 ``6ebd0d3e...`` and ``f0279d33...``), and
its spare-reach step gave the same survey and ended open, as listed.
