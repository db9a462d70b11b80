Run 042: release 3.1 signed off from a clean clone
==================================================

A clean clone of ``6243fd9`` under the project's root ran ``make signoff
SIGNOFF_OPTIONS=--release`` (05:11 to 08:07, 2 hours 56 minutes). It rebuilt
release 3.0 from synthesis, with the finished DEF byte for byte run 039's
(MD5 ``6ebd0d3e3c36bddb9639bb14da69abc4``), signed it off at both grades and
ran its project checks, then built the status ECO on it (DEF MD5
``f0279d33f0d6f8b60b674ba0286f1ed7``, the same as run 041's), signed that
off at both grades and ran the ECO's checks. Lines from the log are in
``runs/signoff/042_release_3_1_signoff.txt``:

.. code-block:: text

   SIGNOFF PASS rtg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN rtg_110 (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults
   signoff_all: open: none
   signoff_all: failed: none
   SIGNOFF PASS rtg_status: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN rtg_110_status (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, faults
   signoff_all: open: spare-reach
   signoff_all: failed: none
   EXIT 0

In ``rtg_status`` the frozen check passed 7 of 7 with cells added 1,721,
removed 0, resized 0, moved 0 and nets rerouted 885, all within the goals.
The bench passed 18 of 18 items and the gate-level runs 24 of 24 on the ECO's
final netlist, so the patched bench passes there. Mutants passed with
release 3.0's three survivors only (the low saturation limit of
``target_synth``, the unreset ``pending`` of ``ring_bridge`` and a bit of
``u_target[1].u_replay.waiting``), which the unit and queue-depth tests kill
outside sign-off. Power was 168.68 mW against 170, IR drop 0.48% on VPWR,
placed utilization 62.50%, and DRC, LVS, antennas and routing were clean.
``rtl`` passed with 2,444 of 38,278 compare points resting on random cycles,
as its note says.

In ``rtg_110_status`` the only open item is the listed DAC outputs at
-0.187 ns at ss (``dac_data[30]``, 97 of 122 ends), no worse than release
3.0. Power was 181.66 mW at 9.09 ns and IR drop 0.53%.

The ECO's project checks passed: floorplan and scan, the clock report at
every corner, the hold table (worst +0.070 ns, ``ring_out_data[4]`` in
``shift`` at ff), the hold-buffer share (0.61%), reset removal, equivalence
of the ECO netlist with the patched RTL, the shift through 16 chains, the
four-state and gating runs, and the LEF comparison with release 3.0
(geometry identical). The spare reach failed as listed in ``tb/pending``:
10 flip-flops lie 150 to 165 um from a cluster, so it is open.

Release 3.0 against 3.1 is tabulated in the release history, section Release
3.1 against release 3.0.
