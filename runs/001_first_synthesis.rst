Run 001: first synthesis and sizing
===================================

The first synthesis of the complete RTL (commit ``f631dbd``, ``make synth``)
ran at four targets against the functional constraints at ss_100C_1v60 with
every register kept.

.. code-block:: text

   cells 83595
   registers 10917
   the clock of 10.00 ns is met with 0.13 ns to spare, by an estimate of the layout

The netlist is flat, so the split by unit below comes from a second synthesis
of the same RTL with every module kept apart (84,145 cells, within 1% of the
flat run). It was run once for this record and is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``correlator``
     - 11,997
   * - ``align_trim``
     - 10,253
   * - ``loop_filter``
     - 7,848
   * - ``target_synth``, each of 4
     - 6,117 to 6,438
   * - ``trajectory``
     - 6,235
   * - ``target_replay``, each of 4
     - 4,006 to 4,183
   * - ``cal_fifo``
     - 2,077
   * - ``channel_sum``
     - 1,386
   * - Every other unit
     - 2,859

A target costs about 10,300 cells and the shared logic about 43,000. The plan
had 15,000 and 30,000. The shared part is larger because the trim's twelve
16x16 multipliers and the correlator's twenty 12x12 multipliers with their
40-bit sums are the function, and the targets are smaller because the
trajectory engine forms each target's coefficients once per microsecond.

Sizing
------

.. list-table::
   :header-rows: 1

   * - Targets
     - Cells (estimate)
     - Macros (mm2)
     - Core at 56% (mm2)
   * - 3
     - 73,800
     - 2.09
     - 5.0
   * - 4
     - 84,100
     - 2.66
     - 6.1
   * - 5
     - 94,400
     - 3.23
     - 7.3

Five targets would come nearest to 90,000 cells, but the core alone would
then pass the 7 mm2 ceiling (design-review finding R14), so ``TARGETS`` stays
at 4. The figures for 3 and 5 are scaled from the split above, not
synthesized. The core figure is the cells' area (9.4 um2 a cell, as
measured at four targets) plus the macros, over 0.56.
