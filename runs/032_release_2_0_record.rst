Run 032: whole sign-off of the gated layout, with its figures recorded
======================================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran in the working checkout at
commit ``0233585`` (the layout of run 031 with three leaves a line, and the
power goal in the configuration). The sign-off command ran on that commit.
The project's checks ran after it, by which time the checkout also held the
floorplan check's bound for a frozen outline (``f34c8c4``) and the gating
and queue tests' later commits, none of which touch the layout. It took
47 minutes.

.. code-block:: text

   PASS  goals        4 of 4 items passed
         goals power_mw 167.3 (at most 170)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff_all: rtg: failed: none

The project's checks passed: floorplan and scan targets, the clock report at
every corner, the hold table, the hold-buffer share, reset removal,
equivalence of the hand-off netlist with the RTL, a shift through all 16
scan chains, the four-state runs and the gating test.

.. list-table:: Figures against release 1.3 (run 029)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - This run
   * - Power on the workload (mW)
     - 196.67
     - 167.30
   * - Worst setup slack (ns)
     - +0.100
     - +0.040
   * - Worst hold slack (ns)
     - +0.132
     - +0.136
   * - Hold buffers, share of cell area
     - 0.66% (817 cells)
     - 0.58% (724 cells)
   * - clk_core skew at ss, tt, ff (ns)
     - 0.581, 0.365, 0.260
     - 0.571, 0.371, 0.256
   * - Synthesized cells, cell area (um2)
     - 86,902, 1,107,296
     - 87,112, 1,127,146

.. list-table:: Sign-off power by component, workload, func, tt (mW)
   :header-rows: 1

   * - Component
     - Release 1.3
     - This run
   * - Total
     - 196.67
     - 167.30
   * - Internal
     - 104.82
     - 73.89
   * - Switching
     - 53.69
     - 55.25
   * - Leakage
     - 0.16
     - 0.16
   * - Clock
     - 49.03
     - 52.11
   * - Sequential
     - 41.36
     - 39.78
   * - Combinational
     - 29.47
     - 28.11
   * - Macro, of which 38.0 is the stated SRAM power
     - 76.81
     - 47.31

``scripts/power_breakdown.py`` on this run's outputs puts the SRAMs'
Liberty share at 9.3 mW against 38.8 mW, since no high bank is clocked in
the workload, the low banks run in 31 to 33% of cycles and each table's
lookup port in 8%. That share rests on the typical-only view and is an
estimate. The clock network draws 3.1 mW more than release 1.3's: the
tree's lines rose from 52 to 73 and two trunk levels were added (11.3 mW
for lines, trunks, roots and pin, against 8.5 mW), and the due-time queues'
gates add 252 copies (0.7 mW), against the 640 registers that they stop
(about 2.5 mW, counted under sequential).

Setup is worse by 0.06 ns, on the DAC outputs. The worst path launches from
``u_dac_tx.dac_data[61]`` with a clock latency of 1.977 ns (release 1.2's
worst had 2.004 ns), and its launch takes 1.183 ns against 1.096 ns: the
register's output net carries 20.8 fF and the port buffer 15.9 fF. The
tree stage's estimate had kept 0.05 ns of slack there, and the routed
layout has 0.040 ns.

The sign-off command's mutant check drew a new survivor in target 1's
free-slot search (bit 4 of ``~waiting`` stuck at 1), which the twelve
locked runs never reach because no queue holds five replays. The queue-depth
test (``make queue-test``) fills every queue to seven and fails on a copy of
the RTL with that mutant. The check's score is 27 of 30 and 20 of 20, as
before.

Coverage reads 98.79% of lines and 97.77% of branches (97.95% before the
gates). The new uncovered branch is the hold arm of the due-time queue's
load (``rtl/target_replay.sv``, ``if (push)``), which the queue's clock
gate reaches only while ``test_mode`` holds it open, and no bench run sets
``test_mode``.

