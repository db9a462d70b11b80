Run 016: four-inverter lines on clk_core's longest paths (not kept)
===================================================================

Run 013's diagnosis put the far-west sinks about 0.2 ns late through a leaf
that hangs 1.4 mm or more from its line's second inverter. This trial
spread more inverters along each line: a line of length L got
``max(2, 2 * ceil(L / 1600 um))`` inverters at equal spacing, so that the
lines over 1.6 mm (the longest is 2,851 um) had four ``clkinv_16`` at
about 0.7 mm in place of two at about 1.4 mm. Everything else was the flow
of commit ``53d00b1``.

It ran in a separate build folder from that commit's placed database
(``3_4_detail_place``), through the clock-tree and repair stages, and was
judged with ``make clock-report`` at ``4_2_cts_repair`` (parasitics
estimated from the placement). The baseline column is the same report on
commit ``53d00b1``'s own ``4_2_cts_repair``, built in the same session.

.. list-table::
   :header-rows: 1

   * - Figure at 4_2_cts_repair
     - Commit 53d00b1
     - Four-inverter lines
   * - Logic sinks before balancing, ss
     - 1.632 to 2.584 ns
     - 1.638 to 2.743 ns
   * - Logic sinks after balancing, ss
     - 1.739 to 2.620 ns
     - 1.750 to 2.778 ns
   * - DAC registers, ss
     - 1.936 to 1.947 ns
     - 1.946 to 1.957 ns
   * - clk_core skew ss / tt / ff
     - 0.882 / 0.548 / 0.418 ns
     - 1.028 / 0.632 / 0.472 ns

Result: the latest sink came 0.16 ns later, not earlier. Two more
``clkinv_16`` stages cost more than the shorter wire saved, so the length
of a line's last segment is not, by itself, what makes the far-west sinks
late. Where the rest of their delay lies was not measured in this trial.
The change was not kept. The trial's build folder and
logs were not kept either, and the figures above are copied from its clock
report and tree log lines.
