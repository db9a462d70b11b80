Run 013: clk_core's own inverter tree, routed
=============================================

This run builds clk_core's tree from the flow's clock-tree stage
(``flow/cts.tcl``) and routes it to the finished layout. The tree runs
from one pin inverter through root inverters to lines of two ``clkinv_16``
along the channels, then leaf inverters, hubs and taps. The DAC registers
(``sdfrtp_1`` with ``buf_6`` port buffers) hang on inverter pairs from the
pin. Every net of the tree is a clock net, so the placement estimate times
it with the clock layers' RC, which run 011 had missed. Balancing sizes
lines, hubs and taps toward the DAC registers' arrival, within 0.18 ns of
slew at the sinks and 0.4 ns at each balanced cell's own loads. The short
trees are delayed at their pins to about 1.8 ns at ss, so that shift sees
them near clk_core.

The flow ran from synthesis to the hand-off views in build ``build/rtg``
from a fresh build folder. Figures below are from ``make clock-report
CLOCK_STAGE=6_1_finish``, which reads each corner's extracted parasitics.
The tree and flow are those of commit ``7c513e5``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (routed)
     - Run 013 (routed)
   * - clk_core latest sink, ss
     - 3.59 ns
     - 2.636 ns
   * - clk_core earliest logic sink, ss
     - 3.03 ns
     - 1.720 ns
   * - DAC registers, ss
     - 1.84 ns
     - 1.943 to 1.954 ns
   * - DAC registers from the mean, ss / tt / ff
     - -1.28 / -0.70 / - ns
     - -0.286 / -0.157 / -0.094 ns
   * - clk_core skew with the DAC registers, ss / tt / ff
     - 1.76 / 1.08 / 0.80 ns
     - 0.916 / 0.545 / 0.368 ns
   * - clk_echo, clk_cal, clk_ring insertion at ss
     - 0.85, 1.18, - ns
     - 1.89 to 1.92, 1.87 to 1.94, 1.77 to 1.80 ns

Sign-off's ``clocks`` and ``slack`` checks, run with ``--only clocks,slack``
on the layout before the slew limit (same tree otherwise): slack passed
(setup +0.193 ns, hold +0.131 ns), and ``clocks`` passed every item but the
pending row for port skew, which it reported as no longer failing. The row
was removed. That layout left 55 slew misses at hub outputs (up to 1.006 ns
against 0.75 ns), where balancing had slowed hubs to ``clkinv_2``. The slew
limit at each balanced cell's loads removed them (0 misses after the ECO
stage of this run).

Diagnosis of the skew left at ss
--------------------------------

Read from a dump of every sink's arrival and its driver chain at ss, routed
and estimated:

- About 130 sinks arrive before the DAC registers, from 1.72 to 1.84 ns:
  clock-gate copies of six sinks each near the east pin, whose hubs cannot
  be slowed without pushing their other taps past the latest sink, and
  whose own copy at ``sdlclkp_1`` breaks the sink slew limit.
- 70 sinks at the far west end arrive at 2.61 to 2.65 ns, 0.22 ns later
  than the estimate. Their line's second inverter stands at the path's
  midpoint and drives 1.8 mm to the leaf, and the estimate misjudges that
  long stage most.
- Over all sinks the routed arrival is 0.04 ns later than the estimate on
  average, from -0.08 to +0.24 ns.

Not tried for lack of time: placing the line's second inverter further
along the path (``line_bias``), or lines of four inverters on the longest
paths. The row ``clock-skew`` in ``signoff/pending`` carries these figures.
