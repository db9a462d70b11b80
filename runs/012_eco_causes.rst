Run 012: the ECO stage's patches moved to their causes
======================================================

The ECO stage of run 009 patched three faults that arise earlier in the flow:
it built rows above the table SRAMs to buffer their read pins, rerouted and
upsized long nets that missed slew after routing, and let the detailed router
start from one track of global-route overflow. This run moves each patch to
the stage that causes the fault. The ECO stage now repairs what the
extraction shows and sizes the DAC port paths, and it stops on any overflow.
The flow was run from the floorplan to the ECO stage in a separate build
folder, with the clock tree of run 009, and compared with the build of
run 009.

Table read pins
---------------

The mirrored tables face their port-0 pins to the core's north edge. A gap
of 20 um left 11.9 um above the halo, and the floorplan put no rows there, so
the 64 ``dout0`` loads stood beyond the tables' corners, up to 349 um from
their pins. Global routing left 61 capacitance misses, and the ECO stage had
to add the rows itself::

   eco: added 8 rows, 180 taps and 10 rail bridges
   eco: buffered 64 table read pins

The gap is now 34 um, which puts each table's top edge at 2,926.40 um, still
on the macro grid, and leaves 25.7 um above the halo for nine rows. The north
channel shrinks from 175.2 to 161.4 um. Every ``dout0`` load now stands in
those rows, at most 26 um from its pin, and no capacitance miss is left from
global routing on. The tables keep their MX orientation, because the
floorplan check requires it. The macro stage stops if less than 14 um is left
above the halo, and it did so with the old gap::

   macros: only 11.9 um above the tables' halo, where rows need 14.0 um

Long nets east of the stores
----------------------------

The 35 slew misses that run 009 carried into the ECO stage lay on nets from
the north channel's east end to the read channel below the top store row.
They run beside the east edge of that row, where the vertical met4 tracks
between x = 1,652 and 1,750 um were full (113 wires over 106 tracks at
y = 2,200 um). The router therefore led them east and north, for example
2,497 um of wire between pins 484 um apart. The first repair at global
routing timed the first routes, and the full route after it made new
detours that no step repaired.

A wire-length limit did not serve. These nets were 240 to 800 um long when
placed. With a limit of 400 um after setup repair, ``repair_design`` buffered
2,873 nets, mostly with ``buf_1`` and ``buf_2`` cells, including the clock
tree's trunk lines, and the WNS after setup repair fell from +0.18 to
-11.0 ns. Instead, the global routing stage now repeats setup repair and slew
and capacitance repair on the final routes, with 8% of each limit kept in
hand for the extraction, and routes the changed nets again::

   global_route: final routes: slew misses 60, capacitance misses 0
   global_route: global_route of the repaired nets left no overflow
   global_route: slew misses 0, capacitance misses 0

After detailed routing the extraction shows no slew or capacitance miss at
any scene, and no pin above 0.69 ns at ss.

Overflow at the ECO stage
-------------------------

The one track of overflow in run 009 lay at (1,697.4, 2,373.6) to
(1,704.3, 2,380.5) um, on two of the long nets east of the top store row. The
ECO stage had put a slew buffer on one and resized a load of the other, and
the incremental route had to fit them beside the kept wires in the full met4
column. With those nets repaired before routing, the ECO stage has no such
change left, and it now stops on any overflow. On the congestion report of
run 009 it stops with ``the global route left an overflow of 1 tracks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - This run
   * - Rows above each table
     - none
     - 9
   * - Farthest ``dout0`` load from its pin
     - 349 um
     - 26 um
   * - Global route overflow, every route
     - 0
     - 0
   * - Slew and capacitance misses before the ECO stage
     - 35 and 61
     - 0 and 0
   * - ECO rows, taps, rail bridges and table buffers
     - 8, 180, 10 and 64
     - none
   * - ECO rounds and their overflow
     - 5, 1 track in round 1
     - 1, 0
   * - Cells that the ECO stage changed
     - 398 in round 1, then 11 drivers upsized
     - 0
   * - WNS at ss after detailed routing
     - -0.117 ns
     - +0.013 ns
   * - WNS at ss after the ECO stage
     - +0.030 ns
     - +0.013 ns
   * - Hold at ff after the ECO stage
     - +0.067 ns
     - +0.105 ns
   * - Shift-mode hold at ss after the ECO stage
     - +0.017 ns
     - -0.037 ns (5 DAC ports)
   * - Cells after the ECO stage
     - 156,971
     - 156,768
   * - Global routing stage time
     - 107 s
     - 347 s

The shift-mode hold figures come from the constraints read again after the
parasitics, one corner at a time. The ECO stage reads them before the
parasitics and reports -0.329 ns for this run and +0.011 ns for run 009.

What is open
------------

The DAC ports still decide timing. The five ports that miss shift-mode hold
and three ports with 13 to 17 ps of setup, under the ECO stage's 30 ps margin,
are bound by the latest clk_core sink. That sink came at 3.46 ns here, against
3.40 ns in run 009. A second placement with a 27 um gap ended the ECO stage at
-0.419 ns of setup on DAC ports, so their margin moves with the placement. The
sign-off command was not run on this layout, and the stages after the ECO
stage were not run. Run 013 builds the new clock tree on this floorplan.

The ECO stage's shift-mode figures were about 0.3 ns off because it read the
constraints before the extraction, so that the port delays that count from
the mean clock arrival did not follow the extracted tree. It now reads them
again after the extraction.
