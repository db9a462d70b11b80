Run 044: the slip ECO on release 3.1's spare cells
==================================================

``STATUS`` bit 3 (DAC sync slip) is added to release 3.1 by a metal-only ECO
that reconnects spare cells of release 3.1 and adds, removes, moves and
resizes no cell (specification, section Engineering change: DAC sync slip,
in the patched sources). The plan was committed first (``26c302d``), reviewed
(design review, findings L1 to L14), and the stage, its configurations and
checks followed (``a3dc59d``, ``e3ee32d``). The run started from release
3.1's build on this machine (finished DEF MD5 ``f0279d33...``, release 3.0's
``6ebd0d3e...``); no clean clone was used, and no release run was made.

Trials
------

Seven trials of the stage decided its form. Each is in the stage's own log
lines; the causes and fixes were:

- The first plan took ``_027485_`` (bits 4 to 0 of the count equal to 00011)
  with two spare gates for ``u == 99``. Its ``nor4b_2`` driver slewed 0.934 ns
  at ss with the wire to the nearest spare, against 0.75 ns. The decode is
  now built from the seven count flip-flops' outputs with six spare gates.
- The STATUS select ``_001656_`` (an ``and3b_1``) slewed 0.856 ns when it
  drove the read NAND gate 145 um away. A spare ``buf_2`` halfway now
  repeats it.
- Global routes with a read NAND gate south of the own read term crossed
  the crowded rows round ``rebuffer9546`` and left gcell edges at their
  capacity. With every register-side cell north of those rows, one edge
  stays listed at its capacity and none above it, and the detailed route
  is clean. The stage counts overflow as usage beyond capacity.
- Clock and reset taken from ``range_rate[3]`` put the new sink on leaf
  ``ck_tap_free_446_net``, whose sinks lost up to 5 ps of hold; the clock
  and the reset are now taken separately, each from the nearest register
  whose tree carries no scene's worst end.
- Scan: with chains 11 and 12 at 864 flip-flops, only an 863-flop chain can
  take the flip-flop. The best place found adds 1.8 mm of scan wire with a
  625 um link out of the flip-flop; a trial with two spare buffers on the
  links left 1.91 ns of slew on its ``Q`` and 1.04 ns on the link. The
  flip-flop is left out of scan, as the specification explains, and the
  miss is listed.
- The first timing rule, no scene's worst slack worse than release 3.1's,
  stopped every trial on shift setup at ss (9.337 to 9.335 ns). The cause
  was read on the worst path: two nets of the core reset's trunk, which the
  ECO does not reroute, gained about 1 fF each from new wires beside them
  (``load_slew40851``'s net 0.093 to 0.094 pF). The rule is now the one in
  the specification (review finding L1).

The stage
---------

``make slip-layout`` ran the choice on the finished database, the edit of
the placed database and of the synthesized netlist, then the ECO itself
(``runs/signoff/044_eco_slip.txt``):

.. code-block:: text

   eco_slip: found: clock of u_angle_tables.lookup_azimuth_data\[19\]$_DFF_P_, reset of u_trajectory.u_target\[1\].range_rate\[3\]$_DFFE_PP0P_, 18 spare cells
   eco_slip: scan: left out; the best place, after u_target\[2\].u_replay.cosine_qc\[8\]$_DFF_P_ in chain 9 of 863 clk_core flip-flops, adds 1838.0 um of scan wire and a link out of 625.0 um
   eco_slip: route: 1 gcell edges listed as congested, 0 tracks of usage beyond capacity
   eco_slip: route: 0 router violations, 0 antenna violations, 0 wiring faults
   eco_slip: after: 0 slew, capacitance and fanout misses
   eco_slip: after: 97 setup misses of release 3.1, 0 deeper, 0 new

The spare cells used, their pins and nets are the specification's table:
clusters 93 and 94 decode ``u == 99`` beside the count, three ``buf_2`` of
clusters 93, 80 and 71 carry it about 700 um west, and cluster 61 holds the
slip flip-flop, its set logic and the read mux with its select. The one net
cut is ``_001674_``, whose load moves to ``eco_slip_own``; 18 nets are new and
18 existing nets gain or lose pins, 36 in all, and the router moved 237.

New paths, worst over every launch (ns):

.. list-table::
   :header-rows: 1

   * - Pin
     - Scene
     - Setup
     - Hold
   * - ``spare_61_flop/D``
     - func, ss / tt / ff (9.09 ns)
     - 2.160 / 5.533 / 6.855
     - 1.301 / 0.602 / 0.353
   * - ``spare_61_flop/D``
     - shift, ss / tt / ff
     - 33.070 / 36.443 / 37.765
     - 1.301 / 0.602 / 0.353
   * - ``access_read_data[3]/D``
     - func, ss / tt / ff (9.09 ns)
     - 1.079 / 4.870 / 6.455
     - 1.179 / 0.545 / 0.313
   * - ``access_read_data[3]/D``
     - shift, ss / tt / ff
     - 31.989 / 35.780 / 37.365
     - 1.179 / 0.545 / 0.313

Every scene against release 3.1, after extraction:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ns)
     - Hold (ns)
   * - func ss / tt / ff
     - -0.209 / 1.176 / 1.721, unchanged
     - 0.584 / 0.250 / 0.125, unchanged
   * - shift ss / tt / ff
     - 9.335 (-0.002) / 14.131 (-0.001) / 16.114 (0.000)
     - 0.521 / 0.183 / 0.070, unchanged

Checks
------

The sign-off command ran without the release bars on ``rtg_slip``: 30 checks
passed and ``record`` failed, because ``runs/signoff.csv`` had no row for the
configuration. A ``--record`` run followed and gave ``SIGNOFF PASS rtg_slip:
30 passed; not applicable: rebuilt, levels, faults, record``, the frozen
check, the goals and the power goal (168.69 mW against 170) among them, with
DRC, LVS, antennas and routing clean and ``rtl`` resting on random cycles for
2,442 of 38,281 compare points, as its note says. The 110 MHz configuration
gave ``SIGNOFF OPEN rtg_110_slip (not signed off): 29 passed; open: slack``:
the DAC outputs at ss miss by 0.187 ns over 97 of 122 ends (14.05 ns in all),
as in release 3.1, and power at 9.09 ns is 181.68 mW. The frozen check found 0
cells added, removed, resized or moved, 237 nets rerouted, and no change of
ports, pins, their order, outline, base layers, clock tree (with
``spare_61_flop`` excepted), ``via4`` or ``met5``. A first trial of the
configuration listed ``li1`` to ``met4`` under ``layers``, and the check
failed on every layer that the ECO routes (48 changes on ``li1`` and ``mcon``,
179 on ``met1``), since the key names layers that must not change.

The project's checks on the ECO layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make slip-equiv``
     - PASS: the placed netlist against the twice-patched RTL (69 s), the
       routed one register by register against it (4 s)
   * - ``make slip-check-floorplan``
     - FAIL, listed: 16 chains hold 12,522 of 12,523 scan flip-flops, and
       ``scan_en`` reaches 12,522; every other item passes, chains 863 to
       864.
   * - ``make slip-clock-report``
     - PASS at every corner; clk_core skew at ss 0.501 ns over 11,242 sinks
   * - ``make slip-hold-table``, ``slip-hold-share``
     - Worst at ff +0.125 (func) and +0.070 ns (shift), as release 3.1; the
       same hold buffers
   * - ``make slip-reset-removal``
     - Every end but the synchronizers holds at every corner
   * - ``make slip-scan-sim``, ``slip-four-state``, ``slip-gating-test``
     - PASS
   * - ``make slip-lef-compare``
     - PASS, geometry identical to release 3.1's
   * - ``make slip-gds-layers``
     - PASS: ``mcon``, ``met1`` to ``met4`` and ``via`` to ``via3`` differ,
       every other of the 51 layers is the same
       (``runs/signoff/044_gds_layers.txt``)
   * - ``make slip-spare-reach``
     - FAIL, listed: 169 flip-flops 150 to 200.6 um from a cluster with a
       free flip-flop, because cluster 61 no longer counts

Benches
-------

The twice-patched bench passed on the patched RTL (``bench``, 18 of 18) and
on the ECO netlists (``gatesim``). On release 3.1's final netlist it failed
``gate_zero`` from every start, at the first slip
(``runs/signoff/044_bench_on_release_3_1.txt``):

.. code-block:: text

   STATUS after a later dac_sync edge: ring read 0x0001 = 0x00000007 accepted, expected 0x0000000f

Release 3.1's bench on the ECO netlist failed the same run, because its
sequence already holds an edge 618 cycles after the first, a slip that it
did not know of (``runs/signoff/044_release_3_1_bench_on_eco.txt``):

.. code-block:: text

   STATUS after a later dac_sync edge: ring read 0x0001 = 0x0000000f accepted, expected 0x00000007

The mutant draw on the twice-patched RTL counted 27 of 30 caught (90%, 2
proved equivalent, 1 set aside) and 20 of 20 in control logic. Its table
lists three survivors, the same three as releases 3.0 and 3.1 (the low
saturation limit of ``target_synth``, the unreset ``pending`` of
``ring_bridge`` and a bit of ``u_target[1].u_replay.waiting``), which the
unit and queue-depth tests kill outside sign-off; none lies in the slip
logic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 042)
     - Release 3.2 (run 044)
   * - Setup at 100 MHz; DAC outputs at 110 MHz
     - +0.133; -0.187 ns
     - +0.133; -0.187 ns
   * - Hold, sign-off's worst
     - +0.118 ns
     - +0.118 ns
   * - Power at 100 MHz
     - 168.68 mW
     - 168.69 mW
   * - Cells added, removed, moved, resized; nets rerouted
     - 1,721, 0, 0, 0; 885
     - 0, 0, 0, 0; 237
   * - Masks that differ from the release before
     - All
     - ``mcon``, ``met1`` to ``met4``, ``via`` to ``via3``

CI
--

CI passed 29 steps in 24 minutes in a clean clone of ``42bb7ed`` with an
empty HOME (``runs/signoff/044_ci.txt``). The new steps build the slip ECO
(159 s), prove its netlist equal to the twice-patched RTL (68 s), run the
patched model's tests and the sign-off command's function checks on the
twice-patched sources, and test the GDS layer check. The clone rebuilt
release 3.0's, release 3.1's and release 3.2's finished DEFs byte for byte
(``6ebd0d3e...``, ``f0279d33...`` and ``d58ee9ff...``, the last as in this
run's build).

Not done
--------

No clean clone ran ``make signoff SIGNOFF_OPTIONS=--release`` for release
3.2, so it has no release commit. The whole run (release 3.0, 3.1 and 3.2 at
both grades and every project check) is estimated at about 4.5 hours on this
machine, from run 042's 2 hours 56 minutes and this run's configurations; it
was not measured. The bench cannot pin the cycle of the bit for edges a
whole number of microseconds apart and for the 150-cycle edge, because a
read executes only where ``u`` is 16; it checks those to within 18 cycles.

The slip stage repeats the status stage's procedures and its walk of
the scan chains, and the Makefile's slip section repeats the status section's
rules that copy and patch the sources, because the status stage belongs to
the frozen release 3.1 and is not edited. Two of the review's proposals were
not built: keeping the old wires of a touched net instead of routing it
whole, and a reach verdict for each spare master.
