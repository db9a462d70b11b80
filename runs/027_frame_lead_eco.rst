Run 027: the frame lead ECO on release 1.2
==========================================

The frame lead moves ``dac_frame`` one cycle earlier (specification, section
Engineering change: frame lead). In the RTL the output register takes
``frame_delay[11]`` in place of ``frame_delay[12]``. The change was made as a
metal-only ECO on the finished layout of release 1.2 (``flow/eco_frame_lead.tcl``),
and the patches for the RTL, model, testbench, cases and interface stand in
``eco/frame_lead``.

First wiring, not kept
----------------------

The register's data pin was first moved to the net of ``frame_delay[11]``,
as the change reads. In release 1.2 that register is fed through a
``clkbuf_16`` (``load_slew21184``) beside ``frame_delay[12]``, because the
register sits 0.85 mm south of the shift register, next to its DAC pin. From
``frame_delay[11]``, an ``sdfrtp_2``, the rerouted net ran 0.97 mm and its
slew missed the constraints' 0.75 ns limit at ss:

.. code-block:: text

   Pin                                     Limit     Slew    Slack
   u_dac_tx.dac_frame$_DFF_PP0_/D          0.750    1.102   -0.352 (VIOLATED)
   u_dac_tx.frame_delay[12]$_DFF_PP0_/D    0.750    1.102   -0.352 (VIOLATED)
   u_dac_tx.frame_delay[10]$_DFF_PP0_/SCD    0.750    1.102   -0.352 (VIOLATED)
   u_dac_tx.frame_delay[11]$_DFF_PP0_/Q    0.750    1.102   -0.352 (VIOLATED)

The path itself held (setup +7.088 ns at ss, hold +0.515 ns at ff), but the
layout has no spare buffer to take the line, so the fix had to be a wire
change too.

The wiring that was kept
------------------------

The buffer's input moves to ``frame_delay[11]`` instead, so that the
register keeps its data net and the ``clkbuf_16`` still drives the long line.
The buffer also drove the scan input of the next flop in the chain, which
must go on taking ``frame_delay[12]``, so that pin moves to
``frame_delay[12]``'s own net, 33 um away. The script finds each object from
the ``dac_frame`` port by following nets back through buffers, and stops if a
name is not the one expected.

.. code-block:: text

   eco_frame_lead: 6_1_finish: load_slew21184/A moves from u_dac_tx.frame_delay\[12\] to u_dac_tx.frame_delay\[11\] (driven by u_dac_tx.frame_delay\[11\]$_DFF_PP0_)
   eco_frame_lead: 6_1_finish: u_target\[0\].u_synth.product_azimuth_ii\[23\]$_DFF_P_/SCD moves from net21168 to u_dac_tx.frame_delay\[12\] (driven by u_dac_tx.frame_delay\[12\]$_DFF_PP0_)
   eco_frame_lead: route: 0 router violations, 0 antenna violations, 0 wiring faults
   eco_frame_lead: after: 0 slew and capacitance misses

Three nets were routed again (``u_dac_tx.frame_delay[11]``,
``u_dac_tx.frame_delay[12]`` and ``net21168``), by an incremental global
route and a detailed route that cures antennas with metal alone. The stage
takes about a minute.

The moved pins' paths, from the stage's report on the extracted layout
(the register's data pin, then the scan link):

.. list-table::
   :header-rows: 1

   * - End
     - Scene
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - ``dac_frame`` register ``D``
     - func, ss
     - +7.600
     - +7.324
     - +1.058
     - +1.315
   * -
     - func, tt
     - +8.623
     - +8.480
     - +0.527
     - +0.661
   * -
     - func, ff
     - +9.019
     - +8.929
     - +0.305
     - +0.392
   * -
     - shift, ss
     - +37.600
     - +37.324
     - +1.058
     - +1.315
   * -
     - shift, tt
     - +38.623
     - +38.480
     - +0.527
     - +0.661
   * -
     - shift, ff
     - +39.019
     - +38.929
     - +0.305
     - +0.392
   * - ``product_azimuth_ii[23]`` ``SCD``
     - func, ss
     - +8.031
     - +8.407
     - +1.000
     - +0.641
   * -
     - func, tt
     - +8.846
     - +9.064
     - +0.495
     - +0.285
   * -
     - func, ff
     - +9.152
     - +9.302
     - +0.303
     - +0.161
   * -
     - shift, ss
     - +38.031
     - +38.407
     - +1.000
     - +0.641
   * -
     - shift, tt
     - +38.846
     - +39.064
     - +0.495
     - +0.285
   * -
     - shift, ff
     - +39.152
     - +39.302
     - +0.303
     - +0.161

Before the ECO the register's path started at ``frame_delay[12]``, and after
it at ``frame_delay[11]``. The scan link lost the buffer's delay, so its hold
fell by 0.14 ns at ff and still keeps +0.161 ns.

Equivalence and tests
---------------------

The same two pin moves were made on the placed database of release 1.2 for
the proof. ``make eco-equiv`` proved the patched RTL equal to that netlist, with
registers free, and that netlist equal to the ECO's, register by register.
The checker's own log stays in the build folder, under
``rtg_frame_lead/checks/equiv``:

.. code-block:: text

   equiv_inputs: 6_1_finish is proved through 3_4_detail_place
   equiv: PASS

Synthesis of the patched RTL keeps 12,373 registers against 12,374, because
``frame_delay[12]`` has no load there. The ECO layout keeps that flop.

The patched bench passes on the patched RTL (all twelve runs) and, in
sign-off's gate simulation, on the ECO's netlist. Each of the two crossed
pairs fails, as it must:

- The patched bench on release 1.2's RTL, and release 1.2's bench on the
  patched RTL (``tests/run_bench.sh workload reset_core`` in copies with
  part of the patches): both runs fail in each. The first lines are
  ``dac_frame is 0 in core cycle 13, u 13 cycles earlier was 0`` and
  ``dac_frame is 1 in core cycle 13, u 14 cycles earlier was -1``.
- The patched bench on release 1.2's final netlist
  (``runs/signoff/027_bench_on_release_netlist.txt``) and release 1.2's bench
  on the ECO's final netlist (``runs/signoff/027_bench_on_eco_netlist.txt``),
  each through sign-off's gate simulation with ``-D layout=`` set to the other
  layout: all twelve runs fail from every start on the final netlist, and
  pass on the synthesized one, which matches its bench.

In every failing run ``dac_data`` matched the model in all 6,000 window
cycles of the workload, and only ``dac_frame`` differed (5,880 of 6,000).

Sign-off
--------

A clean clone of commit ``ea7e865`` ran ``make signoff-frame-lead
SIGNOFF_OPTIONS=--record`` in 49 minutes. It rebuilt release 1.2, the ECO and
its hand-off views, and the sign-off command gave ``SIGNOFF PASS
rtg_frame_lead: 30 passed``. The ``record`` check had nothing to compare yet,
because this run wrote the configuration's first figures into
``runs/signoff.csv``. Every project check passed on the ECO layout. The
excerpt is ``runs/signoff/027_frame_lead_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Frozen item or ECO goal
     - Result
   * - Ports, pins, pin order, outline
     - 0 changes
   * - Placement, base layers (fill included), clock trees
     - 0 changes
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (at most 0 each)
   * - Nets rerouted
     - 3 (at most 10)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 023)
     - ECO (this run)
   * - Setup slack, worst (``dac_data[82]`` at ss)
     - +0.099 ns
     - +0.100 ns
   * - Hold slack, worst
     - +0.132 ns
     - +0.132 ns
   * - Hold table, worst (``ring_out_data[6]``, shift, ff)
     - +0.100 ns
     - +0.100 ns, the same table
   * - Hold-buffer share
     - 0.66%
     - 0.66%, the same report
   * - clk_core skew, ss / tt / ff
     - 0.581 / 0.365 / 0.260 ns
     - 0.581 / 0.365 / 0.260 ns
   * - Power
     - 196.67 mW
     - 196.67 mW
   * - IR drop, VPWR / VGND
     - 0.57% / 0.21%
     - 0.57% / 0.21%

Hand-off views
--------------

The ECO's views were compared file by file with those of release 1.2 (run
028's build of ``fa52bdb``, whose layout is release 1.2's). Identical: the
LEF, the three ``shift`` constraint files, the hold table and the hold-buffer
share. Different: the GDS, both netlists (the two moved pins), the three SPEF
files (the three nets and the coupling of their new wires), the Liberty view
of each corner, the three ``func`` constraint files and the manifest. The
``func`` files differ only in a comment that names one of two registers with
equal clock arrival. The Liberty views differ in table indices and values of
the clk_core port arcs. The routed port slacks behind them moved by at most
6.7 ps at ss, 3.3 ps at tt and 1.9 ps at ff (``dac_data[54]``), through the
coupling of the rerouted wires near the DAC registers.

The stage's gate
----------------

The ECO stage fails on router violations, slew or capacitance misses or
negative slack, and keeps the database as ``6_1_finish_failed.odb``. That
gate was added after the first wiring's slew miss had been read from its
report. To see it fail, the stage ran once more, outside make, with a copy of the
functional constraints whose slew limit was cut from 0.75 to 0.30 ns:

.. code-block:: text

   eco_frame_lead: after: 87584 slew and capacitance misses
   Error: eco_frame_lead.tcl, 210 eco_frame_lead: the ECO left router violations, slew or capacitance misses or negative slack, see .../reports/frame_lead_6_1_finish.txt

Not done
--------

- No ECO spare cells exist in this layout, so a change that needs a cell
  cannot be made this way (Integration notes, section Frame lead ECO).
