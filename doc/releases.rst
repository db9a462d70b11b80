Release history
===============

``rtg`` has had six releases. Releases 1.2, 1.3 and 2.0 are signed off at
100 MHz; release 3.0 is signed off at 100 MHz and open at 110 MHz. The repository holds no tags, so each release is named by its
commit, and ``runs/`` has each run's record. The README, section Rebuilding a
release, gives the command that rebuilds each signed-off release.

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
The README, section Targets and results, gives release 3.0 at both grades
against release 2.0.

Figures at 100 MHz that narrowed from release 2.0, and why:

- Setup on the inputs and the SRAM input pins: ``dac_sync`` +2.040 to
  +1.432 ns, echo and calibration data by 0.18 and 0.23 ns, SRAM pins
  +3.621 to +2.898 ns, each with more than 1.4 ns left. Their causes were
  not read.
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
figures, and CI passed in a clean clone (run 034).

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
and sign-off configuration (README, section Rebuilding a release). The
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
