Integration notes
=================

``rtg`` is delivered as one hardened block with its own power grid, ten SRAM
macros inside, and signal pins on met2 and met3 along its edges. This page
tells you what the chip top must provide around it. The ports and registers
are specified in Interface, and the sizes and budgets in the specification.

Hand-off views
--------------

``make finish`` builds every view under ``build/rtg/handoff/`` from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``rtg.gds``, the cells and SRAMs merged, pins on data types 16 and 20
   * - Abstract
     - ``rtg.lef``, pins on met2 and met3, supplies on met5
   * - Timing
     - ``rtg_ss_100C_1v60.lib``, ``rtg_tt_025C_1v80.lib``,
       ``rtg_ff_n40C_1v95.lib``, each written in a session of its own corner
   * - Netlist
     - ``rtg.v`` (logic only) and ``rtg_power.v`` (with supply pins)
   * - Parasitics
     - ``rtg_<corner>.spef`` for the three corners
   * - Constraints
     - ``rtg_func.sdc`` and ``rtg_shift.sdc`` as the layout tool writes them
       (without the driving cells and comments), and the block's own
       ``constraints/func.sdc`` and ``constraints/shift.sdc``, which sign-off
       reads

The SRAMs have a typical Liberty view only, so every figure that rests on
their pin timing is an estimate.

Pins and floorplan
------------------

The echo ADC and calibration receiver pins are on the west edge, the DAC port
in the middle of the east edge with ``clk_core`` at its centre, the register
ring in the middle of the north edge and the test pins on the south edge. The
outline and pin order are fixed once the RTL is frozen; the README gives the
current outline.

Supplies are ``VPWR`` and ``VGND`` on met5 straps that run east to west over
the whole block. Join them from the chip grid on met5 or above, with vias
along the straps' length. The block's own static drop is held to the
requirement's 3% per rail, which assumes the chip grid delivers the supply to
those straps. In a hierarchy the drops of the levels add, so the chip grid's
own drop must come out of the chip's share, not the block's.

Clocks and resets
-----------------

Each of the four clocks enters on its own pin and has its own tree inside the
block. ``clk_echo`` and ``clk_cal`` come from the converters and are
asynchronous to ``clk_core``. ``clk_ring`` is the register ring's clock.
Drive every clock pin with a clock buffer of drive 8 or less, as the
constraints assume.

Every reset is asynchronous and active low. Assert it at any time and for any
width; the block releases it on its own clock, and each crossing sees a reset
of either side (see Interface, section Resets).

Port timing
-----------

The budgets count from the clock edge at the block's clock pin, so the
block's own clock insertion delay is spent inside them. Drive inputs with a
buffer of drive 4 and load outputs with no more than 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``echo_data``, ``echo_pulse``
     - clk_echo
     - 1.0, 4.5 ns
     -
   * - ``cal_data``
     - clk_cal
     - 1.0, 4.0 ns
     -
   * - ``dac_sync``, ``dac_data``, ``dac_frame``
     - clk_core
     - 0.5, 6.5 ns
     - 0.5, 6.5 ns
   * - ``ring_in_*``, ``ring_out_*``
     - clk_ring
     - 0, 16 ns
     - 0, 16 ns

Test
----

Scan shift mode has ``scan_en`` and ``test_mode`` at 1 and one 40 ns shift
clock on all four clock pins. There are 16 chains: ``scan_in[12:0]`` and
``scan_out[12:0]`` on clk_core, 13 on clk_echo, 14 on clk_cal and 15 on
clk_ring. The tester drives ``scan_in`` 4 to 16 ns after the shift clock and
samples ``scan_out`` in the same window. With ``test_mode`` at 1 every clock
gate is open and every reset comes straight from its pin. Hold both at 0 in
functional operation.
