Run 037: DAC pairs at their pins, and the record runs of release 3.0
====================================================================

The layout of run 036 missed the clock report's clk_core skew target at ss
(0.680 ns against 0.6 ns), and its DAC outputs missed 9.09 ns by 0.188 ns.
This run reads why from that layout's routed paths, changes two things in
the flow (commit ``788a3bb``), builds the layout again at 9.09 ns with
make's default thread count, and runs sign-off under both configurations
with ``--record``. The layout is the one that release 3.0 is built from.

What the routed DAC paths showed
--------------------------------

Detail placement put each DAC register beside its port buffer at the pin,
but later stages legalized around them and moved them. On run 036's
finished layout, read with the router's database:

.. list-table::
   :header-rows: 1

   * - Stage of run 036's layout
     - Buffer to pin row, mean and worst
     - Register to buffer (cell origins), mean and worst
   * - Detail placement
     - 1.3 and 5.6 um
     - 18.1 and 25.2 um
   * - Tree stage
     - 3.7 and 20.6 um
     - 14.8 and 33.6 um
   * - Hold stage
     - 4.1 and 25.7 um
     - 16.6 and 52.3 um
   * - Finished
     - 8.4 and 35.5 um
     - 21.9 and 56.2 um

In sign-off's timing of that layout at 9.09 ns, outputs whose register
output wire was under 1 um kept +0.005 to +0.026 ns, while the worst,
``dac_data[40]``, missed by 0.245 ns with a register output that took
0.871 ns into 19.4 fF. The window below the latest sink, which the tree
stage set to 0.52 ns, came out 0.551 ns at the tree stage and 0.680 ns
routed: routing delayed the latest sink by 0.165 ns and the DAC registers
by about 0.035 ns.

Changes (commit ``788a3bb``)
----------------------------

- Detail placement sizes each DAC register (``sdfrtp_1``) and port buffer
  (``buf_6``) before it places them, puts the buffer against the core's edge
  in the pin's row and the register just west of it, and makes both FIRM
  after legalizing, so that the later stages legalize around them.
- The tree stage places the DAC registers at most 0.40 ns below the latest
  sink (``dac_window``, was 0.52 ns), leaving room for the 0.13 ns that
  routing added to the window on run 036's layout.

The stage table of the new layout (``build/rtg/reports/stages.txt``):

.. code-block:: text

   3_4_detail_place     cells  154647  area   1078025.2 um2  wns   -3.085 ns  tns   -998.491 ns
   4_1_cts              cells  158129  area   1150418.3 um2  wns  -20.786 ns  tns -24180.109 ns
   4_2_cts_repair       cells  159142  area   1157470.1 um2  wns   -0.131 ns  tns     -9.699 ns
   5_1_hold             cells  159534  area   1161684.1 um2  wns   -0.131 ns  tns     -9.700 ns  hold    0.150 ns
   5_2_global_route     ... global_route left no overflow
   5_3_detail_route     cells  162002  area   1196975.5 um2  wns   -0.209 ns  tns    -15.604 ns  hold    0.125 ns
   6_1_finish           cells  162016  area   1197013.0 um2  wns   -0.209 ns  tns    -15.611 ns  hold    0.124 ns

Detail placement reports the pairs after legalization: register to buffer
at most 15.52 um apart (edge to edge) and buffer at most 6.61 um off the
pin's row. On the finished layout they stand where detail placement left
them (buffer to pin row 1.9 um mean, 6.6 um worst; register output wire 5.3
um mean, 15.8 um worst, against 62 um before). The port net, from the
buffer to the pin and to the load buffer, which is not fixed, is 42 um long
on average and 149 um at worst; fixing the load buffer beside the port
buffer would take some of the port buffer's 0.28 ns, which was not built.

The tree stage put the DAC registers at 1.990 to 1.997 ns against a target
of 2.004 ns, with the latest logic sink at 2.421 ns (window 0.431 ns) and
DAC slack at 9.09 ns of -0.126 ns in its estimate.

Clock report and DAC launch, routed
-----------------------------------

.. code-block:: text

   ss_100C_1v60   clk_core insertion 2.039 min 2.272 mean 2.539 max ns over 11240 sinks, limit 4.50 PASS
   ss_100C_1v60   clk_core skew 0.500 ns, limit 0.60                                             PASS
   ss_100C_1v60   DAC registers 97 at 2.039 to 2.054 ns, -0.233 to -0.218 ns from the mean
   tt_025C_1v80   clk_core skew 0.288 ns, limit 0.60                                             PASS
   ff_n40C_1v95   clk_core skew 0.197 ns, limit 0.60                                             PASS

Routing widened the window by 0.069 ns this time (0.431 to 0.500 ns): the
latest sink by 0.118 ns and the DAC registers by about 0.05 ns. In
sign-off's setup report at 9.09 ns the worst output, ``dac_data[30]``, has
L 2.0447 ns and X 1.0225 ns: the register's falling clock-to-output 0.7446
ns into 6.3 fF and the buffer 0.2770 ns into 33.7 fF. X fell by 0.183 ns
from run 036's worst, and L rose by 0.125 ns, so the DAC slack stays where
it was: +0.133 ns at 10 ns and -0.187 ns at 9.09 ns.

``make dac-launch-cells`` times each scan flip-flop with reset beside each
port buffer from the ss Liberty alone, with the 5% late derate, 0.11 ns of
clock slew, 2 fF on the register's output and 30 fF and a ``buf_1`` on the
port:

.. code-block:: text

   dac_launch_cells: sdfrtp_1  buf_6   0.972 ns
   dac_launch_cells: sdfrtp_1  buf_8   0.993 ns
   dac_launch_cells: sdfrtp_1  buf_4   1.000 ns
   dac_launch_cells: sdfrtp_2  buf_6   1.021 ns
   ...
   dac_launch_cells: sdfrtp_4  buf_2   1.256 ns

The layout's pair is the fastest of these, so the launch has no 0.19 ns to
give. The 110 MHz grade needs the latest sink about 0.2 ns earlier, with
the DAC registers kept within 0.6 ns of it (specification, section Closing
the 110 MHz grade).

The power workload of the 110 MHz configuration
-----------------------------------------------

The first full run under the 110 MHz configuration failed sign-off's power
check and could not run its IR check:

.. code-block:: text

   FAIL  power        5 of 6 items passed, 1456 s
           fail period/clk_core: the workload test=workload runs clk_core at 10 ns, and the mode func signs it off at 9.09 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1456 s

The power check wants the workload at the signed-off period, and the bench
takes the core period as ``+period_ns``. The specification had said that
the bench sets its own 10 ns clock, so that the 110 MHz configuration's
power figure would be that of 100 MHz; that was wrong. Each configuration
now names its own workload (commit ``2b80148``), the 110 MHz one with
``+period_ns=9.09``, and power and IR were run again under it with
``--record``.

Sign-off of the layout
----------------------

Under the 110 MHz configuration, in full with ``--record`` (before the
power workload was fixed), then power and IR again. Every other check
passed; the verdict lines are in ``runs/signoff/037_rtg_110_record.txt``:

.. code-block:: text

   SIGNOFF FAIL rtg_110 (not signed off): 26 passed; failed: power, ir; open: slack
   OPEN  slack        44 of 45 items passed
         fail output_setup/func/ss_100C_1v60: -0.18716 ns, u_dac_tx.dac_data[30]$_DFF_PP0_/Q to dac_data[30]; 97 of 122 endpoints miss ...
   PASS  lvs          11 of 11 items passed, 2551 s
   PASS  drc          3 of 3 items passed, 4576 s

   --only power,ir, workload at +period_ns=9.09:
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=181.63
   (report: ir_drop_pct 0.526; VPWR worst 9.47 mV, VGND 4.04 mV)

The full run wrote its 16 figures to ``runs/signoff.csv`` and dropped the
power figure that the power run had written before it ended, so power was
recorded once more alone (``--record --only power``).

Under the 100 MHz configuration, with ``--record`` on eleven checks, and
power and IR in a run of their own (``runs/signoff/037_rtg_record.txt``):

.. code-block:: text

   SIGNOFF PARTIAL rtg (not signed off): 11 passed
   figures: power_mw=168.65 period_ns=10 setup_slack_ns=0.13284 hold_slack_ns=0.11794 synth_cells=90803
            cell_area_um2=1.142e+06 wire_length_um=5.961e+06
   --only power,ir (report: ir_drop_pct 0.478; VPWR worst 8.61 mV, VGND 3.67 mV)

Against run 036's layout the 100 MHz figures moved: power 169.12 to 168.65
mW, setup +0.132 to +0.133 ns (the DAC outputs in both), hold +0.125 to
+0.118 ns, cell area 1,137,240 to 1,142,042 um2. ``make lef-compare``
against release 2.0's LEF finds the geometry identical
(``runs/signoff/037_lef_compare.txt``), and ``make slack-groups`` gives the
setup groups of both configurations and of release 2.0's layout, whose
slack check was run again for the comparison
(``runs/signoff/037_slack_groups.txt``).

Project checks
--------------

On this layout every project check passed (``make`` targets with
``BUILD_DIR`` set to its folder): the floorplan and scan check, the clock
report at all three corners, the hold table (worst +0.071 ns, shift, ff,
``ring_out_data[4]``; func worst +0.124 ns at ff), the hold-buffer share
(0.61%, 789 cells, 7,016.7 of 1,142,041.6 um2), reset removal, equivalence
of the finished netlist with the RTL, the shift through all 16 scan chains,
the four-state runs and the gating test. The hold table and the clock
report read the flow's own SPEF, with the 110 MHz functional constraints
that the flow builds with.

What failed or was not run
--------------------------

- The DAC outputs at 9.09 ns: -0.187 ns at ss, 97 of 122 ends, listed in
  ``tb/pending``. The DAC skew margin at 100 MHz went from 0.029 ns
  (release 2.0) to 0.100 ns and the DAC setup margin from +0.040 to +0.133
  ns, but the 110 MHz miss did not move.
- A layout with the load buffer fixed beside the port buffer.
- The hold table's worst narrowed from +0.120 ns on release 2.0's layout to
  +0.071 ns here, on the same end (shift, ff, ``ring_out_data[4]``); its
  cause was not read.
- The 100 MHz configuration was run with ``--record`` on the eleven checks
  that give the recorded figures and the ones these changes can move
  (bench, size, placement, routing, power, slack, exceptions, constrained,
  sdc, clocks, electrical), not in full. Its other checks ran in full on
  this layout under the 110 MHz configuration, DRC and LVS among them, and
  under the 100 MHz one on run 036's layout; the release run runs both in
  full.
