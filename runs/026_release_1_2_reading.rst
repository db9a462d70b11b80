Run 026: the clock-tree stage's figure and the reset bound, read on release 1.2
===============================================================================

A reading of release 1.2 raised two questions about its layout reports. Both
were probed on copies of the released databases (commit ``1652a12``'s
layout, rebuilt byte for byte at ``1fa4723``), with the stage scripts' own
loading and constraints, and nothing was saved.

Clock-tree stage
----------------

The clock-tree stage reports ``4_1_cts wns -28.567 ns tns -26783.329 ns``,
and the repair that follows ends at +0.095 ns. The figure is the real timing
state of the database at that point, not a fault of the report. It comes
from five clock-gate enable nets that the stage leaves without buffers. The
tree script makes 1,550 copies of five clock gates and joins each copy's
``GATE`` and ``SCE`` pins to the original gate's nets, so that each read-gate
enable drives 259 to 262 gates and the correlator's enable 513. The stage
runs no ``repair_design``, and its stage line is measured on that netlist.
The worst path:

.. code-block:: text

   Startpoint: u_target[0].u_replay.capture_slot[0]$_DFFE_PP0P_ (clk_core)
   Endpoint:   u_target[0].u_replay.u_read_gate.u_cell_tap732/GATE (clock gating check, clk_core)
    Fanout   Cap    Slew   Delay    Time
       262  1.879 29.543  21.916  30.270 v _117835_/Y (sky130_fd_sc_hd__nand2_1)
                  29.744   2.084  32.353 v u_target[0].u_replay.u_read_gate.u_cell_tap732/GATE (sky130_fd_sc_hd__sdlclkp_4)
                  -7.561   3.787   library setup time
                                 -28.567 slack (VIOLATED)

The ``nand2_1`` may drive 0.093 pF and drives 1.88 pF, so the 21.9 ns of
delay and the 7.6 ns of setup are read off the Liberty tables far beyond
their range. The 3,068 failing ends fall into these groups:

.. list-table::
   :header-rows: 1

   * - Ends
     - Count
     - TNS (ns)
     - Worst (ns)
   * - Clock-gate ``GATE`` pins on the five enable nets
     - 1,555
     - -24,752.3
     - -28.567
   * - Register inputs behind the correlator's enable net
     - 653
     - -1,467.8
     - -5.005
   * - Other register-to-register paths
     - 771
     - -537.6
     - -4.096
   * - Reset recovery under the 10 ns bound
     - 89
     - -25.7
     - -1.662

Ideal clocks would give -27.875 ns, and reading the constraints once rather
than twice changes nothing. ``repair_design`` at the start of the next stage
buffers the nine nets (261 buffers) and takes the figure to -4.096 ns and
-732.3 ns, close to the placement's -3.904 ns. ``repair_timing`` closes the
rest. The stage line is therefore left as it is. Read it as the count of
slew and capacitance misses that the repair stage mends, not as a delay.

Reset bound in the layout stages
--------------------------------

The functional constraints said that each reset pin reaches only the two
flip-flops of its synchronizer. That holds in ``func``, where ``test_mode``
is 0. The layout stages free ``test_mode`` so that hold repair covers the
shift paths, and there each reset pin also reaches every register that it
resets through the test-mode reset mux, under the same bound. The setup
repair report of the clock-tree stage shows it:

.. code-block:: text

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_target[1].u_replay.hit[4]$_DFF_PP0_
             (recovery check against rising-edge clock clk_core)
      0.235    1.332 ^ _082469_/X (sky130_fd_sc_hd__mux2_1)
      0.000    9.313 ^ u_target[1].u_replay.hit[4]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)

Both are right, each for its own timing. The constraints were left as they
are, because the bound of one period is also a sound bound for the test-mode
paths (shift mode's own is 20 ns), and their comment now says what the layout
stages time (commit ``fa52bdb``). Sign-off times ``func`` with ``test_mode``
at 0. The rebuilt layout is byte-identical to release 1.2
(``6_1_finish.def``, MD5 ``6bf6274f91368353dd2a607294f02eb6``).

Other findings
--------------

- The README named tags ``v1.0`` to ``v1.2``, which the repository does not
  hold. Releases are now named by commit alone.
- The run-008 excerpt named its antenna report by a path outside the
  repository. It now names it relative to the build folder.
