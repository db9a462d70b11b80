Integration notes
=================

``rtg`` is delivered as one hardened sky130hd block of 2,127.08 x 2,974.08 um
that contains about 87,000 synthesized cells and ten SRAM macros. It runs on
four clocks (clk_core, clk_echo and clk_cal at 100 MHz, clk_ring at 25 MHz).
Its signal pins are on met2 and met3 at the edges and its supply pins on met5
straps across the block. This page tells you what the chip top must provide
around it. The ports and registers are specified in Interface, and the sizes
and budgets in the specification.

Figures on this page come from run 023 (release 1.2, built in a clean clone
of commit ``1652a12``), unless a figure names another source. Its layout is
identical to that of run 022 (release 1.1). Sign-off run 023 on this layout
passed all 30 of its applicable checks under the release bars. Section Frame
lead ECO describes release 1.3, with figures from run 027, section Release
2.0 what changed in release 2.0, with figures from run 032, and section
Release 3.0 what changed in release 3.0.

Hand-off views
--------------

``make handoff`` builds the files below into ``build/rtg/handoff/`` from a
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
       all layers from li1 to met5.
   * - ``rtg.v``
     - Netlist without fill, decap and tap cells, for timing
   * - ``rtg_power.v``
     - Netlist with all cells and their supply pins, for LVS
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
     - Each file with the script that wrote it, its layout stage, the commit
       of the tree that built it and its SHA-256

In release 1.2 the manifest gives all 18 files, the two hold reports
included, each with commit ``1652a12`` and a matching SHA-256.

Liberty views
~~~~~~~~~~~~~

The Liberty view of each corner is written in a session with only that
corner loaded, because with several corners loaded the fast view would take
the slow clock-to-output delays. The view is timed from the functional
constraints with the port drivers removed, so its arcs are indexed by the
transition that your drivers give. ``scan_en`` and ``scan_in`` carry no
arcs, because the functional mode holds them at 0. Shift timing therefore
needs the netlist, the parasitics and the shift constraints.

After each view was written, compare_views read it back alone, timed it with
the delivered functional SDC of its corner and compared the setup and hold
slack of the DAC, echo, calibration and ring ports with the routed block in
426 checks. No check at any corner was beyond the tolerance of 0.020 ns, and
the largest difference was 0.0043 ns (``dac_data[53]``, setup at ss).

The views carry no on-chip-variation derate. compare_views applied the
derates of the delivered SDC to the view itself and matched the routed block.
For rising edges at input transitions up to 0.12 ns, the spread between the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of clk_core in each
view is the skew of the clock report divided by 1.05, to within 0.001 ns
(0.553 against 0.581 ns at ss, 0.348 against 0.365 ns at tt, 0.248 against
0.260 ns at ff). This comparison was made from the files, not by a timing
run. Your top-level timing must therefore apply the block's derates (0.95
early and 1.05 late on cells and nets) to the ``rtg`` instance as to any
other cell.

Constraints
~~~~~~~~~~~

The delivered SDC files stand alone and read no installed script. Each keeps
the driving cells of the block (``sky130_fd_sc_hd__clkbuf_8`` on the clock
pins and ``sky130_fd_sc_hd__buf_4`` on the other inputs), the 10 fF output
load, the derates, the clock uncertainties and the case analysis on
``scan_en``, ``test_mode`` and, in ``func``, ``scan_in``. The constraints of
the block count some port delays from the mean clock arrival at the
registers (the scan outputs in ``func`` and all ports in ``shift``). The
delivered files give those delays as numbers for their corner, with a
comment that names the reference register and the mean, and that is why
there is one file per corner. When each file was written, it was timed
against the block constraints on the routed layout. Its port checks came out
equal, within the 0.001 ns rounding of the written delays, or more
pessimistic by up to 0.142 ns (``scan_out[13]`` at ss).

Sign-off run
~~~~~~~~~~~~

``make signoff`` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and the project's own checks, and
fails unless the sign-off command says SIGNOFF PASS.
``SIGNOFF_OPTIONS=--release`` applies the release bars, where any open item
fails. It signs off both grades on the one layout, with
``signoff/rtg.toml`` (100 MHz) and ``signoff/rtg_110.toml`` (110 MHz), whose
functional constraints ``scripts/grade_sdc.py`` writes from the 100 MHz
ones. A configuration with rows in ``tb/pending`` (now the 110 MHz one) runs
without the release bars and must end in SIGNOFF OPEN. It then builds the
status ECO on release 3.0 and the slip ECO on the status ECO, and signs off
each at both grades with their own configurations (``signoff/rtg_status.toml``,
``rtg_110_status.toml``, ``rtg_slip.toml`` and ``rtg_110_slip.toml``) and
project checks. A project check is open, not failed, only when it reports
OPEN itself, which the floorplan check and the spare reach do when every miss
lies within the row of ``tb/pending`` that the Makefile names for them (the
flip-flops that the row names, or at most its count of flip-flops at up to its
reach). A check that passes while a row of its name stands fails, because the
row must then go.

A whole run of one configuration took 35 minutes in run 039, most of it
DRC, and the release run of release 3.0 took 77 minutes from a clean
checkout, 7 of them for the layout. The machine of run 037 took about twice
as long. Run 023's largest process held 14.2 GB. Detailed routing starts
from zero global-route overflow, and the ECO stage stops on any (run 012).

Pins and outline
----------------

The die is 2,127.08 x 2,974.08 um (6.33 mm2), with the origin at its
south-west corner. Signal pins are 0.3 um wide and 0.8 um deep on met3 at a
4.08 um pitch on the west and east edges, and 0.14 x 0.49 um on met2 at a
2.76 um pitch on the north and south edges. The table gives pin centres, as
y from the south edge on the west and east edges and as x from the west edge
on the north and south edges. They match the run-023 abstract pin by pin.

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
middle of the north edge. Because the abstract obstructs all layers over the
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

Join each strap to the chip grid on met5 at both of its ends, which stop
12.42 um inside the west edge and 12.00 um inside the east edge. Inside the
outline the straps cannot be reached from another layer, because met5 is the
top routing layer of the kit and the abstract obstructs met4 over the block.

Sign-off run 023 computed the static IR drop at 1.80 V and 196.7 mW, with
ideal supplies on the met5 pin shapes:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
   * - ``VPWR``
     - 10.2 mV
     - 0.57%
   * - ``VGND``
     - 3.86 mV
     - 0.21%

Each rail is well within the specification's 3%, and the two together come
to 0.78%. These figures are estimates, because sign-off's power report for run
023 gives the SRAMs 76.8 mW, of which 38.8 mW comes from their typical
Liberty view and 38 mW from the power stated for each macro in the
specification's limits.

Because each pin shape was held at the supply over its whole length, the
figures leave out the drop along the straps themselves and in the chip grid.
A hand estimate, which was not simulated, puts the drop at the middle of the
block at about 12 mV (0.7%) when each strap is fed at both ends. It assumes
0.0285 ohm per square of met5 (the value used in sign-off), which gives about
19 ohm along one strap, and the 109 mA per rail of run 023 spread evenly
across the width. Fed at one end only, a strap drops about four times as
much. In a hierarchy the drops of the levels add, and the drop of the chip
grid must fit the share left for the chip.

Clocks
------

Each of the four clocks has a separate pin and tree inside the block.
clk_echo and clk_cal are forwarded by the echo ADC and the calibration
receiver, and like clk_ring they are asynchronous to clk_core. In ``func`` no
relation between the four pins is required, because each crossing is bounded
in delay without clock latency. The constraints drive each clock pin with a
``sky130_fd_sc_hd__clkbuf_8``.

The clock report of the project gives the insertion of each tree, as the
late arrival at the register and SRAM clock pins in ns after the clock edge
at the block pin, with the 5% late derate and the ``clkbuf_8`` driver.

.. list-table::
   :header-rows: 1

   * - Clock (sinks)
     - ss_100C_1v60, min / mean / max
     - tt_025C_1v80, min / mean / max
     - ff_n40C_1v95, min / mean / max
     - Skew at ss, tt, ff
   * - clk_core (11,093)
     - 1.993 / 2.265 / 2.574
     - 1.124 / 1.294 / 1.489
     - 0.769 / 0.890 / 1.029
     - 0.581, 0.365, 0.260
   * - DAC registers of clk_core (97)
     - 2.008 to 2.020
     - 1.143 to 1.150
     - 0.795 to 0.801
     -
   * - clk_echo (267)
     - 1.889 / 1.905 / 1.913
     - 1.039 / 1.048 / 1.054
     - 0.697 / 0.703 / 0.707
     - 0.024, 0.015, 0.011
   * - clk_cal (685)
     - 1.916 / 1.955 / 1.974
     - 1.046 / 1.071 / 1.083
     - 0.698 / 0.715 / 0.723
     - 0.059, 0.038, 0.025
   * - clk_ring (349)
     - 1.736 / 1.753 / 1.761
     - 0.953 / 0.967 / 0.973
     - 0.638 / 0.650 / 0.656
     - 0.026, 0.020, 0.018

The specification limits clk_core to 4.5 ns of insertion and 0.6 ns of skew,
and clk_echo and clk_cal to 3.5 ns and 0.5 ns. It sets no limit for
clk_ring. The skew of clk_core meets the specification's 0.6 ns target at
all three corners, with 0.019 ns to spare at ss. The DAC registers lie 0.245
to 0.257 ns before the mean of clk_core at ss.

The clock report also gives the worst slew in each tree and at its sinks.

.. list-table::
   :header-rows: 1

   * - Clock
     - In the tree, ss / tt / ff (ns)
     - At the sinks, ss / tt / ff (ns)
   * - clk_core
     - 0.500 / 0.313 / 0.224, at the input of a line inverter
     - 0.240 / 0.136 / 0.095, at an SRAM clock pin
   * - clk_echo
     - 0.279 / 0.174 / 0.130
     - 0.157 / 0.099 / 0.073
   * - clk_cal
     - 0.304 / 0.177 / 0.128
     - 0.158 / 0.098 / 0.072
   * - clk_ring
     - 0.249 / 0.149 / 0.110
     - 0.129 / 0.081 / 0.060

The delivered SDCs write the mean arrivals below into the port delays that
count from the mean (see `Constraints`_). Each mean is taken midway between
the early and late arrival over the rising-edge registers, which makes it the
mean of the clock report without the derate (2.157 against 2.265 ns for
clk_core at ss). Each delay then counts from the register nearest the mean,
at its early or late arrival, whichever is the more pessimistic for the
check (2.049 or 2.265 ns for clk_core at ss).

.. list-table::
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - Port delays that count from it
   * - clk_core
     - 2.157
     - 1.233
     - 0.848
     - ``scan_out[12:0]`` in ``func``
   * - clk_echo
     - 1.814
     - 0.999
     - 0.670
     - ``scan_out[13]`` in ``func``
   * - clk_cal
     - 1.862
     - 1.020
     - 0.681
     - ``scan_out[14]`` in ``func``
   * - clk_ring
     - 1.669
     - 0.921
     - 0.619
     - ``scan_out[15]`` in ``func``
   * - clk_shift
     - 2.119
     - 1.207
     - 0.828
     - All ports in ``shift``

The functional port budgets count from the clock edge at the block pin, and
the tree inside the block is spent within them. The registers behind the
ports are clocked one tree latency after the pin (1.99 to 2.57 ns for
clk_core at ss). A chip tree that balances the chip registers that exchange
data with these ports must allow for these latencies. If it clocks the block
pin together with those registers, the budgets and the views already account
for the latency. If it clocks the pin earlier by the insertion that the view
gives (``min_clock_tree_path`` and ``max_clock_tree_path``), to line the block
registers up with the chip registers, the chip side of each port must meet
its budget against that earlier pin edge. In either case, time the top with
the views and propagated clocks.

In ``shift`` one clock drives all four clock pins, and the shift constraints
assume the same edge at each pin. The worst hold margin between two trees in
shift was 0.164 ns at ff, from clk_cal into the other domains, so the chip
must deliver the shift clock to the four pins with less skew than that.

Port timing
-----------

The block was closed with these budgets, which the delivered ``func`` SDCs
keep unchanged. The setup uncertainty is 0.3 ns, the hold uncertainty
0.05 ns, and the derates are 5%. Each data input is driven by a
``sky130_fd_sc_hd__buf_4`` and each output loaded with 10 fF. The DAC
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
     - +0.085, +3.088
     - +1.510, +1.899
     - +2.057, +1.434
   * - ``dac_sync``
     - +1.621, +1.044
     - +2.585, +0.633
     - +2.859, +0.551
   * - ``echo_data``, ``echo_pulse``
     - +3.973, +1.084
     - +4.745, +0.934
     - +4.924, +0.935
   * - ``cal_data``
     - +4.251, +0.880
     - +5.127, +0.836
     - +5.359, +0.870
   * - ``ring_in_data``, ``ring_in_valid``
     - +20.606, +1.636
     - +22.322, +0.733
     - +22.840, +0.494
   * - ``ring_out_data``, ``ring_out_valid``
     - +19.844, +2.846
     - +21.689, +1.500
     - +22.379, +0.970

The DAC outputs have the least margin, 0.085 ns of setup at ss
(``dac_data[19]``), and their 6.5 ns budget has no room to grow.

Resets
------

Each domain has a separate asynchronous, active-low reset. You can assert and
release it at any time. Assertion clears the domain at once, and the release
passes through a two-stage synchronizer (``reset_sync``, two
``sky130_fd_sc_hd__sdfrtp_1``) on the clock of its domain and takes effect
after two edges of it. The chip needs no further synchronizer. Because the
link handshake carries each reset across the crossings, the other side of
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

In ``func`` each reset pin is given its clock with 0 ns of input delay, and
the bound in the table replaces its setup check. No removal is checked from
the pin, because it reaches only the two flip-flops of its ``reset_sync``,
whose second stage absorbs a release that misses removal. In ``shift`` the
constraints drop the same check. Timed without it, removal holds at every
register that a reset reaches through the bypass, by at least 0.375 ns at ff
(run 024).

The layout stages time with ``test_mode`` free, so that hold repair also
covers the shift paths. There each reset pin also reaches every register that
it resets, through the test-mode reset mux, and the ``func`` bound of the table
holds those paths too. After the setup repair of the clock-tree stage,
``rst_core_n`` reached ``u_target[1].u_replay.hit[4]`` at 9.31 ns, 0.97 ns
inside its 10 ns. Sign-off times ``func`` with ``test_mode`` at 0, where the
pin reaches its synchronizer alone, and ``shift`` with the 20 ns bound below.
The views carry a setup arc from each reset pin to its clock. While
``test_mode`` is 1 each reset comes straight from its pin to the registers,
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
clock pins. With ``test_mode`` at 1 all clock gates are open and each reset
comes straight from its pin. Keep every reset released while you shift,
because the shift constraints drop the removal check on the reset pins. In
functional operation hold ``scan_en``, ``test_mode`` and ``scan_in`` at 0,
as the functional constraints assume.

All flip-flops are scan flip-flops, and chain ``i`` runs from ``scan_in[i]``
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
hold uncertainty and count all port delays from the mean clock arrival at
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
stopped or with a margin that your top-level timing covers.

In the layout ``scan_out`` carries the last flip-flop of its chain in all
modes, so it toggles in functional operation, although the RTL ties it to 0.
In run 023 a simulation that shifts through the chains of the hand-off
netlist passed on all 16 chains. Sign-off compared the netlist with the RTL
with ``scan_en`` and ``test_mode`` at 0 only, and left ``scan_out`` out.

SRAM timing
-----------

The SRAMs have a typical Liberty view only (1.8 V, 25 C). The block is timed
from that view at all corners with a 10% derate on the SRAM cells (0.90
early and 1.10 late), which the delivered SDCs keep. Figures on a path that
starts or ends at an SRAM pin are therefore estimates at ss and ff, and so
are the SRAM power and the IR figures above.

Hold table and hold-buffer share
--------------------------------

Both reports are in the hand-off folder and were run on the run-023 layout.
``hold_table.txt`` gives the worst hold slack of the routed layout, timed with
the block constraints and the SPEF of each corner. Crossing paths run into
or out of a synchronizer's first stage, and in ``shift`` also between the
trees. Macro paths end at an SRAM input, and their figures are estimates at
ss and ff. Scan paths end at a scan input. The groups are the same in both
modes unless the table names ``shift``. Overall is the worst path of each
mode, ports included.

.. list-table::
   :header-rows: 1

   * - Corner
     - Crossing (ns)
     - Macro (ns)
     - Scan (ns)
     - Overall, ``func`` (ns)
     - Overall, ``shift`` (ns)
   * - ss_100C_1v60
     - +0.691
     - +0.679
     - +0.598
     - +0.598
     - +0.598
   * - tt_025C_1v80
     - +0.311
     - +0.333
     - +0.267
     - +0.267
     - +0.232
   * - ff_n40C_1v95
     - +0.166, +0.164 in ``shift``
     - +0.209
     - +0.137
     - +0.137
     - +0.100

All paths hold. The report names the endpoint of every figure. At ff, the
corner that binds, they are these:

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Slack (ns)
     - Endpoint
   * - Crossing
     - ``func``
     - +0.166
     - ``u_cal_fifo.u_link.u_alive_to_b.q$_DFF_PP0_/D``
   * - Crossing
     - ``shift``
     - +0.164
     - ``u_cal_fifo.returned[10]$_DFFE_PP0P_/D``
   * - Macro
     - both
     - +0.209
     - ``u_target[3].u_replay.u_store_high.u_macro/addr1[0]``
   * - Scan
     - both
     - +0.137
     - ``u_target[3].u_replay.sine_qs[3]$_DFF_P_/SCD``
   * - Overall
     - ``shift``
     - +0.100
     - ``ring_out_data[6]``

``hold_buffer_share.txt`` counts the cells that hold repair added, and delay
cells on data paths under other names, against the standard-cell area of
``rtg.v`` without fill, decap and tap cells. Hold buffers take 817 cells and
7,277.0 um2, which is 0.66% of the 1,107,295.7 um2 of standard cells, against
the specification's 2% (22,145.9 um2). Two kinds of cell are left out. Delay
cells in the clock trees set the clocks' arrival, and the report counts them
apart (none on this layout). Plain buffers under other names are left out,
because a buffer that hold repair resized cannot be told from one that
another repair placed.

Frame lead ECO
--------------

Release 1.3 is release 1.2 with one metal-only ECO, which moves ``dac_frame``
one cycle earlier (specification, section Frame marker). In release 1.3's
commit, ``make eco-frame-lead`` builds release 1.2, applies the patches in
``eco/frame_lead`` to a copy of the sources in ``build/rtg_frame_lead/source``,
synthesizes the patched RTL for the equivalence proofs, edits the finished
layout of release 1.2 and writes the hand-off views of the result into
``build/rtg_frame_lead/handoff/``. The files are those of `Hand-off views`_.
``make signoff-frame-lead`` adds the ECO's sign-off and the project's checks
on its layout. Main carries the frame lead in its sources and no longer has
these targets; this section describes release 1.3's layout.

The ECO moves two pins and routes three nets again. No cell is added,
removed, resized or moved, and the base layers, the fill and the clock trees
are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.2
     - Release 1.3
   * - ``load_slew21184/A`` (``clkbuf_16`` that drives ``dac_frame``'s
       register)
     - ``u_dac_tx.frame_delay[12]``
     - ``u_dac_tx.frame_delay[11]``
   * - ``u_target[0].u_synth.product_azimuth_ii[23]/SCD`` (scan link)
     - ``net21168``, the buffer's output
     - ``u_dac_tx.frame_delay[12]``

Interface on main describes ``dac_frame`` as release 1.3 and later have it. In
release 1.3's commit that paragraph stood as ``eco/frame_lead/interface.patch``.

The register of ``dac_frame`` keeps its data net, which the buffer now drives
from ``frame_delay[11]``. ``frame_delay[12]`` keeps its place and its
position in its scan chain and drives only the next flop's scan input, so
nothing reads it in functional mode.

Of the hand-off views, the LEF, the three ``shift`` constraint files, the hold
table and the hold-buffer share are identical to release 1.2's (run 027). The
GDS, both netlists, the SPEF and Liberty files of each corner, the three
``func`` constraint files and the manifest differ. The ``func`` files differ
only in a comment that names one of two registers with equal clock arrival.
The routed port slacks behind the Liberty views moved by at most 6.7 ps (at
ss, on ``dac_data[54]``), through the coupling of the rerouted wires. Setup,
hold, clock skew, power and IR drop read as in release 1.2, to the figures'
last digit, apart from setup at +0.100 ns against +0.099 ns.

The layout has no spare cells. A metal-only change can therefore only rewire
the cells that are already there, as this one does. A change that needs a
new gate, or a delay cell to mend a hold miss, needs new base layers.

Release 2.0
-----------

Release 2.0 is a base-layer respin of release 1.3 for power. Its ports,
their function in every cycle, its pins and its outline are those of
release 1.3, and so are the supplies and the power grid. The figures in this
section come from run 032 on the release 2.0 layout.

Inside the block, each SRAM port and each target's due-time queue has a
clock gate of its own (specification, section Clock gating for power). Every
gate is held open while ``test_mode`` is 1. In capture cycles the macros are
therefore clocked with selects that scan drives, so your test program must
not expect SRAM contents to survive a scan test.

The LEF view's pins, size and obstructions are identical to release 1.3's.
``make lef-compare LEF_REFERENCE=PATH`` compared the two, with release 1.3's
LEF rebuilt from commit ``cfdd12f`` (run 029): all 257 pins match. Its
antenna figures differ in 1,324 lines, because they describe the routing
inside the block that reaches each pin, so take them from release 2.0's
LEF. Every other view (GDS, both netlists, the SPEF and Liberty files and the
constraint files of each corner) is rebuilt and differs from release 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Power on the sustained workload at tt
     - 196.7 mW
     - 167.3 mW
   * - clk_core mean latency at ss, tt, ff
     - 2.265, 1.294, 0.890 ns
     - 2.204, 1.254, 0.864 ns
   * - clk_echo and clk_cal mean latency at ss
     - 1.905 and 1.955 ns
     - 1.915 and 1.889 ns
   * - Static IR drop on VPWR and VGND
     - 0.57% and 0.21%
     - 0.55% and 0.21%
   * - Hold buffers
     - 0.66% of cell area
     - 0.58% of cell area

The SRAMs' share of the power rests on their typical-only Liberty view, so
the power figure is an estimate. Port timing is carried by the Liberty
views, whose arcs follow the new clock latencies. The DAC outputs keep
+0.040 ns of setup slack at ss (release 1.3 +0.100 ns).

Release 3.0
-----------

Release 3.0 is one layout built at the 110 MHz grade (9.09 ns), signed off
at 100 MHz and open at 110 MHz on the DAC outputs' setup. Its ports, pins and
outline are release 2.0's, and ``make lef-compare`` found its LEF's geometry
identical to release 2.0's (run 037). The figures of this page that name
release 1.2 or 2.0 describe those layouts, and the README, section Targets
and results, gives release 3.0's.

The layout has no spare cells, so a later metal-only ECO can only rewire
cells that are there. A change that needs a new gate needs new base layers.

Release 3.1
-----------

Release 3.1 is release 3.0 with ``STATUS`` bit 2 (DAC synchronized, see
Interface, section Microsecond counter) and 156 spare-cell clusters, added by
an ECO on release 3.0's routed database (specification's section Engineering
change: DAC synchronized status, in the patched sources). No placed cell of
release 3.0 moved or changed size. ``make eco-status`` builds the ECO and its
views into ``build/rtg_status/`` and ``build/rtg_status/handoff/``.

Its ports, pins and outline are release 3.0's. ``make eco-lef-compare`` found
the LEF's geometry and antenna figures identical to release 3.0's, and the LEF
file is byte for byte the same. The other views differ:

.. list-table::
   :header-rows: 1

   * - View
     - Difference from release 3.0
   * - ``rtg.gds``, ``rtg.v``, ``rtg_power.v``
     - The five cells of the change with their five new and seven changed
       nets, the spare clusters, and 1,477 fill and decap cells replaced by
       1,181
   * - ``rtg_<corner>.spef``
     - Extracted again after the ECO's route
   * - ``rtg_<corner>.lib``
     - Written again from the ECO layout
   * - ``rtg_func_<corner>.sdc``, ``rtg_shift_<corner>.sdc``
     - The same constraints, with port delays from mean arrivals that moved
       by at most 0.001 ns and comments that name another nearest register
   * - ``rtg_func_100_<corner>.sdc``
     - New: the functional constraints of the 100 MHz grade. The files
       without a grade in their names hold the 110 MHz grade, which the
       layout is built at, as in release 3.0.
   * - ``hold_table.txt``
     - At most 0.003 ns apart. The worst end at ff is ``ring_out_data[4]``
       in ``shift`` at +0.070 ns (release 3.0: +0.071 ns).
   * - ``hold_buffer_share.txt``
     - The same 789 hold buffers (7,016.7 um2), now 0.61% of 1,155,000.2 um2,
       because the spares and the change add 12,958.6 um2
   * - ``manifest.txt``
     - Names ``flow/eco_status.tcl`` as the writer of the netlists and SPEF

Spare cells
~~~~~~~~~~~

Each cluster holds one ``sdfrtp_1``, two each of ``nand2_1``, ``nor2_1`` and
``inv_2``, one each of ``mux2_1``, ``xor2_1`` and ``buf_2``, and one
``conb_1`` whose ``LO`` output holds every input of the cluster low, clocks
and resets included. The outputs are unconnected. In all there are 156
clusters and 1,716 cells of 12,881 um2, 1.13% of release 3.0's
standard-cell area. ``make spare-reach`` writes one line per cluster with its
centre, cells, area and the registers that it is nearest to
(``build/rtg_status/reports/spare_reach.txt``). Every flip-flop but 10 lies
within 150 um of a cluster's centre, and the worst,
``u_align_trim.u_channel[2].out_i[10]``, 164.8 um away. The 10 stand in the
DAC register column and the third alignment channel beside it. Release 3.0's
layout has no room for a spare flip-flop nearer to them: the nearest free
run of 25 sites lies 151.7 to 169.3 um away (run 043), and the ECO moves no
placed cell. Each of a cluster's four runs takes the free room nearest its
tie cell, so in crowded regions a cluster spreads: 44 of the 156 span more
than 40 um, the widest 120 um (cluster 147, west of the DAC column). From
each spare master alone, the worst reach is 169.3 um for ``sdfrtp_1``
(16 registers beyond 150 um), 165.0 um for ``mux2_1`` (22), 162.2 um for
``xor2_1`` (20) and 160.2 um for ``buf_2`` (18); ``make spare-reach`` prints
these figures, and the survey, with the cluster table.

Cells are named ``spare_<cluster>_<role>_<n>`` and the tie net
``spare_<cluster>_low``, so that a script can find them. A later metal-only
ECO takes a spare flip-flop's ``CLK`` off the tie net onto the nearest leaf of
its clock and its ``RESET_B`` onto the nearest copy of its domain's reset, and
leaves ``SCE`` and ``SCD`` on the tie net unless it stitches the flip-flop
into a chain.

Release 3.2
-----------

Release 3.2 is release 3.1 with ``STATUS`` bit 3 (DAC sync slip, see
Interface, section Microsecond counter), made by a metal-only ECO on release
3.1's routed database (specification's section Engineering change: DAC sync
slip, in the patched sources). It adds, removes, moves and resizes no cell, so
the base layers are release 3.1's and only these masks change:

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - Mask
   * - ``mcon`` (67/44)
     - Contact from the local interconnect to ``met1``
   * - ``met1`` to ``met4`` (68/20 to 71/20)
     - Metal 1 to 4
   * - ``via``, ``via2``, ``via3`` (68/44 to 70/44)
     - Vias between metals 1 and 4

``make slip-gds-layers`` compares the GDS with release 3.1's layer by layer
and lists these eight layers as the only ones that differ (run 044); every
other layer, ``li1``, ``via4``, ``met5`` and all base layers included, is the
same. ``make slip-eco`` builds the ECO and its views into ``build/rtg_slip/``
and ``build/rtg_slip/handoff/``. Its ports, pins and outline are release
3.1's, and ``make slip-lef-compare`` found the LEF's geometry identical.

The ECO uses 18 spare cells in clusters 61, 71, 80, 93 and 94: the status
flip-flop ``spare_61_flop``, its set logic, the read mux and its select, a
decode of ``u == 99`` beside the microsecond count and three buffers on the
line between them. ``spare_61_flop`` is clocked from ``ck_tap_free_447_net``
and reset from the core reset, and is not in a scan chain, so a pattern set
for release 3.2 sees one non-scan flip-flop that the core reset clears. The
other 1,698 spare cells (155 clusters, 155 flip-flops) stay tied low. With
cluster 61's flip-flop used, 169 flip-flops lie 150 to 201 um from the nearest
cluster with a free flip-flop (``make slip-spare-reach``), so a later change
near the trajectory's Doppler registers may need long wires or new base
layers.
