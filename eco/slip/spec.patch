diff --git a/doc/spec.rst b/doc/spec.rst
index e6db2ee..4887984 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1118,3 +1118,230 @@ the existing read logic of bit 2 into ``access_read_data[2]``, and keeps about
 1.0 ns at ss at 9.09 ns, against 1.64 ns in release 3.0. The scan link from
 ``doppler_value[12]`` and to the next flip-flop of chain 11 is timed in
 ``shift``.
+
+Engineering change: DAC sync slip
+---------------------------------
+
+Release 3.2 adds ``STATUS`` bit 3, DAC sync slip, to release 3.1, so that the
+host can tell whether the DAC's sync source has moved against the block's
+microsecond since it was first synchronized. The change is a metal-only ECO
+on release 3.1's routed database. It reconnects spare cells that release 3.1
+placed and adds, removes, moves, resizes and swaps no cell, fill and decap
+cells included, so only contact, metal and via masks change. Every other port
+and register keeps release 3.1's behavior in every cycle, at both grades.
+
+Function and timing
+~~~~~~~~~~~~~~~~~~~
+
+A rising edge of ``dac_sync`` with the pin 1 in cycle ``n`` drives the edge
+detector's output ``sync_rise`` high in cycle ``n + 1`` and makes ``u`` 0 in
+cycle ``n + 2``. The new flip-flop ``dac_slip`` of ``reg_file`` is set at the
+end of cycle ``n + 1`` when ``sync_rise`` and ``dac_synced`` are 1 and
+``last_microsecond`` is 0 there, and a core reset clears it. It is thus 1 from
+cycle ``n + 2`` of the first slip (Interface, section Microsecond counter).
+``last_microsecond`` is ``u == 99``. It depends on the count register alone,
+so it holds ``u(n + 1)`` in the cycle of the edge, although the edge restarts
+``u`` in the next one. ``dac_synced`` is still 0 in cycle ``n + 1`` of the
+first edge, which therefore is never a slip. The read term of ``STATUS`` bit 3
+is the existing read term of bit 3 ORed with ``dac_slip`` where the held
+address selects ``STATUS``, so a read executed in cycle ``c`` returns the bit
+as it is in cycle ``c + 1``, as for bit 2.
+
+Spare cells of the change
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+No net of release 3.1 is exactly ``u == 99``. The nearest, ``_027485_``,
+decodes bits 4 to 0 alone, and its ``nor4b`` driver slewed 0.93 ns at ss with
+the added wire in a trial. ``u == 99`` (1100011) is therefore decoded from the
+seven count flip-flops' outputs by spare gates beside them, which makes it
+exact in every cycle and needs no synthesized name.
+
+The ECO chooses each spare by its own position, never by its cluster's centre,
+as the nearest unused spare of the master to the point that its role aims at.
+The flip-flop, its set logic and the read mux aim at the own read term of bit 3
+(``_085551_``, at (904, 2414) um), the read NAND gate at the mux, the read
+select's repeater halfway between the select's driver and the NAND gate, the
+decode at the mean of the count flip-flops ((1465, 2429) um), and the line's
+two repeaters at a third and two thirds of the way from the decode's buffer to
+the set logic (about 700 um, Manhattan). The ECO stage chose:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Spare cell
+     - Master
+     - Pins and the nets they join
+   * - ``spare_93_nand2_0``
+     - ``nand2_1``
+     - ``A`` ``u[0]``, ``B`` ``u[1]``, ``Y`` ``eco_slip_count_low``
+   * - ``spare_93_nor2_0``
+     - ``nor2_1``
+     - ``A`` ``u[3]``, ``B`` ``u[4]``, ``Y`` ``eco_slip_count_middle``
+   * - ``spare_93_nand2_1``
+     - ``nand2_1``
+     - ``A`` ``u[5]``, ``B`` ``u[6]``, ``Y`` ``eco_slip_count_top``
+   * - ``spare_93_nor2_1``
+     - ``nor2_1``
+     - ``A`` ``eco_slip_count_low``, ``B`` ``eco_slip_count_top``, ``Y``
+       ``eco_slip_count_outer``
+   * - ``spare_94_nand2_0``
+     - ``nand2_1``
+     - ``A`` ``eco_slip_count_outer``, ``B`` ``eco_slip_count_middle``, ``Y``
+       ``eco_slip_count_both``
+   * - ``spare_94_nor2_0``
+     - ``nor2_1``
+     - ``A`` ``eco_slip_count_both``, ``B`` ``u[2]``, ``Y``
+       ``eco_slip_count_last`` (``u == 99``)
+   * - ``spare_93_buf_0``, ``spare_80_buf_0``, ``spare_71_buf_0``
+     - ``buf_2``
+     - The line from ``eco_slip_count_last`` through ``eco_slip_count_line_0``
+       and ``eco_slip_count_line_1`` to ``eco_slip_count_far``
+   * - ``spare_61_nand2_1``
+     - ``nand2_1``
+     - ``A`` ``eco_sync_rise``, ``B`` ``u_reg_file.dac_synced``, ``Y``
+       ``eco_slip_enable``
+   * - ``spare_61_nor2_1``
+     - ``nor2_1``
+     - ``A`` ``eco_slip_enable``, ``B`` ``eco_slip_count_far``, ``Y``
+       ``eco_slip_edge``
+   * - ``spare_61_nor2_0``
+     - ``nor2_1``
+     - ``A`` ``eco_slip_edge``, ``B`` ``u_reg_file.dac_slip``, ``Y``
+       ``eco_slip_hold``
+   * - ``spare_61_inv_1``
+     - ``inv_2``
+     - ``A`` ``eco_slip_hold``, ``Y`` ``eco_slip_next``
+   * - ``spare_61_flop``
+     - ``sdfrtp_1``
+     - ``D`` ``eco_slip_next``, ``Q`` ``u_reg_file.dac_slip``, ``CLK``
+       ``ck_tap_free_447_net``, ``RESET_B`` ``net16307``, and ``SCD`` and
+       ``SCE`` on ``spare_61_low``
+   * - ``spare_61_buf_0``
+     - ``buf_2``
+     - ``A`` ``_001656_`` (STATUS select), ``X`` ``eco_slip_select``
+   * - ``spare_61_nand2_0``
+     - ``nand2_1``
+     - ``A`` ``eco_slip_select``, ``B`` ``u_reg_file.dac_slip``, ``Y``
+       ``eco_slip_read_select``
+   * - ``spare_61_tie``
+     - ``conb_1``
+     - ``HI`` ``eco_slip_high``, and ``LO`` on ``spare_61_low``
+   * - ``spare_61_mux2_0``
+     - ``mux2_1``
+     - ``A0`` ``eco_slip_high``, ``A1`` ``_001674_``, ``S``
+       ``eco_slip_read_select``, ``X`` ``eco_slip_own``
+
+Here ``u[k]`` is the net of ``u_trajectory.microsecond[k]``. The mux passes the
+own read term ``_001674_`` of bit 3, or the tie cell's high output where the
+select and ``dac_slip`` are both 1. ``_001674_`` is the ``o211ai`` output,
+which is 1 where bit 3 reads 1 (it is ``CONTROL`` bit 3 under its select,
+ORed with the units' terms), and two inverters carry it to the table mux of
+``access_read_data[3]``. Its load, the first of those inverters
+(``rebuffer9546``), moves to ``eco_slip_own``, which is the one net that the
+ECO cuts. The equivalence proof against the RTL covers both polarity and
+select. 18 spare cells in five clusters are used, 18 nets are new, and 18
+existing nets gain or lose pins: ``eco_sync_rise``, ``u_reg_file.dac_synced``,
+``_001656_``, ``_001674_``, the seven count nets, the clock and reset nets
+below and the tie nets ``spare_61_low``, ``spare_71_low``, ``spare_80_low``,
+``spare_93_low`` and ``spare_94_low``. On each used cluster's tie net, the
+unused cells' inputs and the used flip-flop's ``SCD`` and ``SCE`` stay tied
+low, and no used cell has an input left on it. No hold repair is needed, so
+no spare pads hold.
+
+The flip-flop takes its clock from the nearest register on an ungated
+clk_core leaf, ``u_angle_tables.lookup_azimuth_data[19]`` on
+``ck_tap_free_447_net``, 5.5 um away, and its reset from the nearest register
+on the core reset, ``u_trajectory.u_target[1].range_rate[3]``, 8.9 um away,
+whose net is a buffered copy of the core reset synchronizer's output through
+the test mode's reset mux, so reset removal times the new flip-flop. Neither
+net lies on the clock or reset tree of a scene's worst end.
+
+The flip-flop is left out of the scan chains, with ``SCD`` and ``SCE`` tied
+low. Only a chain of the fewest flip-flops (863) can take it with every
+clk_core chain within one of the others, and none of them passes the register
+file: chains 11 and 12, which do, hold 864 after release 3.1. The best place
+in an 863-flop chain adds 1.8 mm of scan wire, with a 625 um link out of the
+flip-flop, which a ``sdfrtp_1`` cannot drive and which would need repeaters
+that the spare cells nearby lack. The block is therefore not fully scanned
+after the ECO: one flip-flop and the 13 cells that only it observes (its set
+logic, the decode and the line) are not covered by shift-based tests. ``make slip-check-floorplan`` reports the
+flip-flop as a scan flip-flop outside the chains, and the miss is listed.
+
+Stage, counts and goals
+~~~~~~~~~~~~~~~~~~~~~~~
+
+The stage reads release 3.1's finished database and its extracted parasitics,
+starts an incremental global route before the first edit, reconnects the pins
+above, removes the wires of every net that it touched and routes them again
+with the global router's incremental mode and the detailed router, then
+extracts SPEF at ss, tt and ff and times every scene on it. It stops on any
+of:
+
+- usage beyond a gcell edge's capacity in the global route, a router
+  violation, a wiring fault or an antenna (a diode would be a new cell);
+- a slew, capacitance or fanout miss;
+- a scene whose worst hold slack is below release 3.1's, or negative;
+- a setup miss that release 3.1 did not have, a miss that got worse (the DAC
+  outputs at 9.09 ns), or a larger total negative slack in any scene;
+- a scene whose worst setup slack is within 1 ns of a miss and below release
+  3.1's.
+
+A setup slack farther from a miss may narrow by a few ps, because new wires
+run beside die-wide nets and add to their capacitance. The core reset's trunk
+gained about 1 fF, and shift setup at ss went from 9.337 to 9.335 ns. The
+stage then writes DEF, netlist, GDS and SPEF, and makes the same edit on the
+placed database (for the equivalence proof) and on release 3.1's synthesized
+netlist with the change alone (for the sign-off command's equivalence check).
+
+The configurations' goals follow the frozen check's own count on a trial of
+the stage:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Figure
+     - Trial
+     - Goal
+   * - Cells added, removed, moved, resized
+     - 0, 0, 0, 0
+     - At most 0 each
+   * - Nets rerouted
+     - 237 (36 touched by the change, the rest neighbours that the router
+       moved)
+     - At most 237
+
+The ``[frozen]`` table keeps ports, pins and their order, the outline, the
+base layers and the clock tree, with ``spare_61_flop`` as the one exception,
+because its clock moves from the tie net to a clk_core leaf. Its ``layers``
+lists the wiring layers that must stay as released, ``via4`` and ``met5``,
+which carry the power grid, since the router stops at ``met4``. The frozen
+check counts every new contact's ``li1`` landing as an ``li1`` change, so
+``li1`` cannot be listed there. The landing lies within the cell's pin, and
+``make slip-gds-layers`` compares release 3.2's GDS with release 3.1's layer
+by layer and fails if any layer but ``mcon``, ``met1`` to ``met5`` and the
+vias differs, so it also shows that ``li1`` is unchanged.
+
+Timing and power of the new paths
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The stage reports the worst setup and hold path over every launch into
+``dac_slip``'s ``D`` and into ``access_read_data[3]``, in both modes at every
+corner. Into ``D`` they keep 2.16 ns of setup at ss at 9.09 ns and 0.353 ns
+of hold at ff. The read path now passes the mux for every source of bit 3, so
+its worst setup at ss at 9.09 ns fell from 2.09 to 1.08 ns, and its hold at ff
+is 0.313 ns. The count flip-flops carry new
+loads, and the paths from them to the shadow registers lost about 0.38 ns at
+ss, keeping 3.6 ns. The change adds about 0.015 mW at 100 MHz by estimate (the
+flip-flop's clock pin and its wire, the count nets' new loads and the decode),
+against the 1.32 mW by which release 3.1 meets the power goal. Its leakage was
+already counted, since the cells were placed. The sign-off command's power
+check measures the figure.
+
+Spare reach after the ECO
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Used spare cells no longer count. A cluster counts while its flip-flop is
+unused, with its centre taken over its unused cells, so cluster 61 drops out
+and clusters 71, 80, 93 and 94 keep counting with their remaining cells.
+``make slip-spare-reach`` measures the reach on the ECO layout by that rule
+and gives each master's reach over the unused cells alone.
