Integration notes
=================

``rtg`` is delivered as one hardened sky130hd block of 2,127.08 x 2,974.08 um
that contains about 87,000 synthesized cells and ten SRAM macros. It runs on
four clocks (clk_core, clk_echo and clk_cal at 100 MHz, clk_ring at 25 MHz).
Its signal pins are on met2 and met3 at the edges and its supply pins on met5
straps across the block. This page tells you what the chip top must provide
around it. The ports and registers are specified in Interface, and the sizes
and budgets in the specification.

Figures on this page come from run 017 (the layout built from commit
``f451a02``, whose flow equals that of commit ``53d00b1``), unless a figure
names another source. Sign-off run 017 on this layout passed all 29 of its
applicable checks.

Hand-off views
--------------

``make handoff`` builds every file below into ``build/rtg/handoff/`` from a
clean checkout. It runs ``make finish``, which builds the layout, the
netlists, the parasitics and the views, and then ``make hold-table`` and
``make hold-share``, which write the two reports.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtg.gds``
     - Layout with the standard cells and SRAMs merged in (KLayout). Pin
       shapes are on datatype 16 and are copied to the drawing datatype 20,
       so that wires of a parent that end on them connect.
   * - ``rtg.lef``
     - Abstract, written in the tt session. Signal pins are on met2 and met3
       and supply pins on met5. An obstruction covers the whole outline on
       every layer from li1 to met5.
   * - ``rtg.v``
     - Netlist without fill, decap and tap cells, for timing
   * - ``rtg_power.v``
     - Netlist with every cell and its supply pins, for LVS
   * - ``rtg_ss_100C_1v60.lib``, ``rtg_tt_025C_1v80.lib``,
       ``rtg_ff_n40C_1v95.lib``
     - Liberty timing view of each corner, for the functional mode
   * - ``rtg_ss_100C_1v60.spef``, ``rtg_tt_025C_1v80.spef``,
       ``rtg_ff_n40C_1v95.spef``
     - Parasitics of each corner, extracted with max RC at ss
       (``rules.openrcx.sky130A.max.calibre``), nominal RC at tt
       (``rules.openrcx.sky130A.nom.calibre``) and min RC at ff
       (``rules.openrcx.sky130A.min.calibre``)
   * - ``rtg_func_<corner>.sdc``, ``rtg_shift_<corner>.sdc``
     - Stand-alone constraints of each mode at each corner (six files)
   * - ``hold_table.txt``
     - Worst hold slack by mode, corner and group of paths (see `Hold table
       and hold-buffer share`_)
   * - ``hold_buffer_share.txt``
     - Hold buffers as a share of the standard-cell area
   * - ``manifest.txt``
     - Every file with the script that wrote it, its layout stage, the
       commit of the tree that built it and its SHA-256

In run 017 the layout, netlists, parasitics, views and constraints were built
at commit ``f451a02``. The two hold reports were run afterwards on the same
routed database from a later tree, and the manifest gives them the commit of
that tree (``1faa0e7`` with edits not yet committed).

Liberty views
~~~~~~~~~~~~~

The Liberty view of each corner is written in a session with only that
corner loaded, because with several corners loaded the fast view would take
the slow clock-to-output delays. The view is timed from the functional
constraints with the port drivers removed, so its arcs are indexed by the
transition that your own drivers give. ``scan_en`` and ``scan_in`` carry no
arcs, because the functional mode holds them at 0. Shift timing therefore
needs the netlist, the parasitics and the shift constraints.

After each view was written, compare_views read it back alone, timed it with
the delivered functional SDC of its corner and compared the setup and hold
slack of every DAC, echo, calibration and ring port with the routed block.
The tolerance is 0.020 ns. None of the 426 checks of any corner was beyond
it, and the largest difference was 0.0045 ns (``dac_data[53]``, setup at ss).

The views carry no on-chip-variation derate. compare_views applied the
derates of the delivered SDC to the view itself and matched the routed block,
and the clock arcs of the views agree. The spread between the earliest and
the latest clk_core sink in each view is the skew of the clock report
divided by 1.05 (0.874 against 0.918 ns at ss, 0.537 against 0.564 ns at tt,
0.368 against 0.387 ns at ff). This was established from the files, not by a
separate timing run. Your top-level timing must therefore apply the block's
derates (0.95 early and 1.05 late on cells and nets) to the ``rtg`` instance
as to any other cell.

Constraints
~~~~~~~~~~~

The delivered SDC files stand alone and read no installed script. Each keeps
the block's driving cells (``sky130_fd_sc_hd__clkbuf_8`` on the clock pins
and ``sky130_fd_sc_hd__buf_4`` on the other inputs), the 10 fF output load,
the derates, the clock uncertainties and the case analysis on ``scan_en``,
``test_mode`` and, in ``func``, ``scan_in``. The block's own constraints count
some port delays from the mean clock arrival at the registers (the scan
outputs in ``func`` and every port in ``shift``). The delivered files give
those delays as numbers for their corner, with a comment that names the
reference register and the mean, and that is why there is one file per
corner. When each file was written, it was timed against the block's own
constraints on the routed layout. Its port checks came out equal or more
pessimistic by up to 0.142 ns (``scan_out[13]`` at ss), never optimistic.

Pins and outline
----------------

The die is 2,127.08 x 2,974.08 um (6.33 mm2), with the origin at its
south-west corner. Signal pins are 0.3 um wide and 0.8 um deep on met3 at a
4.08 um pitch on the west and east edges, and 0.14 x 0.49 um on met2 at a
2.76 um pitch on the north and south edges. The table gives pin centres, as
y from the south edge on the west and east edges and as x from the west edge
on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``cal_data[35:0]``
     - West
     - met3
     - 978.86 (bit 0) to 1,121.66
   * - ``rst_cal_n``, ``clk_cal``
     - West
     - met3
     - 1,125.74 and 1,129.82
   * - ``cal_data[71:36]``
     - West
     - met3
     - 1,133.90 (bit 36) to 1,276.70
   * - ``echo_data[11:0]``
     - West
     - met3
     - 1,790.78 (bit 0) to 1,835.66
   * - ``rst_echo_n``, ``clk_echo``, ``echo_pulse``
     - West
     - met3
     - 1,839.74, 1,843.82 and 1,847.90
   * - ``echo_data[23:12]``
     - West
     - met3
     - 1,851.98 (bit 12) to 1,896.86
   * - ``dac_data[47:0]``
     - East
     - met3
     - 1,286.90 (bit 0) to 1,478.66
   * - ``dac_sync``, ``clk_core``, ``rst_core_n``, ``dac_frame``
     - East
     - met3
     - 1,482.74, 1,486.82, 1,490.90 and 1,494.98
   * - ``dac_data[95:48]``
     - East
     - met3
     - 1,499.06 (bit 48) to 1,690.82
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - North
     - met2
     - 1,036.15 (bit 7) to 1,055.47 (bit 0), valid at 1,058.23
   * - ``rst_ring_n``, ``clk_ring``
     - North
     - met2
     - 1,060.99 and 1,063.75
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - North
     - met2
     - Valid at 1,066.51, data 1,069.27 (bit 0) to 1,088.59 (bit 7)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - South
     - met2
     - 1,839.77 to 1,930.85, in pairs ``scan_in[i]``, ``scan_out[i]`` from
       bit 0
   * - ``scan_en``, ``test_mode``
     - South
     - met2
     - 1,883.93 and 1,886.69, between pairs 7 and 8
   * - ``VPWR``, ``VGND``
     - Across the block
     - met5
     - See `Supplies`_

clk_core lies 0.2 um from the middle of the east edge and clk_ring at the
middle of the north edge. Because the abstract obstructs every layer over the
whole outline, the chip routes nothing across the block and reaches each
signal pin from outside the edge.

Supplies
--------

``VPWR`` and ``VGND`` are horizontal met5 straps 3.2 um wide. Each rail has
21 straps from x = 12.42 um to x = 2,115.08 um at a 140 um pitch, starting at
y = 37.44 um for ``VPWR`` and y = 107.44 um for ``VGND`` (lower edges). Shorter
straps run along the north edge, two for ``VPWR`` at y = 2,944.5 um (x =
101.62 to 873.22 um and 1,011.62 to 1,783.22 um) and one for ``VGND`` at y =
2,951.3 um (x = 101.62 to 1,783.22 um). That gives 23 pin shapes for ``VPWR``
and 22 for ``VGND``.

Join every strap to the chip grid on met5 at both of its ends, which stop
12.42 um inside the west edge and 12.00 um inside the east edge. Inside the
outline the straps cannot be reached from another layer, because met5 is the
top routing layer of the kit and the abstract obstructs met4 over the block.

Sign-off run 017 computed the static IR drop at 1.80 V and 194 mW, with ideal
supplies on every met5 pin shape:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
   * - ``VPWR``
     - 7.75 mV
     - 0.43%
   * - ``VGND``
     - 2.90 mV
     - 0.16%

Each rail is well within the specification's 3%, and the two together come
to 0.59%. About 39 mW of the power is SRAM power taken from the typical
Liberty view of the macros, so these figures are estimates.

Because each pin shape was held at the supply over its whole length, the
figures leave out the drop along the straps themselves and in the chip grid.
A hand estimate, which was not run, puts the drop at the middle of the block
at about 12 mV (0.7%) when every strap is fed at both ends. It assumes
0.0285 ohm per square of met5 (the value used in the run), which gives about
19 ohm along one strap, and 108 mA per rail spread evenly across the width.
Fed at one end only, a strap drops about four times as much. In a hierarchy
the drops of the levels add, and the drop of the chip grid must fit the
chip's own share.

Clocks
------

Each of the four clocks enters on its own pin and has its own tree inside the
block. clk_echo and clk_cal are forwarded by the echo ADC and the calibration
receiver, and like clk_ring they are asynchronous to clk_core. In ``func`` no
relation between the four pins is required, because every crossing is bounded
in delay without clock latency. The constraints drive each clock pin with a
``sky130_fd_sc_hd__clkbuf_8``.

The project's clock report gives the insertion of each tree, as the late
arrival at every register and SRAM clock pin in ns after the clock edge at
the block pin, with the 5% late derate and the ``clkbuf_8`` driver.

.. list-table::
   :header-rows: 1

   * - Clock (sinks)
     - ss_100C_1v60, min / mean / max
     - tt_025C_1v80, min / mean / max
     - ff_n40C_1v95, min / mean / max
     - Skew at ss, tt, ff
   * - clk_core (11,093)
     - 1.790 / 2.204 / 2.708
     - 1.004 / 1.259 / 1.568
     - 0.689 / 0.867 / 1.076
     - 0.918, 0.564, 0.387
   * - DAC registers of clk_core (97)
     - 1.975 to 1.986
     - 1.101 to 1.108
     - 0.751 to 0.757
     -
   * - clk_echo (267)
     - 1.884 / 1.900 / 1.907
     - 1.036 / 1.045 / 1.050
     - 0.695 / 0.701 / 0.705
     - 0.022, 0.014, 0.010
   * - clk_cal (685)
     - 1.883 / 1.928 / 1.954
     - 1.032 / 1.059 / 1.076
     - 0.691 / 0.709 / 0.720
     - 0.072, 0.044, 0.029
   * - clk_ring (349)
     - 1.663 / 1.678 / 1.684
     - 0.914 / 0.927 / 0.931
     - 0.611 / 0.622 / 0.625
     - 0.021, 0.017, 0.014

The specification limits clk_core to 4.5 ns of insertion and 0.6 ns of skew,
and clk_echo and clk_cal to 3.5 ns and 0.5 ns. It sets no limit for
clk_ring. The
skew of clk_core at ss (0.918 ns) misses the 0.6 ns target and is an open
item, while tt (0.564 ns) and ff (0.387 ns) meet it. The DAC registers lie
0.218 to 0.229 ns before the mean of clk_core at ss.

The delivered SDCs write the mean arrivals below into the port delays that
count from the mean (see `Constraints`_). Each mean is taken midway between
the early and late arrival over the rising-edge registers, which makes it the
mean of the clock report without the derate (2.099 against 2.204 ns for
clk_core at ss). Each delay then counts from the register nearest the mean,
at its early or late arrival, whichever is the more pessimistic for the
check (1.994 or 2.203 ns for clk_core at ss).

.. list-table::
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - Port delays that count from it
   * - clk_core
     - 2.099
     - 1.199
     - 0.826
     - ``scan_out[12:0]`` in ``func``
   * - clk_echo
     - 1.809
     - 0.996
     - 0.668
     - ``scan_out[13]`` in ``func``
   * - clk_cal
     - 1.836
     - 1.009
     - 0.675
     - ``scan_out[14]`` in ``func``
   * - clk_ring
     - 1.598
     - 0.882
     - 0.592
     - ``scan_out[15]`` in ``func``
   * - clk_shift
     - 2.064
     - 1.175
     - 0.807
     - Every port in ``shift``

The functional port budgets count from the clock edge at the block pin, and
the tree inside the block is spent within them. The registers behind the
ports are clocked one tree latency after the pin (1.79 to 2.71 ns for
clk_core at ss). A chip tree that balances its own registers that exchange
data with these ports must allow for these latencies. If it clocks the block
pin together with those registers, the budgets and the views already account
for the latency. If it clocks the pin earlier by the insertion that the view
gives (``min_clock_tree_path`` and ``max_clock_tree_path``), to line the block
registers up with its own, the chip side of each port must meet its budget
against that earlier pin edge. In either case, time the top with the views
and propagated clocks.

In ``shift`` one clock drives all four clock pins, and the shift constraints
assume the same edge at every pin. The worst hold margin between two trees
in shift was 0.205 ns at ff (from clk_cal into the other domains, in the log
of the hold-table run), so the chip must deliver the shift clock to the four
pins with less skew than that.

Port timing
-----------

The block was closed with these budgets, which the delivered ``func`` SDCs
keep unchanged. The setup uncertainty is 0.3 ns, the hold uncertainty
0.05 ns, and the derates are 5%. Every data input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF. The DAC
budgets are derived in the specification, section Timing budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Delay, min and max (ns)
   * - ``echo_data``, ``echo_pulse``
     - in
     - clk_echo
     - 1.0, 4.5
   * - ``cal_data``
     - in
     - clk_cal
     - 1.0, 4.0
   * - ``dac_sync``
     - in
     - clk_core
     - 0.5, 6.5
   * - ``dac_data``, ``dac_frame``
     - out
     - clk_core
     - 0.5, 6.5
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - clk_ring
     - 0.0, 16.0
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - clk_ring
     - 0.0, 16.0
   * - ``scan_out[12:0]``, ``[13]``, ``[14]``, ``[15]``
     - out
     - clk_core, clk_echo, clk_cal, clk_ring
     - 0.0, 2.0, from the mean clock arrival at the registers

The worst slack of each group on the routed block, with the delivered
``func`` SDC and the SPEF of each corner, was recorded in the session that
wrote each view:

.. list-table::
   :header-rows: 1

   * - Ports
     - ss setup, hold (ns)
     - tt setup, hold (ns)
     - ff setup, hold (ns)
   * - ``dac_data``, ``dac_frame``
     - +0.060, +3.060
     - +1.510, +1.862
     - +2.072, +1.394
   * - ``dac_sync``
     - +2.089, +0.655
     - +2.811, +0.431
     - +3.019, +0.395
   * - ``echo_data``, ``echo_pulse``
     - +3.961, +1.098
     - +4.742, +0.941
     - +4.922, +0.939
   * - ``cal_data``
     - +4.215, +0.910
     - +5.109, +0.849
     - +5.351, +0.876
   * - ``ring_in_data``, ``ring_in_valid``
     - +20.821, +1.146
     - +22.419, +0.487
     - +22.883, +0.314
   * - ``ring_out_data``, ``ring_out_valid``
     - +20.137, +2.779
     - +21.846, +1.463
     - +22.489, +0.944

The DAC outputs have the least margin, 0.060 ns of setup at ss
(``dac_data[50]``), and the 6.5 ns output budget has no room to grow.

Resets
------

Each domain has its own asynchronous, active-low reset. You can assert and
release it at any time. Assertion clears the domain at once, and the release
passes through a two-stage synchronizer (``reset_sync``, two
``sky130_fd_sc_hd__sdfrtp_1``) on the clock of its domain and takes effect
after two edges of it. The chip needs no synchronizer of its own. Because the
link handshake carries each reset across every crossing, the other side of
each crossing sees the reset whatever its width (Interface, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Synchronizer
     - Bound from pin to synchronizer in ``func``
   * - ``rst_core_n``
     - clk_core
     - ``u_core_reset``
     - 10 ns
   * - ``rst_echo_n``
     - clk_echo
     - ``u_echo_reset``
     - 10 ns
   * - ``rst_cal_n``
     - clk_cal
     - ``u_cal_reset``
     - 10 ns
   * - ``rst_ring_n``
     - clk_ring
     - ``u_ring_reset``
     - 40 ns

In ``func`` each reset pin is given its clock with 0 ns of input delay, the
bound in the table replaces its setup check, and no hold is checked from it.
The views carry a setup arc from each reset pin to its clock. While
``test_mode`` is 1 every reset comes straight from its pin to the registers,
within 20 ns.

Neither Interface nor the constraints state a minimum assertion width.
Electrically, the pulse must clear both flip-flops of the synchronizer. The
ss_100C_1v60 Liberty of the kit gives ``sdfrtp_1`` a minimum low pulse width
on ``RESET_B`` of 0.37 ns at a 0.01 ns transition and 4.17 ns at 2.5 ns,
which interpolates to about 1.5 ns at the 0.75 ns transition limit of the
block. Hold each reset low for at least 1.5 ns. This figure comes from that
Liberty and was not checked on the routed block, and the views carry no
pulse-width check on the reset pins.

Test
----

Scan shift is the only test mode that the constraints time. Set ``scan_en``
and ``test_mode`` to 1 and drive one 40 ns shift clock (clk_shift) on all four
clock pins. With ``test_mode`` at 1 every clock gate is open and every reset
comes straight from its pin. In functional operation hold ``scan_en``,
``test_mode`` and ``scan_in`` at 0, as the functional constraints assume.

Every flip-flop is a scan flip-flop, and chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 12
     - clk_core
     - 851 (chains 0, 4 and 8) or 852
   * - 13
     - clk_echo
     - 267
   * - 14
     - clk_cal
     - 685
   * - 15
     - clk_ring
     - 349

The chains hold 12,374 flip-flops. Loading them takes 852 shift cycles
(34.08 us at 40 ns). The shift constraints use 0.3 ns of setup and 0.05 ns of
hold uncertainty and count every port delay from the mean clock arrival at
the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay, min and max (ns)
   * - ``scan_in``
     - in
     - 4.0, 16.0
   * - ``scan_out``
     - out
     - 4.0, 16.0
   * - Functional ports
     - in, out
     - Their functional budgets (see `Port timing`_)
   * - Resets
     - in
     - 0.0, bounded to 20 ns from pin to register

Both modes treat ``scan_en`` and ``test_mode`` as constants. No delivered
constraint times a change of either, and capture cycles (``scan_en`` at 0
with ``test_mode`` at 1) are not timed. Change them only while the clocks are
stopped or with a margin that your own timing checks.

In the layout ``scan_out`` carries the last flip-flop of its chain in every
mode, so it toggles in functional operation, although the RTL ties it to 0.
In run 017 a simulation that shifts through every chain of the hand-off
netlist passed on all 16 chains. Sign-off compared the netlist with the RTL
with ``scan_en`` and ``test_mode`` at 0 only, and left ``scan_out`` out.

SRAM timing
-----------

The SRAMs have a typical Liberty view only (1.8 V, 25 C). The block is timed
from that view at every corner with a 10% derate on the SRAM cells (0.90
early and 1.10 late), which the delivered SDCs keep. Every figure on a path
that starts or ends at an SRAM pin is therefore an estimate at ss and ff, and
so are the SRAM power and the IR figures above.

Hold table and hold-buffer share
--------------------------------

Both reports are in the hand-off folder and were run on the run-017 layout.
``hold_table.txt`` gives the worst hold slack of the routed layout, timed with
the block's own constraints and the SPEF of each corner. Crossing paths run
into or out of a synchronizer's first stage, and in ``shift`` also between
the trees. Macro paths end at an SRAM input, and their figures are estimates
at ss and ff. Scan paths end at a scan input.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Crossing (ns)
     - Macro (ns)
     - Scan (ns)
     - Overall (ns)
   * - func
     - ss_100C_1v60
     - +0.709
     - +0.714
     - +0.586
     - +0.586
   * - shift
     - ss_100C_1v60
     - +0.709
     - +0.714
     - +0.586
     - +0.586
   * - func
     - tt_025C_1v80
     - +0.312
     - +0.358
     - +0.262
     - +0.262
   * - shift
     - tt_025C_1v80
     - +0.312
     - +0.358
     - +0.262
     - +0.229
   * - func
     - ff_n40C_1v95
     - +0.171
     - +0.235
     - +0.124
     - +0.124
   * - shift
     - ff_n40C_1v95
     - +0.171
     - +0.235
     - +0.124
     - +0.096

Every path holds. The worst is +0.096 ns at ``ring_out_data[6]`` in ``shift``
at ff.

``hold_buffer_share.txt`` counts the cells that hold repair added, and delay
cells on data paths under other names, against the standard-cell area of
``rtg.v`` without fill, decap and tap cells. Hold buffers take 947 cells and
8,534.4 um2, which is 0.77% of the 1,106,581.3 um2 of standard cells, against
the specification's 2% (22,131.6 um2).
