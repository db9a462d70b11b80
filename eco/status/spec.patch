--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -894,3 +894,227 @@
 metal-only ECO on the routed layout of release 1.2, which left the thirteenth
 stage in place with no load. Release 2.0 carries the frame lead in its
 sources, and the shift register has 12 stages.
+
+Engineering change: DAC synchronized status
+-------------------------------------------
+
+Release 3.1 adds ``STATUS`` bit 2, DAC synchronized, to release 3.0. The host
+can then tell whether ``dac_sync`` has restarted the microsecond counter since
+the last core reset. The change is made as an ECO on release 3.0's routed
+database, so that no placed cell moves or is resized, and the same ECO adds
+spare-cell clusters for the next late change. Every other port and register
+keeps release 3.0's behavior in every cycle, at both grades.
+
+Function and timing
+~~~~~~~~~~~~~~~~~~~
+
+A rising edge of ``dac_sync`` with the pin 1 in cycle ``n`` is seen in cycle
+``n + 1``, where the edge detector of ``dac_tx`` (the ``nor2b`` gate of
+``sync_sample`` and ``sync_previous``) drives its output high. The new
+flip-flop ``dac_synced`` of ``reg_file`` takes that output ORed with its own
+``Q``, so that it is 1 from cycle ``n + 2``, the cycle in which ``u`` is 0. A
+core reset clears it. The read term of ``STATUS`` bit 2 is the existing read
+term of bit 2 (``ID`` bit 2 and ``CONTROL`` bit 2) ORed with ``dac_synced``
+where the held address selects ``STATUS``. A read executed in cycle ``c``
+therefore returns the bit as it is in cycle ``c + 1`` (Interface, section
+Microsecond counter).
+
+Cells and nets of the change
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The ECO finds each object by query from the named registers of release 3.0
+and stops if a found cell is not of the expected kind. The STATUS select is
+the one net taken by its synthesized name (``_001656_``), and the ECO checks
+that it feeds the read terms of ``STATUS`` bits 0 and 1.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Cell
+     - Master
+     - Placed beside
+     - Function
+   * - ``u_reg_file.dac_synced$_DFFE_PP0P_``
+     - ``sdfrtp_1``
+     - The read term of bit 2, at about (900, 2412) um
+     - Status flip-flop, named as synthesis names it
+   * - ``eco_status_set``
+     - ``or2_1``
+     - The flip-flop
+     - Next state, the edge output ORed with ``Q``
+   * - ``eco_status_read``
+     - ``a21o_2``
+     - The flip-flop
+     - New read term, STATUS select AND ``Q``, ORed with the old term. It has
+       the old term's drive, because its load is 130 um away.
+   * - ``eco_sync_rise_buffer``
+     - ``buf_8``
+     - The edge detector, at about (1958, 2043) um
+     - Drives the edge output toward the flip-flop
+   * - ``eco_sync_rise_repeater``
+     - ``buf_8``
+     - Halfway along the 1.4 mm line
+     - Repeats it, because from one buffer the line slews about 0.78 ns at ss
+
+The nearest free room to the read term is about 60 um from it, so the three
+cells at the read term stand there. The change adds five nets
+(``eco_sync_rise_middle``, ``eco_sync_rise``, ``eco_status_next``,
+``u_reg_file.dac_synced`` and ``eco_status_own``) and changes the pins of
+seven: the edge output, the old read term of bit 2, the STATUS select, and the
+clock, reset, scan enable and scan link nets below.
+
+The flip-flop is clocked from the clk_core leaf net of ``CONTROL`` bit 2's
+flip-flop (``u_reg_file.target_enable[2]``, leaf ``ck_tap_free_408_net``),
+which is not gated and lies beside the read term. Its ``RESET_B`` joins the same
+flip-flop's reset net, a buffered copy of the core reset synchronizer's
+output, so that the reset removal check times it. It is scanned. Its ``SCE``
+joins that flip-flop's scan enable net, and it is stitched into clk_core chain
+11 after ``u_trajectory.u_target[1].doppler_value[12]``, the nearest
+flip-flop of a shortest clk_core chain, which takes the chain from 863 to 864
+flip-flops. The clk_core chains then hold 863 or 864 each, within the
+floorplan check's balance of one, and the ECO rewrites the stitching report
+that the shift test reads.
+
+Spare cells
+~~~~~~~~~~~
+
+Spare clusters stand first on a grid of 200 um pitch over the core, starting
+at (100, 80) um. A grid point on a macro or within 15 um of it (its 10 um halo
+and 5 um more) moves to the nearest point outside, and a point within 60 um of
+an earlier one is dropped. No grid point falls in the 60 um strip along the
+east edge, where the DAC registers and port buffers stand, because new wires
+there slowed the DAC outputs' clock lines by 2 ps in a first build. A grid
+cluster is placed only where room lies within 40 um of its point. More
+clusters are then added, one at a time, at the register that lies farthest
+from every cluster, until every register is within 140 um of one or no nearer
+room is found. ``make spare-reach`` measures the reach on the ECO layout, from
+each flip-flop's centre to the centre of the nearest cluster, and fails beyond
+150 um.
+
+Each cluster holds the cells that a late logic change most often needs:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Master
+     - Count
+     - Area (um2)
+   * - ``sdfrtp_1`` (the design's scan flip-flop with reset)
+     - 1
+     - 31.28
+   * - ``nand2_1``, ``nor2_1``, ``inv_2``
+     - 2 each
+     - 22.52
+   * - ``mux2_1``, ``xor2_1``, ``buf_2``
+     - 1 each
+     - 25.02
+   * - ``conb_1`` (tie cell)
+     - 1
+     - 3.75
+
+A cluster is 11 cells and 82.57 um2. The tap cells split every row into runs
+of at most 29 free sites, and crowded regions hold shorter runs, so a cluster
+stands in four runs, each in the free room nearest its tie cell: the tie cell
+with the NAND gates, the flip-flop, the NOR gates with the inverters, and the
+mux, XOR and buffer. In crowded regions that room can lie far off: on the ECO
+layout 44 of the 156 clusters span more than 40 um, the widest 120 um
+(cluster 147, west of the DAC column), so the centre of such a cluster stands
+away from some of its cells. ``make spare-reach`` therefore also gives each
+spare master's own reach, for information. The
+tie cell's ``LO`` output holds every input of its cluster low (21 pins, the
+flip-flop's ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` among them), so
+nothing toggles and the flip-flop is held in reset. Outputs are left
+unconnected. The tie cell keeps a free site on each side, because a
+``conb_1`` beside some cells breaks the kit's ``npc`` rule. Cells are named
+``spare_<cluster>_<role>_<n>`` (``spare_17_flop``, ``spare_17_nand2_1``), the
+tie cell ``spare_<cluster>_tie`` and its net ``spare_<cluster>_low``.
+
+A later metal-only ECO uses a spare flip-flop as follows. It moves ``CLK`` from
+the tie net to the nearest leaf net of its clock, which adds a sink that the
+ECO's frozen check must list, and ``RESET_B`` to the nearest net of its
+domain's reset synchronizer, which the reset removal check then times. To keep
+it out of the chains, it leaves ``SCE`` and ``SCD`` on the tie net. To add it
+to a chain, it joins ``SCE`` to the local scan enable net and moves the
+``SCD`` of a neighbouring flip-flop, as this ECO does.
+
+The checks treat spares as follows:
+
+- The floorplan and scan check leaves ``spare_*`` flip-flops out of the chain
+  and scan enable counts, because they have no function until an ECO uses them.
+- Timing reads the tied clock as a constant. The sign-off command's
+  ``constrained`` check passed on a trial ECO layout with tied spare clocks.
+- Equivalence compares registers by their next state and outputs. A spare
+  flip-flop drives nothing, and its inputs are constant.
+- LVS compares the spares like any other cell, from the GDS and the netlist.
+- The power figure counts their leakage. Their inputs do not toggle.
+- The frozen check counts every spare flip-flop as a change of the clock tree,
+  so ``spare_*`` is one of its exceptions.
+
+Room and counts
+~~~~~~~~~~~~~~~
+
+Every new cell takes the nearest free room to its target, where free room is a
+run of fill and decap cells, never a macro's halo. The fill and decap cells
+under it are removed, and the gaps that this leaves are filled again with fill
+and decap cells named ``ECO_FILL_*``. No other start cell is removed, moved or
+resized. ``make eco-plan`` places the cells on release 3.0's finished layout
+without routing and gives the counts below, which are the goals of the ECO's
+sign-off configurations.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Figure
+     - Plan
+     - Goal
+   * - Spare clusters
+     - 156 (122 on the grid), 1,716 cells, 12,881 um2 (1.13% of release 3.0's
+       1,142,041.6 um2 of standard cells)
+     -
+   * - Cells added
+     - 1,721 (5 of the change, 1,716 spare) and 1,181 fill and decap
+     - At most 2,912, with up to 10 antenna diodes
+   * - Fill and decap cells removed
+     - 1,477
+     - At most 1,477
+   * - Cells moved or resized
+     - 0
+     - 0
+   * - Nets added or changed
+     - 168 (161 new, 7 changed)
+     -
+   * - Nets rerouted
+     - 168, and neighbours
+     - At most 1,900
+
+The router must move the wires of neighbouring nets that crossed the removed
+fill where the new cells' pins now stand. The goal allows up to one such net
+for each new cell.
+
+The plan leaves 10 registers, all in the DAC register column and the third
+alignment channel beside it, between 150 and 165 um from the nearest
+cluster's centre. No cluster with its flip-flop can stand nearer: in release
+3.0's layout the nearest free run wide enough for ``sdfrtp_1`` (25 sites,
+with fill and decap cells counted free) lies 151.7 to 169.3 um from these
+registers, since the tap cells and the dense logic round the DAC column leave
+only shorter runs there (``make spare-reach`` surveys it). Nearer room needs a
+change that moves placed cells, which this ECO may not make. This is a listed
+miss of the 150 um target.
+
+The ECO keeps ports, pins and their order, the outline and the placement, and
+the clock tree but for the new sink. It changes the base layers, so it is not
+metal-only.
+
+Timing of the new paths
+~~~~~~~~~~~~~~~~~~~~~~~
+
+The ECO times every new path in both modes at ss, tt and ff after extraction
+and stops on a negative hold slack, a setup slack worse than release 3.0's in
+any scene, a slew or capacitance miss, a router violation or an antenna. The
+set path runs from ``sync_sample`` and ``sync_previous`` through the edge
+detector, the 1.4 mm repeated line and the OR gate, and has most of a cycle at
+9.09 ns. The read path runs from ``dac_synced`` through the new read term and
+the existing read logic of bit 2 into ``access_read_data[2]``, and keeps about
+1.0 ns at ss at 9.09 ns, against 1.64 ns in release 3.0. The scan link from
+``doppler_value[12]`` and to the next flip-flop of chain 11 is timed in
+``shift``.
