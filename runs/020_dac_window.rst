Run 020: DAC registers later within their output slack
======================================================

On run 018's layout the earliest sinks of clk_core (1.949 ns at ss) sat
beside the DAC registers (1.955 ns), so the skew (0.634 ns) was the latest
sink (2.583 ns) less the DAC registers' clock. The DAC registers were held
there by the tree's own margin on their output slack (0.1 ns at ss, against
0.137 ns routed), and the early hubs were balanced only to within 0.05 ns
of them. The latest sinks had not moved in the trials of runs 016 and 018,
so this run moved the early end.

Trials ran from the placed database of commit ``925655d`` through the
clock-tree and repair stages, judged with ``make clock-report`` at
``4_2_cts_repair`` (placement estimate).

.. list-table::
   :header-rows: 1

   * - Trial
     - DAC registers at ss, output slack
     - Logic sinks at ss
     - clk_core skew ss / tt / ff
   * - Run 018's flow (trial F of run 018)
     - 1.955 ns, 0.133 ns
     - 1.909 to 2.560 ns
     - 0.651 / 0.410 / 0.301 ns
   * - A: output slack margin 0.05 ns, balancing to within 0.01 ns
     - 1.986 ns, 0.084 ns
     - 1.975 to 2.560 ns
     - 0.585 / 0.382 / 0.285 ns
   * - B: A with the DAC window 0.52 ns below the latest sink (0.55 before)
     - 2.018 ns, 0.051 ns
     - 2.003 to 2.560 ns
     - 0.556 / 0.374 / 0.281 ns
   * - C: A with the window at 0.50 ns
     - same as B, held by the slack margin
     - same as B
     - 0.556 / 0.374 / 0.281 ns

Trial B was kept (commit ``003f085``). It spends 0.08 ns of the DAC
outputs' setup slack at ss, which stays positive with the 5% derate and
0.3 ns of uncertainty, on 0.095 ns of skew.

Routed, the trial did not hold. A clean clone of commit ``003f085`` ran
``make signoff``; its clock report on the extracted parasitics gave:

.. list-table::
   :header-rows: 1

   * - Figure (routed, ss unless named)
     - Run 018
     - Run 020
   * - DAC registers
     - 1.955 to 1.965 ns
     - 2.012 to 2.023 ns
   * - clk_core sinks
     - 1.949 to 2.583 ns
     - 1.994 to 2.651 ns
   * - clk_core skew ss / tt / ff
     - 0.634 / 0.398 / 0.275 ns
     - 0.657 / 0.358 / 0.251 ns

A dump of the routed arrivals at ss named the new latest sinks. They lie in
the east, not the far west, behind two hubs that drive 19 and 24 taps
(``ck_hub_1190``, ``ck_hub_1181``). Balancing to within 0.01 ns of the DAC
registers had hung 89 early taps on nearby hubs (8 in run 018), and the
estimate had judged those hubs' loaded nets in time, but their routed nets
were about 0.07 ns slower. The sign-off command was stopped after this
report, before its checks finished, so this run has no verdict.
