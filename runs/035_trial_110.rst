Run 035: trial of release 2.0 at 9.09 ns
========================================

Release 2.0's RTL and floorplan were built with the 110 MHz grade's
functional constraints (``constraints/func_110.sdc``) through synthesis,
placement and the tree stage, on commit ``31adaca`` in a build folder of its
own (``make cts`` with ``SDC_FILE`` set, 8 threads). Release 2.0's routed
layout was also timed at 9.09 ns by the sign-off command
(``--only slack,clocks`` with ``signoff/rtg_110.toml``). The ends were
grouped by ``scripts/failing_ends.tcl``, which sorts each end by its kind
(ports, clock-gate enables, macro pins, inputs) and registers by the unit of
the capture register. Tree figures are the tree stage's own estimates on
placement parasitics at ss.

Release 2.0's routed layout at 9.09 ns
--------------------------------------

.. code-block:: text

   FAIL  slack        42 of 45 items passed
         recovery/func/ss_100C_1v60: -0.031426 ns, u_core_reset.second_stage to u_loop_filter.loop_read_data[26]/RESET_B
         setup/func/ss_100C_1v60: -0.66976 ns, u_target[2].u_synth.elevation_q[0] to u_channel_sum.pair_sum[202]; 815 of 27203 endpoints miss
         output_setup/func/ss_100C_1v60: -0.2805 ns, u_dac_tx.dac_data[61] to dac_data[61]; 97 of 122 endpoints miss
   PASS  clocks       19 of 19 items passed

Timed on its hold-stage database at 9.09 ns, the same layout has 1,453
failing ends. They are the multiplier stages of every unit (``target_synth``,
``target_replay``, ``align_trim``, ``correlator``, ``loop_filter``,
``trajectory``), each worst at -0.63 to -0.79 ns, the DAC outputs (97 ends,
worst -0.217 ns) and the DAC registers' reset pins (16 ends, -0.442 ns). The
registers were sized for 10 ns, so the layout must be synthesized and
repaired at 9.09 ns.

Trial at 9.09 ns
----------------

Synthesis at 9.09 ns gave 90,803 cells, against 87,112 at 10 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - WNS (ns)
     - TNS (ns)
   * - 3_4_detail_place (ideal clocks)
     - 154,629
     - 1,078,114
     - -4.292
     - -531.3
   * - 4_1_cts (before repair)
     - 158,083
     - 1,150,691
     - -20.530
     - -22,708.5
   * - 4_2_cts_repair
     - 158,624
     - 1,154,610
     - +0.211
     - 0

Before repair the failing ends are unbuffered nets: the clock-gate copies'
shared enables (1,438 ends, -20.530 ns), ``rst_core_n`` (228 ends), the
register ring's access address into every unit, and the loop enable into
the correlator. After repair no end fails. The ends within 0.5 ns of failing
are these (TNS column: sum of their slacks):

.. code-block:: text

   group                     ends     worst      sum  worst path
   registers u_target[2]       63     0.211   24.585  u_synth.elevation_factor_ii[2] -> u_synth.product_elevation_ii[25]
   registers u_target[1]       50     0.212   19.131  u_synth.elevation_factor_iq[2] -> u_synth.product_elevation_iq[24]
   outputs dac_data            96     0.217   34.397  u_dac_tx.dac_data[47] -> dac_data[47]
   registers u_target[3]       74     0.218   29.048  u_synth.gain_i[2] -> u_synth.product_sum_i[22]
   registers u_target[0]       84     0.281   33.720  u_synth.elevation_factor_iq[1] -> u_synth.product_elevation_iq[26]
   registers u_align_trim      39     0.305   16.859  u_channel[1].factor_iq[10] -> u_channel[1].upper_iq[23]
   registers u_loop_filter     26     0.309   11.132  multiplicand[2][0] -> product_low[2][21]
   registers u_correlator      27     0.325   11.475  u_set[1].elevation_qq_sum[2] -> u_set[1].elevation_qq[21]
   outputs dac_frame            1     0.344    0.344  u_dac_tx.dac_frame -> dac_frame
   registers u_trajectory       7     0.421    3.230  u_target[3].azimuth_rate[0] -> u_target[3].azimuth[15]

No input, macro pin, SRAM read path or clock-gate enable is within 0.5 ns.
The loop filter's saturating accumulate and the SRAM read data after the
falling edge (4.545 ns) are not among them.

The clk_core tree
-----------------

The tree stage gave these figures at ss:

.. code-block:: text

   clk_core 11240 sinks, insertion 1.482 to 2.542 ns, mean 2.080 ns
   DAC registers 97, clock 1.482 to 1.495 ns, output slack 0.212 ns
   0 inverter pairs ahead of the DAC hubs

The DAC registers could not be brought into the window below the latest
sink, because each inverter pair would take their output slack under the
stage's margin. The tree therefore ends 1.06 ns wide with the DAC registers
counted, against the 0.6 ns target, and the DAC registers sit 0.60 ns ahead
of the mean, against sign-off's 0.5 ns. The stage also took 41.6 minutes
against 0.7 minutes at 10 ns: with the late target set 0.5 ns above the DAC
registers (1.99 ns), nearly every tap counted as late, and each was timed
against every hub within reach.

Where the insertion goes, read from the tree stage on this placement with a
report of each line (``pin`` is the clk_core port and its wire):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Delay at ss (ns)
   * - Pin to the roots' outputs
     - port, pin inverter, two trunk levels, root
     - 0.86 to 0.92
   * - Lines
     - two ``clkinv_16`` along the channel
     - 0.27 (60 um) to 0.80 (3,312 um)
   * - Leaves, hubs and taps
     - leaf, hub, tap or clock-gate copy
     - 0.50 to 0.85

The mean of 2.08 ns is thus about 0.9 ns of trunk, 0.5 ns of line and
0.65 ns below the leaves. The latest sinks lie in the far west, behind lines
of 2 to 3.3 mm, and most are behind clock-gate copies (``sdlclkp_4``, 0.41 ns
against 0.29 ns for a free tap). The latest, 2.542 ns, is the write gate of
target 3's upper store at (173, 2256) um; 327 sinks are later than 2.4 ns.

The DAC launch at 9.09 ns on ``dac_data[43]`` reads:

.. code-block:: text

   ck_tap_dac_669/X (clkbuf_16)                  1.494
   u_dac_tx.dac_data[43]/Q (sdfrtp_1)   20 fF    0.864   2.359
   output22378/X (buf_6)                         0.309   2.668
   data required time                                    2.880
   slack                                                 0.212

X (clock to the pin) is 1.173 ns, of which the register's output into 20 fF
takes 0.864 ns. The register's other loads hang on its output 38 um away
through a ``buf_2``. With the 0.6 ns skew target, the DAC registers must
arrive no earlier than 2.542 - 0.6 = 1.942 ns, where this launch leaves
-0.25 ns. The grade needs that much from the launch and the tree's latest
sinks together.

What failed or was not run
--------------------------

The trial was not routed. Its tree figures are estimates, and release 2.0's
routed tree came out 0.07 to 0.17 ns later than its estimates. Hold was not
looked at.
