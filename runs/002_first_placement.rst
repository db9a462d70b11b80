Run 002: first placement
========================

The first placement of the full netlist (commit ``491369a`` with the RTL of
``f631dbd``, ``make place``, 4 threads) sized the core from the synthesized
area and placed every stage.

.. code-block:: text

   core_width_um    2095.3000
   core_height_um   2932.1600
   die_area_um2     6281154.3040
   utilization      0.5602
   3_2_global_place     cells  143789  area    990627.6 um2  wns   -3.128 ns
   3_3_scan_stitch      cells  143773  area    990567.5 um2  wns   -6.604 ns
   3_4_detail_place     cells  146052  area   1005291.7 um2  wns   -0.875 ns  tns   -159.674 ns

The core is 2,095 x 2,932 um (1.40:1) at 56.0%, and the die 6.28 mm2, under
the 7 mm2 ceiling. The scan swap turned 10,917 flops into scan flops, and 16
chains were stitched: 13 of 739 or 740 flops on clk_core, 267 on clk_echo,
685 on clk_cal and 349 on clk_ring.

.. image:: img/002_placement.png
   :width: 300

The picture shows the density. The placer spreads the logic at a target
density of 0.5 over the whole free area, the read channels and the west band
included. The read channels hold no more than their share, so the
design-review finding R7 (read channels overfilled) is not seen: the channel
synthesis sits outside them. The same spread makes the clock trees long (run
003).

Placed setup at ss with ideal clocks missed by 0.875 ns on 603 endpoints. The
failing paths all ended on a multiplier whose operand register sat in another
unit (``channel_sum`` into ``align_trim``, ``trajectory``'s coefficients and
``target_replay``'s rotated samples into ``target_synth``, the loop filter's
trims into ``align_trim``). The RTL then registered every multiplier's
operands inside its own unit, with the coefficient copies on the ungated
clock, and took resets off pure datapath registers, keeping the interface's
cycle timing (commits ``a78d18d`` and ``68b5a37``). Placed setup then came to
-0.350 ns with a total of -2.8 ns on 25 endpoints, all inside
``target_synth``'s own 16x12 multipliers, which the repair after the tree
closes. The cost was 1,705 registers, and synthesis gave 86,884 cells
against run 001's 83,595.

.. list-table::
   :header-rows: 1

   * - Placed setup at ss, ideal clocks
     - First placement
     - Operands registered in their units
   * - WNS
     - -0.875 ns
     - -0.350 ns
   * - TNS
     - -159.7 ns
     - -2.8 ns
   * - Failing endpoints
     - 603
     - 25
   * - Synthesized cells
     - 83,595 (run 001)
     - 86,884

Near-identical netlists placed with a spread of about 0.3 ns of WNS.
The congestion map of this placement is in run 004, since it needs a global
route.
