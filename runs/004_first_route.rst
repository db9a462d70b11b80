Run 004: first route
====================

The stages after the tree were first run on the own tree of run 003. With the
flow's global-route layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to
met4), global routing left an overflow of 4,511 tracks, 95% of it horizontal,
almost all in the 65 um channel between the top store row and the table
macros.

.. image:: img/004_congestion_first_route.png
   :width: 250

The adjustments came from a recommendation for another router. With all four
at 0 the same placement routed globally with no overflow, and the detailed
router finished in 77 s with no violation, no antenna fault and no open, so
the capacity that the adjustments held back is not needed by this router. The
remaining hot spot is a floorplan matter (run 005).

Figures of that scratch run, on a database from before the last RTL changes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at ss (ns)
     - Hold at ff (ns)
     - Other
   * - Hold repair
     - 153,019
     - +0.004
     - +0.042
     - 2,074 delay cells, 19,618 um2
   * - Global route
     - 155,663
     - -0.318 (estimate)
     - +0.076
     - overflow 0, antennas 14 then 1
   * - Detailed route
     - 155,794
     - -0.287 (extracted)
     - +0.058
     - 0 router violations
   * - Finish
     - 155,794
     - -0.287
     - +0.063
     - GDS, LEF, Liberty written

The setup miss is on the DAC outputs (the early leaves of run 003 were
balanced differently on this database). The hold table (``make hold-table``)
gave in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Crossing
     - Macro
     - Scan
     - Overall
   * - func
     - ss
     - 0.536
     - 0.491
     - 0.413
     - 0.264
   * - shift
     - ss
     - 0.645
     - 0.491
     - 0.413
     - -0.238
   * - func
     - tt
     - 0.255
     - 0.254
     - 0.157
     - 0.157
   * - shift
     - tt
     - 0.292
     - 0.254
     - 0.157
     - 0.111
   * - func
     - ff
     - 0.154
     - 0.175
     - 0.063
     - 0.063
   * - shift
     - ff
     - 0.142
     - 0.175
     - 0.063
     - 0.063

The shift misses at ss are the 97 DAC outputs. In shift their budget counts
from clk_shift's mean arrival, so the early DAC leaves of run 003 launch too
soon for the 0.5 ns minimum output delay. Padding them would break their
functional setup. This is the same cause as the clock tree's skew.

The hold buffers came to 2,417 cells and 21,896 um2 against a budget of
21,094 um2 (2% of 1,054,699 um2 of standard cells), so the share failed at
2.08%. The crossing from the calibration FIFO's storage to its output
register in shift mode took 965 of them: its launch is on clk_cal's short
tree (1.6 ns) and its capture on clk_core's long one (3.4 ns).
