Run 036: layouts at 9.09 ns
===========================

Three layouts were built at the 110 MHz grade with make's default thread
counts, each from synthesis at 9.09 ns (90,803 cells). The last is the
layout of commit ``16b456d``, built as commit ``740feab`` (the later commit
adds only the open item). Sign-off ran on it under both configurations, the
100 MHz one in full with ``--record``, and the project's checks ran on it.
Tree figures marked "estimate" are the tree stage's own at ss; routed
figures come from the clock report on the finished layout's SPEF.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Changes
     - DAC slack at 9.09 ns, tree stage (estimate)
     - Flow WNS at 9.09 ns, finished
     - Finding
   * - 1
     - DAC launch, window first, nearest drivers, no clock buffers on data
     - -0.154 ns (DAC at 1.978 ns, latest sink 2.475 ns)
     - -0.316 ns
     - Setup repair stopped at the DAC ends, which it cannot change, and
       left 181 ends missing at global route
   * - 2
     - 1, express pair for the 18 latest lines, repair without the DAC
       paths
     - -0.039 ns (DAC at 1.863 ns, latest sink 2.406 ns)
     - -0.214 ns
     - Only the DAC outputs miss at 9.09 ns (-0.180 ns). Sign-off's
       electrical check failed: repair had moved the reset synchronizers of
       ``rst_cal_n`` and ``rst_ring_n`` onto the pins' nets
   * - 2, port nets fixed
     - 2 with every port net but the clocks kept from repair
     - as 2
     - -0.278 ns
     - Rejected. It also fixed the supply nets, so fill cells were left
       unconnected and sign-off's grid check failed, and area rose 1.9%
   * - 3
     - 2 with a buffer put back at each input port after the last repair
     - as 2
     - -0.225 ns
     - Below

The buffer rule of layout 3 re-buffers every input port whose only load is
not a plain buffer, hold delay cells included, so it added 107 buffers where
two ports lacked one. A narrower rule was not built.

Sign-off of layout 3
--------------------

.. code-block:: text

   SIGNOFF PASS rtg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=169.12 period_ns=10 setup_slack_ns=0.13162 hold_slack_ns=0.12461 synth_cells=90803

   rtg_110, --only slack,clocks,electrical:
   PASS  electrical   19 of 19 items passed
   OPEN  slack        44 of 45 items passed
         output_setup/func/ss_100C_1v60: -0.18838 ns, u_dac_tx.dac_data[42] to dac_data[42]; 77 of 122 endpoints miss
   PASS  clocks       19 of 19 items passed

The ``record`` check wrote its 17 figures to ``runs/signoff.csv`` and
compared nothing. The 110 MHz configuration was not run in full, so its
lock, function, layout, DRC and LVS checks were not run under it, and its
figures are not recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 032)
     - Layout 3, 100 MHz
     - Layout 3, 110 MHz
   * - Setup slack, ss
     - +0.040 ns
     - +0.132 ns
     - -0.188 ns (DAC outputs only)
   * - Hold slack
     - +0.136 ns
     - +0.125 ns
     - +0.125 ns
   * - Power on the workload
     - 167.30 mW
     - 169.12 mW
     - not measured at 110 MHz
   * - clk_core skew at ss, tt, ff (clock report)
     - 0.571, 0.371, 0.256 ns
     - 0.680, 0.391, 0.252 ns
     - same layout
   * - DAC registers at ss
     - 1.968 to 1.995 ns
     - 1.890 to 1.918 ns
     - same layout
   * - Hold buffers
     - 0.58%
     - 0.57% (726 cells)
     - same layout

Power rose by 1.8 mW, with 0.88 mW left under the goal, because synthesis
at 9.09 ns gives 4% more cells and repair upsizes for 9.09 ns. Setup at 100
MHz gained 0.092 ns on release 2.0.

The clock report fails
----------------------

.. code-block:: text

   clock_report: ss_100C_1v60   clk_core insertion 1.890 min 2.279 mean 2.571 max ns over 11240 sinks, limit 4.50 PASS
   clock_report: ss_100C_1v60   clk_core skew 0.680 ns, limit 0.60                                             FAIL
   clock_report: ss_100C_1v60   DAC registers 97 at 1.890 to 1.918 ns, -0.388 to -0.361 ns from the mean
   clock_report: ss_100C_1v60   clk_core without the DAC registers: insertion 1.952 min 2.571 max ns, skew 0.618 ns

The tree stage estimated the latest sink at 2.406 ns, and it routed at
2.571 ns, 0.165 ns later, at the top of the gap seen on release 2.0's early
placements. The stage placed the DAC registers 0.55 ns below its estimate
of the latest sink, which left 0.05 ns for routing. The skew target fails at
ss at both grades, because skew does not depend on the period, so this
layout is no release. Sign-off's own clocks check, which reads the mean, passes.

Project checks
--------------

Every other project check passed on layout 3: the floorplan check, the hold
table (worst +0.075 ns, shift, ff, ``ring_out_data[7]``), the hold-buffer
share (0.57%), reset removal, equivalence of the finished netlist with the
RTL, the scan shift, the four-state runs and the gating test. CI passed its
17 steps in a clean clone of ``740feab`` (``runs/signoff/036_ci.txt``).

What failed or was not run
--------------------------

- The clock report's clk_core skew at ss (0.680 ns against 0.6 ns).
- The DAC outputs at 9.09 ns (-0.188 ns), listed in ``tb/pending``.
- A full sign-off under the 110 MHz configuration, and a ``--record`` run
  of it.
- A layout with the DAC window taken from the tree's latest sink after
  routing's usual gap, or with the express pair chosen after the late-load
  moves. Neither was built.
