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
     - Latest DAC register at ss, output slack (tree stage's log)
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

The tree stage's log and the clock report of trials A and B at ss read
as below. The clock report reads the placed database after repair, so its
DAC figures differ from the log's by a few picoseconds.

.. code-block:: text

   A  cts: DAC registers 97, clock 1.974 to 1.986 ns, output slack 0.084 ns
   A  ss_100C_1v60   clk_core insertion 1.975 min 2.202 mean 2.560 max ns over 11093 sinks, limit 4.50 PASS
   A  ss_100C_1v60   clk_core skew 0.585 ns, limit 0.60                                             PASS
   A  ss_100C_1v60   DAC registers 97 at 1.975 to 1.985 ns, -0.228 to -0.217 ns from the mean
   B  cts: DAC registers 97, clock 2.007 to 2.018 ns, output slack 0.051 ns
   B  ss_100C_1v60   clk_core insertion 2.003 min 2.225 mean 2.560 max ns over 11093 sinks, limit 4.50 PASS
   B  ss_100C_1v60   clk_core skew 0.556 ns, limit 0.60                                             PASS
   B  ss_100C_1v60   DAC registers 97 at 2.010 to 2.017 ns, -0.214 to -0.207 ns from the mean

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

A dump of the routed arrivals at ss named the new latest sinks. For each
sink it gives the drivers back to the pin, with each driver's place in um,
its fan-out (fo), and the arrival (a) and slew (s) at its output in ns. The
latest two, with their first two drivers:

.. code-block:: text

   late 2.643 u_target[1].u_synth.elevation_factor_qq[3]$_DFFE_PP_/CLK
       ck_tap_free_585(sky130_fd_sc_hd__clkbuf_4) @2057,1955 fo2 a=2.642 s=0.176
       ck_hub_1190(sky130_fd_sc_hd__clkinv_8) @2073,2146 fo19 a=2.140 s=0.338
   late 2.651 u_target[1].u_synth.azimuth_sample_i[6]$_DFF_P_/CLK
       u_target[1].u_replay.u_read_gate.u_cell_tap977(sky130_fd_sc_hd__sdlclkp_2) @1937,1895 fo3 a=2.650 s=0.176
       ck_hub_1181(sky130_fd_sc_hd__clkinv_8) @1919,2083 fo24 a=2.124 s=0.311

They lie in the east, not the far west, behind two hubs that drive 19 and 24 taps
(``ck_hub_1190``, ``ck_hub_1181``). Balancing to within 0.01 ns of the DAC
registers had hung 89 early taps on nearby hubs (8 in run 018), and the
estimate had judged those hubs' loaded nets in time, but their routed nets
were about 0.07 ns slower. The sign-off command was stopped after this
report, before its checks finished, so this run has no verdict.
