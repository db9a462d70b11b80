Run 011: a spine-and-rib tree of inverter lines, the fourth attempt at clk_core's tree
=======================================================================================

The three earlier trees (runs 003, 006 and 007) drove clk_core through lines
of ``clkbuf_16`` repeaters, hubs and tree-builder leaves three levels deep,
and left the DAC registers on an early branch. This run asked whether a tree
different in kind could bring the latest sink inside the window that the DAC
port sets, derived in the specification (Timing budgets): with the fastest
launch that the kit allows (about 0.93 to 1.04 ns), the DAC registers need
their clock by about 2.05 ns at ss, so the latest sink must arrive by about
2.65 ns and the mean by about 2.55 ns.

Each variant was built by the clock-tree stage on the placement of run 009
and judged there at ss with the flow's placement estimate. None met the
window, so none was routed. The variants' scripts were not kept in the
repository, and the flow kept the tree of run 009.

Line cost
---------

One line of repeaters was laid along the channel at y = 1,190 um and timed
between its third stage and its end, so that the first stages' input slew
does not count.

.. list-table::
   :header-rows: 1

   * - Repeater
     - Spacing
     - Rise / fall delay per mm
     - Input slew
   * - clkbuf_16
     - 1.0 mm
     - 0.64 / 0.59 ns
     - 0.36 ns
   * - clkbuf_16
     - 0.7 mm
     - 0.72 / 0.68 ns
     - 0.26 ns
   * - clkinv_16
     - 1.0 mm
     - 0.42 / 0.42 ns
     - 0.33 ns
   * - clkinv_16
     - 0.8 mm
     - 0.43 / 0.43 ns
     - 0.28 ns
   * - clkinv_16
     - 0.4 mm
     - 0.50 / 0.50 ns
     - 0.15 ns
   * - inv_16
     - 1.0 mm
     - 0.39 / 0.40 ns
     - 0.38 ns
   * - inv_12
     - 0.7 mm
     - 0.45 / 0.46 ns
     - 0.30 ns

Inverter lines cost about 0.42 ns/mm, a third less than the clock buffers,
but more than the 0.33 ns/mm that a table lookup with a fixed input slew had
suggested. ``inv_16`` is slightly faster than ``clkinv_16`` but its rise and
fall differ by a third at light load, so the tree used ``clkinv_16``.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Logic sinks at ss
     - Cause of the latest sink
   * - Binary H-tree in the channels, 16 leaves, taps of 16 sinks within 80 um
     - 2.39 to 3.61 ns
     - 1,643 taps; an east-band leaf with 60 hubs, its quarter inverter
       driving 16 leaf inverters
   * - As above, taps of 20 sinks within 150 um
     - 2.39 to 3.26 ns
     - nine cells below the pin; gate copies take 0.54 ns
   * - Spine and ribs, one inverter a leaf line
     - 1.85 to 3.45 ns
     - a 1.4 mm line in one stage, 1.47 ns with 1.2 ns slew
   * - Two inverters a leaf line
     - 1.89 to 3.21 ns
     - the rib drives 947 um and four lines, 0.62 ns
   * - Inverter pairs every 900 um, spine inverters at the centre and rib
       inverters at the channels
     - 2.06 to 3.42 ns
     - leaf, hub and tap take 1.25 ns in the west band
   * - As above, taps, hubs and leaf inverters sized for 0.2 and 0.25 ns slew
     - 2.13 to 3.25 ns
     - the smallest cell that meets the slew is slow
   * - As above, sized for 0.12 and 0.15 ns slew
     - 2.08 to 3.13 ns
     - see the path below

The last variant's latest path, from the west end of the south read channel:

.. code-block:: text

   stage                           arrival at its load (ns)
   pin driver and root inverter    0.391
   spine inverter, 947 um          0.876
   rib inverter                    1.095
   line, four inverters, 1.5 mm    1.959
   leaf inverter                   2.340
   hub, clkbuf_16                  2.687
   clock-gate copy, sdlclkp_4      3.133

Its DAC registers hung on five inverter pairs from the pin at 1.81 ns, with
an output slack of +0.106 ns, 1.3 ns before the latest sink.

Diagnosis
---------

The farthest registers (the west ends of the read channels and the west
band) lie about 2.3 mm of channel from the pin, because the SRAMs block met3
and met4 and every clock wire runs in the channels. That is about 1.0 ns of
line at the measured cost, after about 0.4 ns for the pin's driver and the
root. Below the line, 11,000 sinks need three more cells of fan-out, and a
clock-gate copy alone takes 0.38 to 0.5 ns at ss. The latest sink therefore
comes at about 3.0 ns in the best case, against 2.65 ns needed, and the DAC
registers cannot sit within 0.6 ns of it while their outputs meet 6.5 ns.

The variant is about 0.45 ns faster at its latest sink than the tree of run
009, but its skew without the DAC registers is 1.05 ns, against 0.57 ns in
run 009, whose delay cells balance the near hubs. Rebuilding the layout on it
would not close the open item.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Run 009 (routed)
     - Run 011, best variant (clock-tree stage)
   * - Latest sink
     - 3.59 ns
     - 3.13 ns
   * - Earliest sink, DAC registers aside
     - 3.03 ns
     - 2.08 ns
   * - DAC registers
     - 1.84 ns
     - 1.81 ns
   * - Skew with the DAC registers
     - 1.76 ns
     - 1.32 ns
   * - DAC output slack
     - +0.062 ns
     - +0.106 ns

What was not checked: the variants were judged with the placement estimate
only, at ss only, and never routed, so their tt and ff figures and their hold
cost are unknown.

The open item stays in ``signoff/pending`` with the best routed figures of run
009 and this cause.

Correction
----------

The diagnosis above does not stand. The script created the tree's nets as
signal nets, and the placement estimate times signal nets with the signal
layers' resistance and capacitance, not with the clock layers' that the
clock nets get. Every line, rib and hub net was therefore timed about a
quarter slower than it would be routed. With the nets typed as clock nets,
the same kind of tree, built again and routed, is the subject of run 013,
whose figures replace those of this record. The line costs in the table above
carry the same error.
