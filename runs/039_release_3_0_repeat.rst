Run 039: release run of release 3.0 on a replaced machine
==========================================================

Run 038's sign-off log was lost with its machine (run 038). On the
replaced machine, whose ``build/`` began empty, this run repeats release
3.0's release run from a clean clone of its commit, rebuilds release 2.0 to
read a narrowed hold margin, and estimates one more lever on the 110 MHz
grade's DAC outputs.

Release run
-----------

A clean clone of ``f8232b2`` under the project's root ran ``make signoff
SIGNOFF_OPTIONS=--release`` from 00:58 to 02:15 (77 minutes), with make's
default thread count:

- Every stage rebuilt from synthesis in about 7 minutes. The finished DEF
  is byte for byte run 037's (MD5 ``6ebd0d3e3c36bddb9639bb14da69abc4``).
- The 100 MHz configuration gave ``SIGNOFF PASS rtg: 30 passed; not
  applicable: frozen, rebuilt, levels, faults`` under the release bars,
  with ``record`` (19 of 19) and ``goals`` (4 of 4), in 35 minutes (DRC
  the last, at 2,092 s). Its figures line equals the recorded figures in
  ``runs/signoff.csv``: power 168.65 mW at 10 ns, setup +0.13284 ns, hold
  +0.11794 ns, 90,803 synthesized cells.
- The 110 MHz configuration, which has a row in ``tb/pending``, ran
  without the release bars and gave ``SIGNOFF OPEN rtg_110 (not signed
  off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels,
  faults``. The one open item is the listed one: the DAC outputs at ss,
  -0.18716 ns on ``dac_data[30]``, 97 of 122 ends. Its ``record`` check
  passed 19 of 19 (power 181.63 mW at 9.09 ns).
- Every project check passed: the floorplan and scan targets, the clock
  report at each corner (clk_core skew 0.500, 0.288 and 0.197 ns), the
  hold table (worst +0.071 ns, shift at ff, ``ring_out_data[4]``), the
  hold-buffer share, reset removal at each corner, equivalence, the shift
  through all 16 chains, the four-state runs and the gating test.
  ``signoff_all`` ended ``failed: none`` and make with exit status 0.

The lines are in ``runs/signoff/039_release_3_0_signoff.txt``. Every
clock-report and hold-table figure there is run 037's.

CI
--

CI (``bash .ci/run`` with an empty ``HOME``) ran in a clean clone of
``53119e6`` beside the release run, from 01:24 to 01:37, and passed its 17
steps, the layout flow taking 393 s of them
(``runs/signoff/039_ci.txt``). ``53119e6`` is ``fed2138`` with the
``hold-path`` target added below.

Why the hold table's worst narrowed
-----------------------------------

Release 2.0's worst entry of the hold table, +0.120 ns, and release 3.0's,
+0.071 ns, are on the same end: ``ring_out_data[4]`` in shift at ff. A
clean clone of ``b792877`` rebuilt release 2.0 with ``make handoff``; its
DEF is byte for byte release 2.0's (MD5
``0a90d7840ce07782213e8fd4a70cf756``), and its hold table gives +0.120 ns
there again. ``make hold-path`` (new, ``scripts/hold_path.tcl``) reported
the path on both layouts, with both clocks expanded
(``runs/signoff/039_ring_out_hold.txt``):

.. list-table::
   :header-rows: 1

   * - Part of the path, shift at ff
     - Release 2.0
     - Release 3.0
   * - clk_ring to the launching register
     - 0.566 ns
     - 0.610 ns
   * - Register clock to Q
     - 0.217 ns (into 17 fF)
     - 0.181 ns (into 3 fF)
   * - Q to the port
     - 0.232 ns (``inv_2``, ``inv_1``, output ``buf_1``)
     - 0.201 ns (``buf_4``, output ``buf_2``)
   * - Data arrival
     - 1.015 ns
     - 0.992 ns
   * - Reference clock (clk_core's tree to a register near its mean) plus
       0.05 ns of uncertainty
     - 0.895 ns
     - 0.922 ns
   * - Slack
     - +0.120 ns
     - +0.071 ns

The shift constraints time the ring outputs from the shift clock's mean
arrival at the registers, which the path reaches through a register of
clk_core's tree near that mean. Of the 0.049 ns, 0.027 ns is that
reference coming later: clk_core's tree at ff is 0.028 ns later on the
mean in release 3.0 (0.892 against 0.864 ns), and on this path the clk_core
pin's own net takes 0.047 ns longer (0.104 against 0.057 ns, with three
loads on it against two). The other 0.023 ns is the data
arriving earlier: the layout built at 9.09 ns buffers the register's
output with a ``buf_4`` and an output ``buf_2`` in place of two inverters
and a ``buf_1``, so the register drives one load and the path is 0.067 ns
faster, of which a launch clock 0.044 ns later gives back most. The margin
stays above zero at every corner (+0.183 ns at tt, +0.522 ns at ss).

One more lever on the 110 MHz DAC outputs, estimated
----------------------------------------------------

The port net from each port buffer to the pin and the load buffer is 42 um
long on average and 149 um at worst, because the load buffer is not fixed
beside the port buffer. ``make dac-launch-cells`` now takes the port net's
wire load from ``DAC_PORT_WIRE``. For the fastest pair (``sdfrtp_1`` and
``buf_6``), the launch falls from 0.972 ns with 30 fF on the port to 0.945
ns with 14 fF, as for a load buffer beside the port buffer: 0.027 ns, from
the ss Liberty alone and not from a layout. The DAC registers can come at
most 0.100 ns earlier before clk_core's skew at ss reaches 0.6 ns, since
other sinks share their 2.039 ns. The two together come to about 0.13 ns
against the 0.187 ns that the grade misses, with no skew margin left, so
no layout was built for them, and the grade stays open as listed.
