Run 021: a load limit on the hubs that take early taps
======================================================

Run 020 moved the DAC registers 0.06 ns later, but its routed skew rose to
0.657 ns, because two hubs in the east had taken 19 and 24 early taps. This
run lets a tap be hung on another hub only while that hub has at most ten
loads (``rehang_hub_taps``). Each trial below is the flow of commit
``003f085`` with the change named, built from synthesis to the finished
layout in a build folder of its own and judged with ``make clock-report
CLOCK_STAGE=6_1_finish`` on its extracted parasitics (ss unless named).

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_core sinks
     - DAC registers
     - Skew ss / tt / ff
   * - Run 020 (no limit)
     - 1.994 to 2.651 ns
     - 2.012 to 2.023 ns
     - 0.657 / 0.358 / 0.251 ns
   * - A: at most ten loads
     - 1.996 to 2.600 ns
     - 2.013 to 2.024 ns
     - 0.604 / 0.370 / 0.262 ns
   * - B: at most eight loads
     - 1.993 to 2.624 ns
     - 2.011 to 2.026 ns
     - 0.631 / 0.395 / 0.271 ns
   * - C: A, and balancing all the way up to the DAC registers (no margin)
     - 1.993 to 2.574 ns
     - 2.008 to 2.020 ns
     - 0.581 / 0.365 / 0.260 ns
   * - D: A, and the hubs of the sinks within 0.06 ns of the latest given
       ``clkinv_16`` where that brings them earlier (three hubs)
     - 1.988 to 2.580 ns
     - 2.016 to 2.028 ns
     - 0.592 / 0.364 / 0.259 ns

In A the latest sinks were back in the far west, behind ``ck_hub_716``
(eight taps, 2.600 ns), and the east hubs kept at most eleven loads. Trial
C meets the specification's 0.6 ns at every corner, with 0.019 ns to spare
at ss, and was kept (commit ``933cb41``). D also meets it but adds a step,
and was not kept. Trial C's layout is that of release 1.1, whose clock
report is kept in ``runs/signoff/022_clock_report.txt``. The other trials'
build folders were not kept, and their figures above are copied from their
clock reports. The margin is small against the spread between the
placement estimate and the routed result seen in run 020 (0.07 ns at one
hub), so a change to the tree's placement can lose it again.
