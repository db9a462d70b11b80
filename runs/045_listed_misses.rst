Run 045: listed misses cover only themselves
============================================

The slack gate, the spare reach and ``make signoff`` took a row of
``tb/pending`` as cover for every miss of its check. The gate read only the
last routed stage's line of ``build/rtg/reports/stages.txt`` and passed any
negative setup or hold slack while a row began ``rtg_110:slack``. Because the
flow times the layout at 9.09 ns, where the listed DAC miss is always there,
the row was always there too, and the gate could not fail on routed slack.
``make signoff`` counted any failure of a project check as open when a row of
its name stood, and CI's spare-reach step passed on any failure of that
check while its row stood.

Commit ``4ff15fd`` restores them. The machine was new, so the run began with
a CI run of ``f5c130a`` in the working tree, which rebuilt the finished DEFs
of releases 3.0, 3.1 and 3.2 byte for byte (``6ebd0d3e...``, ``f0279d33...``
and ``d58ee9ff...``). Every check below ran on those builds.

Cause and fix
-------------

- The gate had no list of ends, only the stage's worst figures.
  ``scripts/routed_misses.tcl`` now times the routed ECO stage with its own
  SPEF, one corner a session (ss and ff), in both modes, and lists every end
  under zero slack with a count for each scene and check. The gate passes a
  miss only where a row lists its kind, mode and corner, at an end that the
  Makefile names for those rows (``dac_data``, ``dac_frame``), and no deeper
  than the row's figure. It fails on a row without a readable figure, on a
  missing count, and when the stage line and the listed ends disagree.
- The row's figure is sign-off's (-0.187 ns). The flow's extraction times
  the same 97 ends at -0.2087 ns, so the Makefile gives the gate a gap of
  0.022 ns, and the bound here is -0.209 ns. A deeper DAC miss by 0.001 ns
  fails. The stage line comes from a session with both corners loaded, and
  it agrees with the one-corner sessions to 0.0005 ns at ss and at ff.
- The spare reach and the floorplan check now read their own row. The spare
  reach is open only while the registers beyond 150 um are at most the row's
  count and none lies farther than its reach. The floorplan check marks the
  scan chain and scan enable items open only when the flip-flops outside the
  chains are ones that the row names. ``make signoff`` counts a check as open
  only when the check says OPEN, and fails a check that passes while its row
  stands.

Results
-------

Lines from ``runs/signoff/045_checks.txt``:

.. code-block:: text

   slack_gate: listed: output_setup in func at ss_100C_1v60, -0.187 ns by sign-off, down to -0.209 ns here, at dac_data, dac_frame
   slack_gate: OPEN: 97 misses, each at an end, check, mode and corner that a row lists, and within its figure
   stages_hold.txt + routed_misses.txt: exit 1: slack_gate: FAIL: hold: the stage line gives -0.450 ns but the ends give 0.0683 ns
   stages_hold.txt + misses_hold.txt: exit 1: slack_gate: FAIL: 1 ends miss where tb/pending lists no such miss, worst -0.4500 ns
   spare_reach: OPEN: 169 registers beyond 150 um, up to 200.62 um, within the miss that tb/pending lists as slip-spare-reach (169 flip-flops, up to 201 um)
   check: pin sides                    FAIL 255 of 255 ports on their edges, misplaced ['dac_frame west']
   signoff_all: check-floorplan passed, but <scratch>/pending_stale_row still lists it

.. list-table::
   :header-rows: 1

   * - Input
     - Before (``b5aae2d``)
     - After (``4ff15fd``)
   * - Main's routed layout, gate
     - listed, exit 0
     - OPEN, 97 DAC ends at -0.2087 ns or better, exit 0
   * - Stage line with hold -0.450 ns
     - listed, exit 0
     - FAIL, exit 1
   * - Stage line with setup -2.500 ns, TNS -900 ns
     - listed, exit 0
     - FAIL, exit 1
   * - Ends with a hold miss of -0.450 ns; a DAC end at -0.250 ns; a
       register end at -0.050 ns; a count line missing
     - not read
     - FAIL each, exit 1
   * - ``tb/pending`` without the slack rows
     - FAIL
     - FAIL
   * - Spare reach, status ECO; slip ECO
     - FAIL, taken as open by name
     - OPEN (10 up to 164.78 um; 169 up to 200.62 um)
   * - Spare reach with an 11th register moved into a store macro
     - FAIL, taken as open by name
     - FAIL
   * - Slip floorplan check
     - FAIL, taken as open by name
     - OPEN on ``spare_61_flop`` alone
   * - Slip floorplan check with ``dac_frame`` on the west edge
     - FAIL, taken as open by name
     - FAIL on pin sides
   * - ``make signoff``'s checks with a row left under a passing check
     - passed
     - failed

The copies were made by hand in a scratch folder and are not committed.
Every project check of ``make signoff`` was not run here, only the floorplan
check, the two spare reach checks and the base floorplan check through
``scripts/signoff_all.sh``, with ``SIGNOFF_CONFIGS`` left empty so that no
sign-off configuration ran.

CI
--

CI passed 29 steps in a clean clone of ``4ff15fd`` with an empty ``HOME``
(``runs/signoff/045_ci.txt``), the new ``slack-gate`` step in 53 s, and
rebuilt the three finished DEFs byte for byte. It took 39 minutes on this
machine, over the 30 minutes that CI aims at, against 24 minutes for run 044
on the machine before it. Sign-off's function checks took 238 s here against
160 s there.

What is left
------------

- A sign-off configuration with rows still passes when it ends in SIGNOFF
  OPEN. The command decides which items its rows cover and does not compare
  their figures. The gate above holds the base layout's routed slack to the
  listed figure in CI, and each ECO stage stops on any DAC output that loses
  slack, so a deeper DAC miss fails before sign-off runs.
- The spare reach bounds the count and the farthest reach, not the names of
  the registers, because the rows give no names.
- The gap of 0.022 ns is measured on this layout. A layout change that moves
  the flow's and sign-off's figures apart by more makes the gate fail, and
  the gap must then be measured again.
