Run 041: the status ECO on release 3.0
======================================

This run builds ``STATUS`` bit 2 (DAC synchronized) and 156 spare-cell
clusters as an ECO on release 3.0's routed database, with the plan of the
specification's section Engineering change: DAC synchronized status (a patch
in ``eco/status``). The release 3.0 database is run 039's, rebuilt from
synthesis byte for byte. ``make eco-plan`` gave the plan's counts, which went
into the two sign-off configurations as goals before the ECO was built, and
the review of the plan (design review, E1 to E13) and three trial builds
changed the plan before the final build.

What the trials changed
-----------------------

- The first build (137 clusters, a flip-flop and a row of gates placed
  apart) left a slew of 0.779 ns against 0.75 ns on the 1.4 mm edge line,
  slowed the 110 MHz DAC outputs by 2.1 ps (``dac_data[27]`` -0.2087 to
  -0.2108 ns) and left 57 flip-flops beyond 150 um of a cluster. A repeater
  now splits the line, no grid point falls in the 60 um east strip, and
  clusters stand in runs near each other.
- The tap cells split every row into runs of at most 29 free sites, so a
  whole cluster (68 sites) found no room at all. A cluster now stands in
  four runs.
- Spare flip-flops clocked from the nearest ungated leaf rerouted 120 clock
  leaf nets. Hold at ff fell from +0.124 to +0.060 ns and two leaves broke
  the slew limit (0.953 ns), so the clocks stay on the tie net. The sign-off
  command's ``constrained`` check passed on a trial layout with 171 tied
  spare flip-flops.
- Against a resynthesis of the patched RTL, the sign-off command's
  ``equiv`` check left 13 registers of ``u_target[2].u_replay.product_is``
  undecided after 903 s. The ECO stage now also puts the change alone on
  release 3.0's synthesized netlist, and the configurations take that as the
  reference: ``equiv`` then passed in 111 s.
- The frozen check matched no change to an exception ``FILLER_*``: it does
  not count fill and decap cells. It counts every spare flip-flop as a change
  of the clock tree, so ``spare_*`` is an exception.
- Sign-off's design check allows at most 12 bench runs, so the bench's
  ``STATUS`` sequence runs as the epilogue of ``gate_zero`` in place of a
  thirteenth run.

The ECO
-------

``make eco-layout`` runs the stage three times: on release 3.0's synthesized
netlist (the change alone, 3 cells), on its placed database (for the
equivalence proof and the floorplan check) and on its finished database:

.. code-block:: text

   eco_status: found: set term _003197_ from _087034_, own read term _001671_ from _085548_, STATUS select _001656_
   eco_status: found: clock ck_tap_free_408_net, reset net23998
   eco_status: scan: after u_trajectory.u_target\[1\].doppler_value\[12\]$_DFFE_PP0P_ in chain 11 of 863 clk_core flip-flops
   eco_status: change: 5 cells, 5 new nets, 12 nets touched
   eco_status: spare: 156 clusters (122 on the grid), 1716 cells, worst register 164.8 um from a cluster
   eco_status: fill: 1477 fill and decap cells removed
   eco_status: fill: 1181 fill and decap cells added
   eco_status: route: 0 router violations, 0 antenna violations, 0 wiring faults
   eco_status: after: 0 slew and capacitance misses

The stage took 76 s on the finished database. Every scene's worst slack
with the flow's 110 MHz constraints is as before the ECO, within 2 ps:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before / after (ns)
     - Hold before / after (ns)
   * - func at ss
     - -0.209 / -0.209
     - +0.584 / +0.584
   * - func at tt
     - +1.176 / +1.176
     - +0.250 / +0.250
   * - func at ff
     - +1.721 / +1.721
     - +0.124 / +0.125
   * - shift at ss
     - +9.339 / +9.337
     - +0.522 / +0.521
   * - shift at tt
     - +14.132 / +14.131
     - +0.184 / +0.183
   * - shift at ff
     - +16.115 / +16.114
     - +0.070 / +0.070

The new paths, with the 110 MHz constraints (9.09 ns), which leave less
margin than the 100 MHz grade's on every full-cycle path:

.. list-table::
   :header-rows: 1

   * - End
     - Setup at ss / tt / ff (ns)
     - Hold at ss / tt / ff (ns)
   * - ``dac_synced`` D, func and shift
     - +5.140 / +6.941 / +7.648 (shift +36.050 / +37.851 / +38.558)
     - +1.345 / +0.635 / +0.368
   * - ``dac_synced`` SCD, func and shift
     - +6.879 / +7.857 / +8.224 (shift +37.789 / +38.767 / +39.134)
     - +1.162 / +0.535 / +0.307
   * - ``access_read_data[2]`` D, func and shift
     - +0.982 / +4.725 / +6.341 (shift +31.892 / +35.635 / +37.251)
     - +1.195 / +0.557 / +0.317
   * - ``doppler_value[13]`` SCD, func and shift
     - +6.753 / +7.793 / +8.185 (shift +37.663 / +38.703 / +39.095)
     - +1.299 / +0.616 / +0.360

Hold is the same in both modes at each corner, because in ``shift`` the one
shift clock reaches these registers through the same leaves.

Checks of the ECO layout
------------------------

Sign-off's checks on the ECO layout before the release run (the release run
of the next record repeats them all):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - Pass, 7 of 7. cells added 1,721, removed 0, resized 0, moved 0,
       nets rerouted 885 (goals 2,912, 1,477, 0, 0 and 1,900)
   * - equiv, structure
     - Pass, against the change on release 3.0's synthesis
   * - bench, mutants
     - Pass. The three survivors are release 3.0's, which the unit and
       queue-depth tests kill outside sign-off
   * - slack, electrical, power, goals and the rest of the ``--record`` run
     - Pass, 15 groups. Power 168.68 mW (release 3.0 168.65 mW), setup
       +0.133 and hold +0.118 ns as release 3.0
   * - constrained (trial layout with 171 tied spare flip-flops)
     - Pass, 19 of 19

The project's checks: the floorplan and scan check passed (16 chains hold
12,522 of 12,522 scan flip-flops, clk_core chains 863 to 864), equivalence
of the ECO netlist with the patched RTL passed (through the edited placed
netlist), the shift test passed all 16 chains, reset removal held at every
end but the synchronizers, the four-state and gating tests passed, and
``make eco-lef-compare`` found the LEF's geometry identical to release
3.0's. ``make spare-reach`` failed, as listed: 10 flip-flops lie 150 to
165 um from a cluster.

Bench outcomes
--------------

.. list-table::
   :header-rows: 1

   * - Bench
     - Design
     - Result
   * - Patched, ``gate_zero`` with its ``STATUS`` epilogue
     - Patched RTL
     - Pass, 110 checks
   * - Patched, all 12 runs
     - Patched RTL
     - Pass
   * - Patched, ``gate_zero``
     - Release 3.0's RTL
     - Fail: ``STATUS after the first dac_sync edge: ring read 0x0001 =
       0x00000003 accepted, expected 0x00000007``
   * - Released, all 12 runs
     - Patched RTL
     - Pass, because no released run reads ``STATUS`` after a ``dac_sync``
       edge, so the released bench cannot see the bit

The netlist runs of the patched bench on the ECO netlist and on release
3.0's netlist are in the next record.

What was not checked here: DRC, LVS, antennas, IR drop and the clock report
ran only in the release run of the next record.
