Run 024: removal from the reset pins, timed without the exception
=================================================================

Both modes' constraints drop the hold (removal) check from the reset pins.
In ``func`` each pin reaches only the two flip-flops of its reset
synchronizer, which absorbs a late release. In ``shift`` each pin also
reaches every register of its domain straight through the test-mode bypass,
and the exception there rested only on the tester keeping the resets
released while it shifts. The new check (``make reset-removal``, commit
``e8f4cae``) copies each mode's constraints without the exception, times
removal from every reset pin at ss, tt and ff on the routed layout with its
extracted parasitics, and fails on any end but the synchronizers' own
flip-flops.

It ran on the layout of release 1.2 (run 023, the build folder of the clean
clone of ``1652a12``, with the check's commit checked out on top and nothing
rebuilt). The report is ``runs/signoff/024_reset_removal.txt``.

.. list-table::
   :header-rows: 1

   * - Worst removal slack, ``shift``
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Domain registers, through the bypass
     - +0.965 ns (``rst_echo_n``)
     - +0.553 ns (``rst_echo_n``)
     - +0.375 ns (``rst_echo_n``, at
       ``u_echo_fifo.u_link.u_alive_to_a.q``)
   * - Reset synchronizers' flip-flops
     - -0.165 ns (``u_echo_reset.first_stage``)
     - -0.034 ns
     - -0.001 ns

In ``func`` no end but the synchronizers is reached, and their flip-flops
miss removal by 0.47 to 2.18 ns, as a pin with no timing relation to its
clock must. In ``shift`` every domain register holds without the exception.
The echo synchronizer's first stage misses there too, by up to 0.165 ns at
ss, and the other three synchronizers hold. While ``test_mode`` is 1 the
bypass takes each domain's reset from the pin, so the synchronizers' output
is not used.

To see the check fail, it ran once more with no ends set apart
(``REMOVAL_SYNCHRONIZERS=none``). It then failed at each corner, exit 2:

.. code-block:: text

   reset_removal: func rst_cal_n misses removal by 1.292 ns at u_cal_reset.first_stage$_DFF_PN0_/RESET_B
   reset_removal: func rst_core_n misses removal by 1.881 ns at u_core_reset.first_stage$_DFF_PN0_/RESET_B
   reset_removal: func rst_echo_n misses removal by 2.179 ns at u_echo_reset.first_stage$_DFF_PN0_/RESET_B
   reset_removal: func rst_ring_n misses removal by 1.788 ns at u_ring_reset.first_stage$_DFF_PN0_/RESET_B
   reset_removal: shift rst_echo_n misses removal by 0.165 ns at u_echo_reset.first_stage$_DFF_PN0_/RESET_B
   reset_removal: 5 misses at ss_100C_1v60

The exception in ``shift`` therefore hides no miss at a register that the
reset controls in test mode, on this layout. A later layout is checked by
``make signoff``, which now runs the check.

CI (``.ci/run`` with an empty home folder, which runs ``make ci``) then
passed in a clean clone of commit ``c201126``, which holds the check, in
9.8 minutes. Its step lines are in ``runs/signoff/024_ci.txt``::

   ci: failed steps: none
   10 passed, 0 failed
