Run 008: first whole sign-off
=============================

The sign-off command ran every check on the layout of run 007 (commit
``080d32d``, ``signoff run signoff/rtg.toml``, 46 minutes, most of it in
DRC). Its verdict lines and failures are kept in
``runs/signoff/008_first_signoff.txt``.

.. code-block:: text

   SIGNOFF FAIL rtg (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record

Passed: lock, design, bench, size, coverage, structure, grid, crossings,
placement, macros, mutants, parasitics, corners, gatesim (all twelve runs on
the synthesized and the final netlist from three random starts and all
ones), constrained, exceptions, sdc, power (193 mW, of which 77 mW is the
SRAMs' stated 4 and 3 mW), equiv, ir (0.60% of the supply on each rail, fed
at the block's met5 pins), routing (no router violation, no open or short),
lvs, rtl, drc (no marker) and goals (100% of core cycles carried a sample
on all three channels, each checked against the reference model).

Failed:

- antenna: 9 nets, long met3 and met4 wires into SRAM address and select
  pins and one logic gate. The flow's own check after routing had found
  none.
- electrical: the table SRAMs' port-0 read data pins load 52 to 66 fF
  against their 27.6 fF limit, and 31 pins see more than the 0.75 ns
  transition at ss.
- slack: 8 DAC outputs miss setup at ss by up to 0.078 ns.
- clocks: the DAC registers are clocked 1.28 ns (ss) and 0.70 ns (tt) before
  clk_core's mean, against 0.5 ns, and in shift 119 port registers of the
  short trees lie up to 2.0 ns from clk_shift's mean, against 1.2 ns. Both
  come from clk_core's long tree (runs 003 and 006).
- record: no row yet in ``runs/signoff.csv``. The next whole run records
  one.

The flow's own checks after routing (run 007) had read the same layout
more kindly:

.. list-table::
   :header-rows: 1

   * - Item
     - Flow's report (run 007)
     - Sign-off (run 008)
   * - Antenna violations
     - 0
     - 9 nets
   * - Setup at ss, worst
     - -0.117 ns
     - -0.078 ns
   * - Hold, worst
     - +0.068 ns
     - +0.048 ns

The first three are layout faults, which a scripted ECO stage on the routed
database fixes (run 009). The fourth is the open clock-tree item.
