Run 015: clock-gate copies of four sinks
========================================

Run 014 failed sign-off's clocks check on 12 clock pins whose slew at tt was
159.76 ps against 150 ps. Each sat behind a clock-gate copy (``sdlclkp_4``,
the largest size) that drove six sinks spread over up to 150 um. Commit
``53d00b1`` gives each copy at most four sinks in place of eight. The flow
was rerun from the clock-tree stage to the finished layout, and sign-off ran
with ``--only clocks`` on it::

   PASS  clocks       19 of 19 items passed, 340 s

The clock report of this layout is ``runs/signoff/015_clock_report.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013's layout (sign-off in run 014)
     - Run 015
   * - Sign-off clocks check
     - fails on 12 of 12,374 clock pins
     - 19 of 19 items pass
   * - clk_core skew ss / tt / ff
     - 0.916 / 0.545 / 0.368 ns
     - 0.918 / 0.564 / 0.387 ns
   * - DAC registers from clk_core's mean, ss
     - 0.286 ns before it (worst register)
     - 0.218 to 0.229 ns before it

The skew at ss still missed 0.6 ns. The other sign-off checks, the hold
table and the hold-buffer share were not run on this layout. Run 017 ran the
whole sign-off on the same flow.
