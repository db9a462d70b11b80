diff --git a/doc/spec.rst b/doc/spec.rst
index e6db2ee..09949c5 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1118,3 +1118,200 @@ the existing read logic of bit 2 into ``access_read_data[2]``, and keeps about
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
+cells included, so only metal and via masks change. Every other port and
+register keeps release 3.1's behavior in every cycle, at both grades.
+
+Function and timing
+~~~~~~~~~~~~~~~~~~~
+
+A rising edge of ``dac_sync`` with the pin 1 in cycle ``n`` drives the edge
+detector's output ``sync_rise`` high in cycle ``n + 1`` and makes ``u`` 0 in
+cycle ``n + 2``. The new flip-flop ``dac_slip`` of ``reg_file`` is set at the
+end of cycle ``n + 1`` when ``sync_rise``, ``dac_synced`` and the inverse of
+``last_microsecond`` are all 1 there, and a core reset clears it. It is thus 1
+from cycle ``n + 2`` of the first slip (Interface, section Microsecond
+counter). ``last_microsecond`` is ``u == 99``, which depends on the count
+register alone, so it holds ``u(n + 1)`` in the cycle of the edge although
+the edge restarts ``u`` in the next one. ``dac_synced`` is still 0 in cycle
+``n + 1`` of the first edge, which is therefore never a slip. The read term of
+``STATUS`` bit 3 is the existing read term of bit 3 ORed with ``dac_slip``
+where the held address selects ``STATUS``, so a read executed in cycle ``c``
+returns the bit as it is in cycle ``c + 1``, as for bit 2.
+
+Spare cells of the change
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+No net of release 3.1 is exactly ``u == 99``. The one nearest to it,
+``_027485_``, decodes bits 4 to 0 alone, and its ``nor4b`` driver slewed
+0.93 ns at ss with the added wire in a trial. ``u == 99`` (1100011) is
+therefore decoded from the seven count flip-flops' outputs by spare gates
+beside them, which makes it exact in every cycle.
+
+The ECO chooses each spare by its own position, never by its cluster's centre,
+as the nearest unused spare of the master to the point that its role aims at:
+the own read term of bit 3 (``_085551_``, at about (904, 2414) um) for the
+register side, the mean of the count flip-flops (about (1465, 2429) um) for
+the decode, and points a third and two thirds along the 610 um line between
+them for its repeaters. The read select's repeater aims halfway between the
+select's driver and the read NAND gate. The trial on release 3.1 chose:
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
+     - ``D`` ``eco_slip_next``, ``Q`` ``u_reg_file.dac_slip``, ``CLK`` and
+       ``RESET_B`` as below; ``SCD`` and ``SCE`` stay on ``spare_61_low``
+   * - ``spare_61_buf_0``
+     - ``buf_2``
+     - ``A`` ``_001656_`` (STATUS select), ``X`` ``eco_slip_select``
+   * - ``spare_61_nand2_0``
+     - ``nand2_1``
+     - ``A`` ``eco_slip_select``, ``B`` ``u_reg_file.dac_slip``, ``Y``
+       ``eco_slip_read_select``
+   * - ``spare_61_tie``
+     - ``conb_1``
+     - ``HI`` ``eco_slip_high``; ``LO`` keeps ``spare_61_low``
+   * - ``spare_61_mux2_0``
+     - ``mux2_1``
+     - ``A0`` ``eco_slip_high``, ``A1`` ``_001674_``, ``S``
+       ``eco_slip_read_select``, ``X`` ``eco_slip_own``
+
+Here ``u[k]`` is the net of ``u_trajectory.microsecond[k]``. The mux passes the
+own read term ``_001674_`` of bit 3 (the ``o211ai`` output) or, where the
+select and ``dac_slip`` are both 1, the tie cell's high output. The loads of
+``_001674_`` (the repeater ``rebuffer9546``) move to ``eco_slip_own``, which
+is the one net that the ECO cuts. 18 spare cells in five clusters are used,
+18 nets are new, and 18 existing nets gain or lose pins: ``eco_sync_rise``,
+``u_reg_file.dac_synced``, ``_001656_``, ``_001674_``, the seven count nets,
+the clock and reset nets below and the tie nets ``spare_61_low``,
+``spare_71_low``, ``spare_80_low``, ``spare_93_low`` and ``spare_94_low``.
+On each used cluster's tie net, the unused cells' inputs and the used
+flip-flop's ``SCD`` and ``SCE`` stay tied low. No hold repair is needed, so no spare buffer pads hold.
+
+The flip-flop takes the ``CLK`` and ``RESET_B`` nets of the nearest register
+on an ungated clk_core leaf whose reset comes from the core reset
+synchronizer through the test mode's reset mux, and whose clock, reset and
+scan enable trees carry none of a scene's worst ends. That register is
+``u_trajectory.u_target[1].range_rate[3]``, 8.9 um away, on the leaf
+``ck_tap_free_446_net``, so reset removal times the new flip-flop. It is left
+out of the scan chains, with ``SCD`` and ``SCE`` tied low. The two chains
+that run beside the register file (11 and 12) already hold 864 flip-flops
+after release 3.1, and a place in one of the 863-flop chains adds at least
+554 um of scan wire, which would need two more repeaters on the shift path.
+The ATPG therefore sees one non-scan flip-flop, whose reset the tests still
+control.
+
+Stage, counts and goals
+~~~~~~~~~~~~~~~~~~~~~~~
+
+The stage reads release 3.1's finished database and its extracted parasitics,
+starts an incremental global route before the first edit, reconnects the pins
+above, removes the wires of every net that it touched and routes them with
+the global router's incremental mode and the detailed router. It stops on a
+global route with usage beyond a gcell edge's capacity, a router violation,
+an antenna (a diode would be a new cell), a slew or capacitance miss, a
+scene's hold slack below release 3.1's, or a scene's setup slack that is
+negative and below release 3.1's. A positive setup slack may narrow by a few
+ps, because new wires cross die-wide nets. In the trial the core reset's trunk
+gained about 1 fF, and shift setup at ss went from 9.337 to 9.335 ns. It then
+writes DEF, netlist, GDS and SPEF at ss, tt and ff, and the same edit on the
+placed database (for the equivalence proof) and on release 3.1's synthesized
+netlist with the change alone (for the sign-off command's equivalence check).
+
+The configurations' goals follow the frozen check's own count on the trial:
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
+     - 218 (36 touched by the change, the rest neighbours)
+     - At most 218
+
+The ``[frozen]`` table keeps ports, pins and their order, the outline, the
+base layers and the clock tree, with ``spare_61_flop`` as the one exception,
+because its clock moves from the tie net to a clk_core leaf. Its ``layers``
+lists the wiring layers that must stay as released, ``via4`` and ``met5``,
+which carry the power grid, since the router stops at ``met4``. The wires
+change on ``li1``, ``mcon``, ``met1`` to ``met4`` and the vias between them.
+The local interconnect and its contact change because the router reaches
+every cell pin through an ``li1`` landing and ``mcon``, so a new connection to
+a spare pin changes both masks. ``make slip-gds-layers`` compares release
+3.2's GDS with release 3.1's layer by layer and fails if a layer outside
+these metal and via layers differs.
+
+Timing of the new paths
+~~~~~~~~~~~~~~~~~~~~~~~
+
+In the trial the set path, from the count flip-flops through the decode and
+the 610 um repeated line, and from ``sync_sample`` and ``sync_previous``
+through the 1.4 mm edge line, kept 2.15 ns of setup at ss at 9.09 ns, and its
+hold at ff was 0.346 ns in both modes. The read path from ``dac_slip``
+through the new read term and the existing read logic of bit 3 into
+``access_read_data[3]`` kept 1.09 ns of setup at ss at 9.09 ns and 0.313 ns of
+hold at ff.
+
+Spare reach after the ECO
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Used spare cells no longer count. A cluster counts while its flip-flop is
+unused, with its centre taken over its unused cells, so cluster 61 drops out.
+``make slip-spare-reach`` measures the reach on the ECO layout by that rule.
