Release history
===============

``rtg`` has had seven releases. Releases 1.2, 1.3 and 2.0 are signed off at
100 MHz, and releases 3.0 and 3.1 are signed off at 100 MHz and open at
110 MHz. Release 3.2 is built and signed off at 100 MHz by the sign-off
command, but its clean-clone release run has not yet been made. The
repository holds no tags, so each release is named by its commit, and
``runs/`` has each run's record. The README, section Using the repository,
gives the command that rebuilds each signed-off release. RTL freeze is
declared at commit ``68b5a37``, and the outline that it fixed is release
3.0's.

Release 3.2
-----------

Release 3.2 is release 3.1 with ``STATUS`` bit 3 (DAC sync slip), made by a
metal-only ECO on release 3.1's routed database that reconnects 18 of its
spare cells and adds, removes, moves and resizes no cell (run 044). The
frozen design is release 3.1's: ``rtl/``, ``tb/``'s testbench, the
constraints, the layout scripts and ``eco/status`` are unchanged, and make
rebuilds release 3.0 and release 3.1 as before. The change stands as a second
patch set in ``eco/slip`` (RTL, model, testbench, the interface's register
map and the specification's section Engineering change: DAC sync slip), which
make applies after ``eco/status`` to a copy under ``build/rtg_slip/source``.

Run 044 built it on this machine from release 3.1's build (finished DEF MD5
``f0279d33...``) and ran the sign-off command without the release bars:
``rtg_slip`` passed every check but ``record``, which needs a first
``--record`` run, and the ``--record`` run gave ``SIGNOFF PASS rtg_slip: 30
passed``, the frozen check, the goals and the power goal included. The 110 MHz
configuration gave ``SIGNOFF OPEN rtg_110_slip (not signed off): 29 passed;
open: slack``, the DAC outputs at -0.187 ns as in release 3.1. Every project
check passed on the ECO layout but the two listed in ``tb/pending``: the
floorplan and scan check, because the slip flip-flop is not in a scan chain,
and the spare reach. A clean clone has not yet run ``make signoff
SIGNOFF_OPTIONS=--release`` for it, so release 3.2 has no release commit yet.

What changed from release 3.1:

- Function: ``STATUS`` bit 3 is 0 after a core reset and 1 from cycle
  ``n + 2`` of the first ``dac_sync`` edge after the first whose ``u(n + 1)``
  is not 99 (Interface, section Microsecond counter). Every other port and
  register behaves as in release 3.1 in every cycle.
- Layout: 18 spare cells in clusters 61, 71, 80, 93 and 94 are reconnected,
  18 nets are new and 18 change, and the router moved 237 nets. Ports, pins,
  outline and every cell are release 3.1's, and the GDS differs from release
  3.1's on ``mcon``, ``met1`` to ``met4`` and ``via`` to ``via3`` alone.
- Test: the slip flip-flop is not in a scan chain (specification, section
  Engineering change: DAC sync slip).
- CI builds the slip ECO after the status ECO and proves its netlist equal
  to the twice-patched RTL: 29 steps in 24 minutes in a clean clone of
  ``42bb7ed``, every layout rebuilt byte for byte (run 044).
- Checks: ``make slip-gds-layers`` compares the GDS layer by layer with
  release 3.1's, the spare reach leaves out used spare cells, and the
  floorplan check counts a used spare flip-flop as a scan flip-flop.

Release 3.2 against release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1's figures come from run 042, release 3.2's from run 044.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - Setup at 100 MHz, sign-off's worst (DAC outputs)
     - +0.133 ns
     - +0.133 ns
   * - Setup at 110 MHz, DAC outputs (open)
     - -0.187 ns, 97 ends
     - -0.187 ns, 97 ends
   * - Read path of ``STATUS`` bit 3 at ss at 9.09 ns (the ECO stage)
     - +2.09 ns
     - +1.08 ns
   * - Hold, sign-off's worst; hold table worst at ff (func / shift)
     - +0.118; +0.125 / +0.070 ns
     - +0.118; +0.125 / +0.070 ns
   * - clk_core skew at ss; sinks
     - 0.500 ns; 11,241
     - 0.501 ns; 11,242
   * - Power at 100 MHz
     - 168.68 mW
     - 168.69 mW
   * - IR drop, VPWR at 100 MHz
     - 0.48%
     - 0.48%
   * - Frozen check: cells added, removed, moved, resized; nets rerouted
     - 1,721, 0, 0, 0; 885 (against release 3.0)
     - 0, 0, 0, 0; 237 (against release 3.1)
   * - Scan flip-flops in chains
     - 12,522 of 12,522
     - 12,522 of 12,523
   * - Flip-flops beyond 150 um of a spare cluster with a free flip-flop
     - 10 (worst 164.8 um)
     - 169 (worst 200.6 um)

Release 3.1
-----------

Release 3.1 is commit ``6243fd9``. It is release 3.0 with ``STATUS`` bit 2
(DAC synchronized) and 156 spare-cell clusters, added by an ECO on release
3.0's routed database that moves and resizes no placed cell (run 041). The
frozen design is release 3.0's: ``rtl/``, ``tb/``'s testbench, the
constraints and the layout scripts are unchanged, ``make signoff`` rebuilds
release 3.0 byte for byte (DEF MD5 ``6ebd0d3e...``) and signs it off again,
and then builds and signs off the ECO. The change stands as patches in
``eco/status`` (RTL, model, testbench, the interface's register map and the
specification's section Engineering change: DAC synchronized status), which
make applies to a copy under ``build/rtg_status/source``.

A clean clone of the commit ran ``make signoff SIGNOFF_OPTIONS=--release``
(run 042, 2 hours 56 minutes). Release 3.0 was rebuilt from synthesis byte
for byte and gave run 039's verdicts: ``SIGNOFF PASS rtg: 30 passed`` and
``SIGNOFF OPEN rtg_110 (not signed off): 29 passed; open: slack``, with every
project check passing. The ECO gave ``SIGNOFF PASS rtg_status: 31 passed``
under the release bars, the frozen check, the ECO goals, the power goal and
the record check included, and ``SIGNOFF OPEN rtg_110_status (not signed
off): 30 passed; open: slack``, the DAC outputs at -0.187 ns as in release
3.0. Every project check passed on the ECO layout but the spare reach, which
is open as listed. ``make signoff`` exited 0.

What changed from release 3.0:

- Function: ``STATUS`` bit 2 is 0 after a core reset and 1 from the cycle in
  which the first ``dac_sync`` edge after it makes ``u`` 0 (Interface,
  section Microsecond counter). Every other port and register behaves as in
  release 3.0 in every cycle.
- Layout: five cells of the change (the status flip-flop stitched into
  clk_core chain 11, its set and read terms and two buffers on the 1.4 mm
  edge line), 156 spare clusters of 11 cells, 1,477 fill and decap cells
  replaced by 1,181, and 885 nets rerouted. Ports, pins, outline and
  placement are release 3.0's, and the LEF is byte for byte the same.
- Constraints: the hand-off adds the 100 MHz grade's functional SDC
  (``rtg_func_100_<corner>.sdc``).
- Checks: ``make spare-reach`` holds every flip-flop to 150 um of a spare
  cluster. Ten flip-flops in the DAC register column and the third alignment
  channel lie 150 to 165 um from one, which ``tb/pending`` lists. After the
  release, the check's survey of release 3.0's layout showed no room for a
  spare flip-flop within 150 um of them (nearest 151.7 to 169.3 um), and that
  44 of the 156 clusters span more than 40 um (run 043, commit ``6fcd654``;
  the layout is unchanged).
- CI builds the ECO after the flow, proves its netlist equal to the patched
  RTL and runs the sign-off command's function checks on the patched
  sources: 24 steps in 21 minutes in a clean clone of ``a343e64`` (run 041).
- Goals: the ECO's goals were set from counts that included fill and decap
  cells, which the frozen check does not count. ``cells_added`` therefore
  stood 1,191 above the check's figure (a goal of 2,912 against 1,721) and
  ``cells_removed`` 1,477 above it (1,477 against 0), so those two goals
  held the ECO to less than they seemed to. Release 3.2's goals follow the
  check's own count.

Release 3.1 against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both releases' figures come from run 042 (release 3.0's from its rebuild, the
same as run 039's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup at 100 MHz: DAC outputs, register paths, ``u_reg_file``
     - +0.133, +1.165, +2.205 ns
     - +0.133, +1.164, +1.930 ns (the new read path)
   * - Setup at 110 MHz: DAC outputs (open), register paths
     - -0.187, +0.255 ns
     - -0.187, +0.254 ns
   * - Recovery, SRAM pins, ``dac_sync`` at 100 MHz
     - +1.395, +2.898, +1.432 ns
     - +1.391, +2.896, +1.432 ns
   * - Hold, sign-off's worst; hold table worst at ff (func / shift)
     - +0.118; +0.124 / +0.071 ns
     - +0.118; +0.125 / +0.070 ns
   * - Hold buffers
     - 0.61% of 1,142,041.6 um2
     - 0.61% of 1,155,000.2 um2 (the same 789 cells)
   * - clk_core skew at ss, tt, ff
     - 0.500, 0.288, 0.197 ns
     - 0.500, 0.288, 0.197 ns
   * - Power at 100 MHz; at 9.09 ns
     - 168.65; 181.63 mW
     - 168.68; 181.66 mW
   * - IR drop, VPWR at 100 MHz
     - 0.48%
     - 0.48%
   * - Cells synthesized; placed without fill, decap and taps; placed
       utilization
     - 90,803; 118,081; 62.29%
     - 90,806; 119,802; 62.50%
   * - Spare cells
     - none
     - 156 clusters, 1,716 cells, 12,881 um2

Release 3.0
-----------

Release 3.0 is commit ``f8232b2``. It is one layout built at the 110 MHz
grade (9.09 ns) and signed off at 100 MHz; at 110 MHz one item is open. A
clean clone of the commit ran ``make signoff SIGNOFF_OPTIONS=--release``
(run 039, 77 minutes): ``SIGNOFF PASS rtg: 30 passed`` under the release
bars, the power goal (168.65 mW against 170) and the ``record`` check
included; ``SIGNOFF OPEN rtg_110 (not signed off): 29 passed; open:
slack``; and every project check passed. The open item is the DAC outputs
at ss at 9.09 ns, which miss by 0.187 ns, and it is listed in
``tb/pending``. Run 038 had given the same verdicts on a machine that was
replaced before its log was kept.

What changed from release 2.0:

- Grades: a second configuration, ``signoff/rtg_110.toml``, signs off the
  same layout against the 110 MHz grade's limits, whose functional
  constraints ``scripts/grade_sdc.py`` writes from the 100 MHz ones. Each
  configuration names its own power workload, the 110 MHz one at 9.09 ns.
  The specification and the interface give both grades.
- Layout: synthesis, placement, the trees and every repair read the 9.09 ns
  constraints. The DAC register drives only its port buffer; each pair
  (``sdfrtp_1`` and ``buf_6``) stands side by side at its pin and is fixed
  there. The 18 latest lines of clk_core are driven through an express
  inverter pair from the pin. Setup repair leaves the DAC port paths out,
  puts no clock buffers on data nets, and port buffers are put back after
  the last repair (specification, section Closing the 110 MHz grade; runs
  035 to 037).
- RTL, testbench and cases: unchanged.
- Documents: the README keeps what the design is and its state, and the
  release history moved here.

The ports, the pins and the outline are release 2.0's: ``make lef-compare``
found the LEF's geometry identical to that of release 2.0's LEF (run 037).

Release 3.0 at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column gives the layout of run 037 under one grade's sign-off
configuration, and run 039 rebuilt it with the same figures. Setup is at
ss_100C_1v60 in mode ``func`` with 5% OCV and 0.3 ns of uncertainty, grouped
by ``make slack-groups``. The clock and hold rows come from the project's
clock report and hold table, which reads the 110 MHz constraints that the
layout is built with.

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - Release 3.0, 100 MHz
     - Release 3.0, 110 MHz
   * - Setup, DAC outputs (not negative)
     - +0.133 ns (``dac_data[30]``)
     - **-0.187 ns**, 97 of 122 ends miss (open)
   * - Setup, register paths, worst unit
     - +1.165 ns (``u_target[0]``)
     - +0.255 ns (``u_target[0]``)
   * - Setup, recovery at reset pins
     - +1.395 ns
     - +0.485 ns
   * - Setup, inputs (``dac_sync``; echo and calibration data)
     - +1.432 ns; +3.672 and +4.018 ns
     - +1.112 ns; +2.762 and +3.108 ns
   * - Setup, SRAM input pins; scan outputs
     - +2.898 ns; +3.312 ns
     - +1.988 ns; +2.402 ns
   * - Hold, sign-off's worst over modes and corners (not negative)
     - +0.118 ns
     - +0.118 ns
   * - Hold table at ff: crossings, SRAM pins, scan inputs, worst (func /
       shift)
     - +0.186 / +0.152, +0.241, +0.124, +0.124 / +0.071 ns
     - same table
   * - Hold buffers (at most 2% of cell area)
     - 0.61% (789 cells, 7,016.7 of 1,142,041.6 um2)
     - same layout
   * - clk_core insertion, min / mean / max, at ss, tt, ff (at most 4.5 ns)
     - 2.039 / 2.272 / 2.539, 1.163 / 1.297 / 1.450, 0.793 / 0.892 / 0.990
       ns
     - same layout
   * - clk_core skew at ss, tt, ff (at most 0.6 ns); DAC registers' clock
       at ss
     - 0.500, 0.288, 0.197 ns; 2.039 to 2.054 ns
     - same layout
   * - clk_echo, clk_cal (3.5 and 0.5 ns) and clk_ring insertion (max) /
       skew at ss, tt, ff
     - 1.939 / 0.016, 1.072 / 0.010, 0.721 / 0.007 ns; 1.898 / 0.046,
       1.050 / 0.026, 0.705 / 0.018 ns; 1.821 / 0.028, 1.007 / 0.016,
       0.678 / 0.012 ns
     - same layout
   * - Power on the sustained workload (at most 170 mW at 100 MHz)
     - 168.65 mW
     - 181.63 mW at 9.09 ns (no goal)
   * - Static IR drop, VPWR (at most 3%)
     - 0.48% (VGND 0.20%)
     - 0.53% (VGND 0.22%) at 181.63 mW
   * - Cells synthesized (about 90,000) and placed without fill, decap and
       taps; utilization at the start (56%) and placed
     - 90,803 and 118,081; 56.33% and 62.29%
     - same layout
   * - Outline (1.4:1, under 7 mm2)
     - die 2,127.08 x 2,974.08 um (6.33 mm2), core 2,102.66 x 2,943.04 um
     - same layout
   * - Throughput and latency in cycles
     - one complex sample per channel per cycle; echo-in to DAC-out at most
       R + 22
     - same
   * - DRC, LVS, antennas, routing
     - no DRC marker, LVS clean, no antenna fault, no router violation
     - same layout

CI passed in clean clones of ``740feab`` (17 steps, run 036), whose slack
gate accepts the 110 MHz grade's listed DAC miss, of ``f8232b2`` in about 29
minutes (run 038), of ``53119e6`` in 13 minutes on the machine of run 039,
and of ``fe02859`` (19 steps, the unit tests added) in 12 minutes (run 040).
Each release run records its own CI run.

Release 3.0 against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are at 100 MHz. Release 2.0's figures come from runs 032 and
033, and its setup groups from sign-off's slack and placement checks run
again on its layout in run 037. Release 3.0's come from the layout of run
037 under the 100 MHz configuration, which run 039 rebuilt byte for byte
with the same figures. Setup is at ss_100C_1v60 in mode ``func`` with 5% OCV
and 0.3 ns of uncertainty, grouped by ``make slack-groups``. The clock and
hold rows come from the project's clock report and hold table on the flow's
own extraction. The hold table reads the functional constraints that each
layout is built with (110 MHz for release 3.0).

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - Release 2.0
     - Release 3.0
   * - Setup, DAC outputs (not negative)
     - +0.040 ns (``dac_data[61]``)
     - +0.133 ns (``dac_data[30]``)
   * - Setup, register paths, worst unit
     - +0.240 ns (``u_channel_sum``)
     - +1.165 ns (``u_target[0]``)
   * - Setup, recovery at reset pins
     - +0.879 ns
     - +1.395 ns
   * - Setup, inputs (``dac_sync``; echo and calibration data)
     - +2.040 ns; +3.851 and +4.244 ns
     - +1.432 ns; +3.672 and +4.018 ns
   * - Setup, SRAM input pins
     - +3.621 ns
     - +2.898 ns
   * - Setup, scan outputs
     - +2.851 ns
     - +3.312 ns
   * - Hold, sign-off's worst over modes and corners (not negative)
     - +0.136 ns
     - +0.118 ns
   * - Hold table at ff: crossings, SRAM pins, scan inputs, worst (func /
       shift)
     - +0.154, +0.263, +0.129, +0.129 / +0.120 ns
     - +0.186 / +0.152, +0.241, +0.124, +0.124 / +0.071 ns
   * - Hold buffers (at most 2% of cell area)
     - 0.58% (724 cells)
     - 0.61% (789 cells, 7,016.7 of 1,142,041.6 um2)
   * - clk_core insertion, min / mean / max, at ss, tt, ff (at most 4.5 ns)
     - 1.956 / 2.204 / 2.527, 1.102 / 1.254 / 1.473, 0.752 / 0.864 / 1.008
       ns
     - 2.039 / 2.272 / 2.539, 1.163 / 1.297 / 1.450, 0.793 / 0.892 / 0.990
       ns
   * - clk_core skew, DAC registers counted, at ss, tt, ff (at most 0.6 ns)
     - 0.571, 0.371, 0.256 ns
     - 0.500, 0.288, 0.197 ns
   * - clk_echo insertion (max) and skew at ss, tt, ff (3.5 and 0.5 ns)
     - 1.929 / 0.020, 1.068 / 0.013, 0.719 / 0.009 ns
     - 1.939 / 0.016, 1.072 / 0.010, 0.721 / 0.007 ns
   * - clk_cal insertion (max) and skew at ss, tt, ff (3.5 and 0.5 ns)
     - 1.915 / 0.063, 1.062 / 0.037, 0.712 / 0.024 ns
     - 1.898 / 0.046, 1.050 / 0.026, 0.705 / 0.018 ns
   * - clk_ring insertion (max) and skew at ss, tt, ff
     - 1.710 / 0.028, 0.942 / 0.017, 0.630 / 0.012 ns
     - 1.821 / 0.028, 1.007 / 0.016, 0.678 / 0.012 ns
   * - DAC registers' clock at ss
     - 1.968 to 1.995 ns
     - 2.039 to 2.054 ns
   * - Power on the sustained workload (at most 170 mW)
     - 167.30 mW
     - 168.65 mW
   * - Static IR drop, VPWR (at most 3%)
     - 0.55% (VGND 0.21%)
     - 0.48% (VGND 0.20%)
   * - Cells (about 90,000): synthesized, placed without fill, decap and
       taps
     - 87,112; 113,802
     - 90,803; 118,081
   * - Utilization: starting (56%, floorplan check), sign-off's placed
     - 56.10%; 62.05%
     - 56.33%; 62.29%
   * - Outline (1.4:1, under 7 mm2)
     - core 2,102.66 x 2,943.04 um, die 2,127.08 x 2,974.08 um (6.33 mm2)
     - same outline and pins (LEF geometry identical)
   * - Throughput and latency in cycles
     - one complex sample per channel per cycle; echo-in to DAC-out at most
       R + 22
     - same RTL and locked bench
   * - DRC, LVS, antennas, routing
     - no DRC marker, LVS clean, no antenna fault, no router violation
     - no DRC marker, LVS clean, no antenna fault, no router violation
       (run 037 ran these checks under the 110 MHz configuration)

Release 3.0 has more margin than release 2.0 on the DAC outputs (+0.133
against +0.040 ns), on the register paths (+1.165 against +0.240 ns) and on
clk_core's skew at ss (0.500 against 0.571 ns).

Figures at 100 MHz that narrowed from release 2.0, and why:

- Setup on the inputs and the SRAM input pins: ``dac_sync`` +2.040 to
  +1.432 ns, echo and calibration data by 0.18 and 0.23 ns, SRAM pins
  +3.621 to +2.898 ns, each with more than 1.4 ns left. The ``dac_sync``
  register is clocked 0.287 ns earlier and hold repair put a second delay
  cell on its input, and the SRAM pins' worst path grew by 1.378 ns where a
  gate was placed far from the enable register that drives it (section
  Input and SRAM-pin setup below). The causes for the echo and calibration
  data were not read.
- Hold: sign-off's worst +0.136 to +0.118 ns, and the hold table's worst
  +0.120 to +0.071 ns on ``ring_out_data[4]`` in shift at ff. The shift
  clock's mean, which times the ring outputs, comes 0.027 ns later with
  clk_core's tree for 9.09 ns, and repair at 9.09 ns made the register's
  path to the port 0.023 ns faster (run 039).
- Hold buffers 0.58% to 0.61% of cell area, power 167.30 to 168.65 mW,
  synthesized cells 87,112 to 90,803 and starting utilization 56.10% to
  56.33%. These were not split by cause; synthesis and repair work to
  9.09 ns here, against 10 ns for release 2.0.
- clk_core's mean insertion at ss rose from 2.204 to 2.272 ns and
  clk_ring's latest from 1.710 to 1.821 ns, within their limits; beyond
  the hold path above, their causes were not read. clk_core's skew at ss
  fell from 0.571 to 0.500 ns, so its margin widened.

Input and SRAM-pin setup
~~~~~~~~~~~~~~~~~~~~~~~~

Both margins were read on release 3.0's layout of run 039 and on release
2.0's layout as run 039 rebuilt it from a clean clone of ``b792877`` (DEF MD5
``0a90d7840ce07782213e8fd4a70cf756``). Each reading times the routed layout
at ss_100C_1v60 in mode ``func`` with the 100 MHz constraints, as sign-off's
100 MHz configuration does. ``dac_sync`` arrives 6.5 ns after the clk_core
edge at the block pin in both releases, and the SRAM pins are checked
against the SRAMs' typical view with its 1.10 late derate. The readings use
the hand-off parasitics from the flow's own extraction, while sign-off
extracts its own, so they differ from sign-off's figures by up to 0.032 ns.
On sign-off's extraction of run 039 the same reading gave +1.431 and +2.897
ns for release 3.0, against sign-off's +1.432 and +2.898 ns. Release 2.0's
sign-off extraction is not kept, so release 2.0 was read on its hand-off
parasitics alone.

.. list-table::
   :header-rows: 1

   * - Reading at ss, ``func``, 100 MHz
     - Release 2.0
     - Release 3.0
   * - ``dac_sync`` setup, sign-off and this reading
     - +2.040, +2.035 ns
     - +1.432, +1.400 ns
   * - Clock at ``u_dac_tx.sync_sample`` after the pin edge
     - 2.140 ns
     - 1.853 ns
   * - ``dac_sync`` pin to the delay cells
     - 1.257 ns, three buffers, 1,545 um of wire
     - 0.486 ns, one ``buf_4``, 575 um of wire
   * - Hold delay cells (``dlygate4sd3_1``) before the register
     - one, 1.387 ns
     - two, 2.498 ns
   * - Register from the ``dac_sync`` pin
     - 1,428 um
     - 565 um
   * - SRAM pins' worst setup, sign-off and this reading
     - +3.621, +3.600 ns
     - +2.898, +2.921 ns
   * - ``u_capture_ctrl.write_first`` to ``csb1``
     - +3.600 ns
     - +3.658 ns
   * - ``u_reg_file.target_enable[0]`` to ``csb1``
     - +4.137 ns
     - +2.921 ns
   * - Its data path, clock pin to ``csb1``
     - 4.978 ns, 16 cells, 4,194 um of wire
     - 6.356 ns, 18 cells, 5,200 um of wire
   * - Its launch and capture clocks
     - 2.377 and 1.863 ns
     - 2.454 and 2.087 ns

``dac_sync`` loses 0.635 ns in this reading, 0.008 ns of it in the
register's setup time and the rest in two parts:

- The register is clocked 0.287 ns earlier. Above clk_core's roots the tree
  is 0.114 ns slower, 0.096 ns of it at the pin, whose net also drives the
  express inverter pair in release 3.0. Below the roots the register's
  branch takes 0.912 ns against 1.312 ns. The register stands 565 um from
  the ``dac_sync`` pin, which lies beside clk_core's pin on the east edge,
  against 1,428 um in release 2.0.
- The path from the pin is 0.340 ns longer. Hold repair put two delay cells
  before the register, where release 2.0 has one, which adds 1.111 ns. The
  shorter route gives back 0.771 ns. At ff the end holds by +0.601 ns under
  the 100 MHz constraints (release 2.0 +0.417 ns). Why the hold stage asked
  for the second cell was not read.

The SRAM pins' worst end is ``csb1`` of ``u_target[0].u_replay.u_store_low``'s
SRAM on both layouts, but its worst path starts at another register. Release
2.0's starts at ``u_capture_ctrl.write_first``, and that path gained 0.058 ns
in release 3.0. Release 3.0's starts at ``u_reg_file.target_enable[0]``, and
that path lost 1.216 ns:

- Its data path grew by 1.378 ns. Release 3.0's netlist joins the enable
  with ``write_first`` and ``write_valid`` in one ``and3_1``, which is placed
  beside ``write_first``, 765 um west and 484 um south of the enable's
  register. The enable therefore runs 1,336 um through two inverters before
  the joined select turns south and back east to the SRAM's read gate. In
  release 2.0 the gate that takes the enable, a ``nand2_1``, stands about
  50 um from the register. An ``or2b_1`` on the new path takes 0.670 ns
  alone.
- The clocks give back 0.162 ns. The launch comes 0.077 ns later, the
  capture at ``clk1`` through the read gate 0.224 ns later, and the common
  path takes 0.015 ns more pessimism off.

The path is not critical at either grade (+1.988 ns at 110 MHz), and setup
repair works only on ends that miss.

You can repeat each reading from this repository on the finished layout of
either release, where ``LAYOUT`` is ``build/rtg`` in a clean clone of the
release's commit after ``make handoff``::

    make setup-path BUILD_DIR=LAYOUT SDC_FILE=constraints/func.sdc \
        SETUP_MODE=func SETUP_CORNER=ss_100C_1v60 SETUP_FROM=dac_sync
    make setup-path BUILD_DIR=LAYOUT SDC_FILE=constraints/func.sdc \
        SETUP_MODE=func SETUP_CORNER=ss_100C_1v60 SETUP_TO='*u_macro/*'
    make setup-path BUILD_DIR=LAYOUT SDC_FILE=constraints/func.sdc \
        SETUP_MODE=func SETUP_CORNER=ss_100C_1v60 \
        SETUP_FROM='u_reg_file.target_enable[0]*/CLK' \
        SETUP_TO='u_target[0].u_replay.u_store_low.u_macro/csb1'

``SDC_FILE`` must name the 100 MHz constraints, because the flow's default
is the 110 MHz set. The target reports the worst path through the given
ports or pins with both clocks expanded, and writes its log into the
layout's ``logs`` folder.

The 110 MHz grade
~~~~~~~~~~~~~~~~~

At 9.09 ns the DAC outputs miss setup at ss by 0.187 ns. The 0.6 ns skew
target keeps the DAC registers within 0.6 ns of clk_core's latest sink
(2.539 ns routed), and their launch takes 1.022 ns with the fastest pair of
the kit's scan flip-flops with reset and buffers, against 2.88 ns. Closing
it needs the latest sink about 0.2 ns earlier (specification, section
Closing the 110 MHz grade). Six layouts at 9.09 ns, the trial among them,
and nine tree structures at the tree stage were built and measured (runs 035
to 037). The two levers left, the DAC registers at the full 0.6 ns window
and a load buffer beside each port buffer, come to about 0.13 ns by
estimate, with no skew margin left, and were not built (run 039). The miss
stands in ``tb/pending``, and the lock check passes with the row.

Routing has moved clk_core's window by 0.07 to 0.14 ns from the tree stage's
estimate on the layouts at 9.09 ns, and release 3.0 keeps 0.100 ns of skew
margin at ss. The DAC load buffer on each port net is not fixed beside its
port buffer, and the port nets run up to 149 um. Fixing it would take about
0.027 ns from the launch by the Liberty alone (run 039), and it was not
built.

Weak points
~~~~~~~~~~~

- The power goal is met with 1.35 mW to spare at 100 MHz.
- That a gated register never needs a load while its gate is closed rests
  on the bench, a side-by-side run against the ungated RTL and reading, not
  on a formal proof (design review, finding G9).
- The later netlists are proved equal to the placed one after the
  clock-gate copies are made in the placed netlist by a script. That two
  copies of one gate on the same nets behave alike is taken by
  construction, not proved.
- Of the sign-off command's mutant draw, three survive the locked bench,
  and tests outside sign-off kill each. The queue-depth test kills the one
  in the due-time queue's free-slot search, and the unit tests kill those
  in ``target_synth``'s low saturation limit and in ``ring_bridge``'s
  unreset ``pending``. Both latter changes seem out of the block's reach, by a
  reading of the units that was not proved. The rotator's outputs appear to
  stay far enough inside full scale that the channel outputs never reach the
  low limit, so the unit test drives full-scale samples straight into the
  unit. The ``pending`` mutant is caught only as an unknown ``ready`` after
  power-up, because the test's reset during an access catches it only while
  ``reply_hold`` is held through the reset, which the ring node does not do.
- The rule that gives input ports their buffer back after the last repair
  re-buffers every input whose only load is not a plain buffer, hold delay
  cells included, so it adds about 100 buffers where two ports lacked one
  (run 036).
- The floorplan check holds the starting utilization to 56% to the whole
  percent once the outline is frozen. Release 2.0's RTL raised it to
  56.10%, and synthesis at 9.09 ns to 56.33%.
- The SRAMs have a typical Liberty view only, so every figure that rests on
  their pin timing or power, the power figure among them, is an estimate
  (Integration notes, section SRAM timing).

Release 2.0
-----------

Release 2.0 is commit ``b792877``, and it is signed off. It is a base-layer
respin of release 1.3 whose purpose is power. It draws 167.3 mW on the
sustained workload (run 032), against 196.7 mW for release 1.3 (run 029) and
the specification's limit of 170 mW, which the sign-off configuration holds
as a goal. A clean clone of that commit ran ``make signoff
SIGNOFF_OPTIONS=--release`` (run 033, 38 minutes). The sign-off command gave
``SIGNOFF PASS rtg: 30 passed`` under its release bars, the power goal and
the ``record`` check included, and every project check passed, the gating
test among them. Run 032 had written the recorded figures on the same
layout, byte for byte.

Later commits change documents and records, share code in the clock-tree
stage and the test scripts, and leave the layout unchanged. On a replaced
machine, commit ``6cfd65c`` rebuilt release 2.0's DEF byte for byte and
passed ``make signoff SIGNOFF_OPTIONS=--release`` again with the same
figures (run 034). Every check of the sign-off command and every project
check that the README lists for release 3.0 passed in runs 032, 033 and 034.
CI passed in clean clones of ``b792877`` in about 13 minutes (15 steps, run
033) and of ``6cfd65c`` in about 26 minutes on a slower machine (run 034).

What changed from release 1.3:

- RTL: each of the 20 SRAM ports has a clock gate that opens for its select
  in this or the last cycle and in reset, and each target's due-time queue
  has one that opens on a push (specification, section Clock gating for
  power). Each target's replay keeps local copies of the cycle count and of
  its range, so that the due-time arithmetic starts from local registers.
  The frame lead is part of the sources.
- Clock trees: the pin drives clk_core's roots through two trunk levels,
  each line has at most three leaves, and the tree stage moves late hubs and
  taps to earlier drivers nearby (run 031).
- Layout: a soft blockage keeps cells out of the strip between the azimuth
  table and the core's top edge, and global routing stops on overflow after
  its repair's full reroute (run 031). Each layout stage is otherwise that
  of release 1.3, and the layout is rebuilt from synthesis.

The ports, the pins and the outline are those of release 1.3, and so is the
function at the ports as release 1.3's testbench checks it, cycle by cycle
against the reference model in its twelve runs, with the throughput goal at
100% (run 032). ``make lef-compare`` found the LEF's pins, size and
obstructions identical to those of release 1.3's LEF from run 029's clean
clone of its commit, and only the pins' antenna figures differ. The die area
goal holds (run 032).

Release 2.0 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's figures come from run 032 (commit ``0233585``, the layout
that the release commit rebuilds byte for byte in run 033), release 1.3's
from runs 027 and 029.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.3
   * - Worst setup slack, both modes, at ss
     - +0.040 ns (``dac_data[61]``)
     - +0.100 ns
   * - Worst hold slack, both modes
     - +0.136 ns
     - +0.132 ns
   * - Hold table, worst at ff: crossing, macro, scan, overall
     - +0.154, +0.263, +0.129, +0.120 ns
     - +0.164, +0.209, +0.137, +0.100 ns
   * - Hold-buffer share
     - 0.58% (724 cells)
     - 0.66% (817 cells)
   * - clk_core insertion (latest sink) at ss, tt, ff
     - 2.527, 1.473, 1.008 ns
     - 2.574, 1.489, 1.029 ns
   * - clk_core skew at ss, tt, ff
     - 0.571, 0.371, 0.256 ns
     - 0.581, 0.365, 0.260 ns
   * - clk_echo insertion and skew at ss, tt, ff
     - 1.929, 1.068, 0.719 ns; 0.020, 0.013, 0.009 ns
     - 1.913, 1.054, 0.707 ns; 0.024, 0.015, 0.011 ns
   * - clk_cal insertion and skew at ss, tt, ff
     - 1.915, 1.062, 0.712 ns; 0.063, 0.037, 0.024 ns
     - 1.974, 1.083, 0.723 ns; 0.059, 0.038, 0.025 ns
   * - DAC registers before clk_core's mean at ss (sign-off's clocks check)
     - 0.209 to 0.236 ns (clock report)
     - 0.247 to 0.258 ns
   * - DAC outputs' worst setup slack at ss
     - +0.040 ns
     - +0.100 ns
   * - Power on the workload: total
     - 167.30 mW
     - 196.67 mW
   * - internal, switching, leakage
     - 73.89, 55.25, 0.16 mW
     - 104.82, 53.69, 0.16 mW
   * - clock, sequential, combinational, macro
     - 52.11, 39.78, 28.11, 47.31 mW
     - 49.03, 41.36, 29.47, 76.81 mW
   * - Static IR drop on VPWR and VGND
     - 0.55%, 0.21%
     - 0.57%, 0.21%
   * - Synthesized cells; placed cells without fill, decap and taps
     - 87,112; 113,802
     - 86,902; 113,625
   * - Standard-cell area; utilization of the core
     - 1,127,146 um2; 62.1%
     - 1,107,296 um2; 61.7%

Figures that worsened, and why:

- Setup, by 0.060 ns, on the DAC outputs. The worst output's register sits
  0.027 ns earlier on the tree and its launch takes 0.087 ns longer, because
  its output net carries 20.8 fF and the port buffer 15.9 fF. The tree stage
  keeps 0.05 ns at its estimate, and the routed layout gives 0.040 ns.
- clk_core skew at tt, by 0.006 ns, and clk_echo's and clk_cal's latencies
  moved by up to 0.06 ns with the rebuilt placement, all within their
  targets. The skew at ss narrowed by 0.010 ns and has 0.029 ns to spare
  (release 1.3 0.019 ns).
- Clock power, by 3.1 mW: 73 lines instead of 52 and two trunk levels
  (2.8 mW), and 252 copies of the due-time queues' gates (0.7 mW), which
  save more in the registers behind them (run 032).
- Hold at ff on crossing and scan paths, by 0.010 and 0.008 ns, with the
  rebuilt tree and placement. The macro pins gained 0.054 ns and the
  overall worst 0.020 ns.
- Switching power, by 1.6 mW, and cell area, by 1.8%, with the gates' copies,
  the local copies and the longer tree.

The SRAMs' share of the power (9.3 mW of Liberty power against 38.8 mW, and
the 38.0 mW that the specification's limits state, run 032) rests on a
typical-only view, so the power figure and its saving are estimates.

Release 1.3
-----------

Release 1.3 is commit ``cfdd12f``, and it is signed off. It is release 1.2
with one metal-only ECO, the frame lead, which moves ``dac_frame`` one cycle
earlier so that it marks the cycle before the first output sample of each
microsecond (specification, section Frame marker). The ECO rewires two pins
of the routed layout of release 1.2 and routes three nets again. It adds,
removes, resizes and moves no cell, and keeps the ports, pins, outline,
placement, base layers and clock trees, which the sign-off command's
``frozen`` check confirms. A clean clone of commit ``ea7e865`` ran ``make
signoff-frame-lead`` (run 027): the sign-off command gave ``SIGNOFF PASS
rtg_frame_lead: 30 passed``, with its ``frozen`` check and the ECO's goals
(no cell added, removed, resized or moved, 3 nets rerouted against at most
10), and every project check passed on the ECO layout. That run wrote the
configuration's figures into ``runs/signoff.csv``. With them committed, a
clean clone of ``cfdd12f`` ran ``make signoff-frame-lead
SIGNOFF_OPTIONS=--release`` (run 029, 55 minutes). It gave ``SIGNOFF PASS
rtg_frame_lead: 31 passed`` under the release bars, the ``record`` check
included, on the same layout, and every project check passed.

Release 1.3 changes ``dac_frame`` alone. ``dac_data``, ``dac_sync`` and every
other port and register behave as in release 1.2. ``frame_delay[12]`` stays
in place and in its scan chain with no functional load. In release 1.3's
commit, ``rtl/``, the testbench, the constraints and the layout scripts of
release 1.2 are unchanged (the reset constraints' comment aside, with a
byte-identical layout), and the change to the RTL, model, testbench, cases
and interface stands as patches in ``eco/frame_lead``, which make applies to
a copy. Integration notes, section Frame lead ECO, lists the hand-off views
that differ from release 1.2. Main has since folded those patches into the
sources and retired the ECO's patches, layout stage, make targets, CI steps
and sign-off configuration (section Rebuilding older releases). The
bench that CI runs is therefore release 1.3's, and CI covers the frame lead.

Release 1.2
-----------

Release 1.2 is commit ``1652a12``, and it is signed off. A clean clone of
that commit ran ``make signoff SIGNOFF_OPTIONS=--release`` once (run 023).
The sign-off command gave ``SIGNOFF PASS rtg: 30 passed`` under its release
bars, and every one of the project's own checks passed, the clock report
included. Its figures stand in run 023's record. From clean clones of later
commits it passed again with the same layout and figures on commit
``7c11ccf`` (run 025) and on commit ``fa52bdb`` (run 028, 45 minutes), each
with the reset-removal check (run 024).

Releases 1.1 and 1.0
--------------------

Release 1.1 (commit ``933cb41``, run 022) has the same layout, byte for byte,
and passed sign-off too, but its steps ran one by one with ``--record``,
outside ``make signoff`` and without the release bars. Release 1.0 (commit
``d5aec6d``, run 019) missed clk_core's skew target at ss (0.634 ns) and was
not signed off.

Rebuilding older releases
-------------------------

Each release rebuilds from a clean clone of its own commit with the command
that the README gives, beside the specification's locked files of that
release. Release 3.0's rebuild took 77 minutes (run 039) and passes with the
100 MHz configuration signed off and the 110 MHz one ending SIGNOFF OPEN on
its listed row. Release 2.0's took 38 minutes (run 033) and release 1.2's 43
minutes (run 023). Release 1.3's ``make signoff-frame-lead`` builds release
1.2, applies the frame lead's patches to a copy of the sources, runs the ECO
stage on the finished layout and signs off the result (run 029, 55 minutes).

The lock now also holds the 110 MHz grade's limits, which release 2.0 and
older do not include, so beside it their ``lock`` check fails on that file.
This was not run.

The lock that the sign-off command compares now holds the testbench and
cases with the frame lead folded in, so beside it the ``lock`` check of
releases 1.3 and 1.2 fails on the bench alone, and their other checks are
unaffected. They were not run again after the fold.
