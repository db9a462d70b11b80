Run 031: layouts of the folded and gated RTL, and the clock tree around the new gates
=====================================================================================

These layouts were built on main between the fold of the frame lead
(``ddfde4b``) and the first release candidate of release 2.0, with the flow's
default thread counts unless a row says otherwise. Each figure comes from the
stage logs and reports named beside it. Tree figures marked "estimate" come
from the tree stage's own timing on placement parasitics at ss; routed
figures come from the clock report on the finished layout with its SPEF.

Folded RTL, before any gate
---------------------------

The frame lead moved one tap of ``dac_tx``'s shift register, and synthesis
gave 86,902 cells against 86,874 for release 1.2. The placement came out
different, and setup failed where release 1.3 had met it:

.. code-block:: text

   4_2_cts_repair  wns -1.198 ns  tns   -86.867 ns
   5_2_global_route wns -3.616 ns tns -1015.540 ns
   Startpoint: u_trajectory.u_target[1].range_value[17]$_DFFE_PP0P_
   Endpoint:   u_target[1].u_replay.due[1][19]$_DFFE_PP_

Of the 945 failing ends at global route, 316 ran from the trajectory's
range registers and 64 from the capture control's cycle counter into the
due-time queues. The trajectory sits in the north band (median 1,094,
2,472 um) and target 1's replay in the south (1,340, 609 um), so the path
was a range sum, 1.9 mm of wire and the due-time sum in one cycle. The
repair took the path as out of reach and stopped early, which left the
multipliers of ``target_synth`` unrepaired too. The run was stopped before
detailed routing.

The fix is in the RTL and keeps every port's function in every cycle. Each
``target_replay`` counts cycles in a counter of its own and registers a copy
of the range's integer part, loaded from the value that the trajectory's
range register loads in the same cycle (specification, section Data flow
and latency). On the next layout the tree's repair stage ended at +0.123 ns
and the path was gone from the failing ends.

Clock gates and the tree's latest sinks
---------------------------------------

With the gates of the specification's first plan (SRAM ports, due-time
queues and trajectory state), clk_core's skew in the tree's estimate rose
from 0.547 ns (folded RTL, no gate) to 0.672 ns. The latest sinks were
copies of the new gates:

.. code-block:: text

   late 2.650 u_trajectory.u_target[3].range_rate[25]/CLK   drv u_state_gate copy at (717, 2803)
   late 2.636 u_target[1].u_replay.due[1][18]/CLK           drv u_due_gate copy at (481, 570)
   late 2.611 u_target[1].u_replay.sine_is[5]/CLK           drv u_read_gate copy at (693, 619)

Over all taps of that tree, a gate copy took 0.32 to 0.34 ns from its clock
input to its sinks and a free tap 0.28 ns, with the same latest input
arrival (2.29 ns) in the south-west. A copy drives 2 to 4 sinks, so the
difference is the gate's own delay at the hubs' slew, and sizing did not
remove it. The runs below are on one placement each and change one thing:

.. list-table:: Tree-stage estimates at ss (ns)
   :header-rows: 1

   * - Change
     - Latest logic sink
     - DAC registers
     - Skew
   * - Folded RTL, no gate (reference)
     - 2.550
     - 2.003
     - 0.547
   * - All planned gates
     - 2.650
     - 1.978
     - 0.672
   * - and one gate copy per 8 sinks
     - 2.669
     - 2.010
     - 0.659
   * - and hub slew 0.10 ns
     - 2.637
     - 1.978
     - 0.659
   * - and leaf slew 0.12 ns
     - 2.628
     - 1.978
     - 0.650
   * - and a line stage every 800 um
     - 2.830 (before balancing)
     - 1.998
     - worse
   * - and late taps moved to earlier hubs
     - 2.601
     - 1.978
     - 0.623
   * - Trajectory state ungated, late taps moved
     - 2.577
     - 1.994
     - 0.583
   * - and two trunk levels ahead of the lines
     - 2.509
     - 1.947
     - 0.562
   * - and late taps pulled in from 0.50 ns above the DAC registers
     - 2.464
     - 1.947
     - 0.517

The trajectory state's gate was taken out of the RTL (specification,
section Clock gating for power). The tree stage now moves each tap whose
sinks lie more than ``tree_skew_target`` after the DAC registers to an
earlier hub within reach, and then each such hub to an earlier leaf, and
the pin drives the roots through two trunk levels of three, so that no
inverter ahead of the lines drives more than three. Larger hubs or leaves
and more stages along the lines did not help: the far line stages are
limited by their drivers, not by the wires' resistance.

The power of one gate copy per 8 sinks was measured on the folded RTL's
placement: clock power 46.3 mW against 55.1 mW in the tree stage's own
estimate at tt (all inputs at 10% activity), and register power 1.9 mW
higher, but the skew rose by 0.02 ns, so the flow keeps 4. Free taps of
``clkbuf_8`` and smaller (a tap slew of 0.2 ns) saved 3.6 mW there and
raised the skew from 0.547 to 0.590 ns, so the flow keeps 0.12 ns.

Global routing in the strip above the azimuth table
---------------------------------------------------

The first gated layout stopped at global routing with one track of
overflow, and the next, with the stop moved after the repair's full
reroute, with ten, all in the 32 um strip between the azimuth table's top
edge (2,926 um) and the core's (2,958 um). The placer had put the
trajectory's range registers, their sum and their buffers there (about 850
cells), whose wires can run only along the strip. A soft placement
blockage now covers the strip above any macro within 40 um of the core's
top edge, and the next layout routed without overflow (119 cells remain in
the strip after legalization).

Power and the routed tree of the candidate layouts
--------------------------------------------------

The first candidate (all flow changes above but the hub move) routed with
setup +0.031 ns and hold +0.126 ns in the flow's own timing. Sign-off's
power check on it (``--only power``) read 165.6 mW on the workload against
196.7 mW for release 1.3:

.. list-table:: Sign-off power, workload, func, tt (mW)
   :header-rows: 1

   * - Component
     - Release 1.3 (run 029)
     - First gated candidate
   * - Total
     - 196.67
     - 165.56
   * - Internal
     - 104.82
     - 73.66
   * - Switching
     - 53.69
     - 53.73
   * - Leakage
     - 0.16
     - 0.16
   * - Clock
     - 49.03
     - 50.71
   * - Sequential
     - 41.36
     - 39.83
   * - Combinational
     - 29.47
     - 27.70
   * - Macro (38.0 of it from the stated SRAM power)
     - 76.81
     - 47.31

Its routed tree missed the skew target at ss, 0.672 ns against the
estimate's 0.601 ns. The clock report's worst tree slew was 0.506 ns, at the
input of a leaf at the far end of a line whose last stage drives 1.45 mm of
wire and five leaves (0.43 pF). Doubling the width of the lines' wires made
it worse (0.713 ns routed): the wire capacitance rose from 0.25 to 0.45 pF
on a stage that its driver limits, so the flow keeps only the doubled
spacing.

The last stage's load was the lever. With at most three leaves on a line
(``line_leaves``, six before), the flow builds 73 lines instead of 52, and
on the same placement the routed tree met the target:

.. list-table:: Routed clk_core at ss, from the clock report (ns)
   :header-rows: 1

   * - Tree
     - Insertion (min to max)
     - DAC registers
     - Skew
     - Worst tree slew
   * - Six leaves a line, late hubs and taps moved
     - 1.951 to 2.591
     - 1.978 to 2.000
     - 0.640
     - 0.493
   * - Three leaves a line (kept)
     - 1.956 to 2.527
     - 1.968 to 1.995
     - 0.571
     - 0.483

The six-leaf layout was routed with six threads, the three-leaf one with
the flow's default eight. The kept layout routed with setup +0.017 ns and
hold +0.129 ns in the flow's own timing, and its tt and ff skews are
0.371 and 0.256 ns. Its whole sign-off is run 032.

Not checked here: the power of the kept tree on its own (the sign-off of
run 032 gives it), and whether three leaves a line holds its margin on
other placements. Each layout of this record was built once.
