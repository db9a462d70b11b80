Design review
=============

The plan in Haweswater-RTG specification was reviewed before design work
against the requirements alone. The review worked concrete cases through the
plan, recomputed its budgets and kept only the faults that it could show with
a failing case. Findings R1 to R15 come from that review and S1 to S6 from a
second review of the fixed plan.

Each fix below is in the design. The last column names the run that covers
it: a testbench run by its ``+test=`` name, the reference model's self-test
(``tests/test_model.py``), or a run of the flow and its reports. The status
gives the result of the covering run, as the run records keep it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Trimmed against a fixed reference, the loop removes the targets' own
       angle information. A target moving from an azimuth ratio of 0.3 to 0.1
       has its azimuth trim raised threefold, and between pulses the empty
       correlation winds the coefficients to saturation.
     - Serious
     - The correlator also accumulates the transmitted statistics, over a
       window ``LOOP_DELAY`` cycles ahead of the returned one, and the error
       compares the two sets. A window with too little transmitted sum power
       makes no update.
     - ``loopback``, with a moving target: the returned ratios follow the
       transmitted ones and the coefficients hold between pulses
     - Fixed, and the covering run passes (run 009)
   * - R2
     - With one pulse in flight, a pulse every 25,000 cycles and a range
       delay of 40,000 cycles, the next pulse arrives before the last is
       replayed. The target shows at half the pulse rate or not at all.
     - Serious
     - Each target queues up to 8 due times, and each replay reads the newest
       pulse in the store.
     - ``pulses_in_flight``
     - Fixed, and the covering run passes (run 009)
   * - R3
     - A target's clock gate that closes one cycle after the last read
       address freezes eight samples in the read, rotation and synthesis
       stages. The last one is summed into all three channels until the next
       replay, which then starts with stale samples. Gating the whole target
       also stops capture writes and the queue.
     - Serious
     - Only the read side is gated. The gate opens one cycle before the first
       read and closes when the last valid sample has left ``target_synth``,
       and a target with no valid sample sends zero.
     - ``gate_zero``
     - Fixed, and the covering run passes (run 009)
   * - R4
     - With clk_echo 100 ppm fast and the echo FIFO written in every cycle,
       the FIFO gains a word every 10,000 cycles. The latency passes the
       limit and words are then lost, and the calibration FIFO fills or
       empties as often.
     - Serious
     - The echo FIFO is written only inside a pulse of at most 1,024 samples
       and drains between pulses. The calibration FIFO drops or repeats whole
       words and counts them.
     - ``ppm_fast``, ``ppm_slow``
     - Fixed, and the covering run passes (run 009)
   * - R5
     - ``rst_echo_n`` asserted for 2 us from sample 400 empties the echo FIFO
       while the core still waits for sample 401, and the next pulse becomes
       this pulse's tail. After a core reset a capture can start in mid-pulse,
       and during it the ring replies with stale data.
     - Serious
     - Each crossing carries a link state both ways. A capture in progress
       when the echo link goes down is discarded, a new capture needs a rising
       edge of ``echo_pulse`` seen with both links up, and a ring reply is
       marked not accepted while the core is in reset.
     - ``reset_echo`` (mid-pulse), ``reset_core``, ``reset_cal``,
       ``reset_ring``
     - Fixed, and the covering run passes (run 009)
   * - R6
     - A DAC register on the latest leaf of the first tree plan (2.2 ns mean
       and 0.6 ns skew) with 0.4 ns clock-to-output needs 1.05 x (2.2 + 0.6 +
       0.4) = 3.36 ns of the 3.2 ns that the port leaves. A scan flip-flop's
       clock-to-output at ss is 0.74 ns besides.
     - Serious
     - clk_core runs from the pin at the centre of the east band through
       lines of ``clkinv_16`` pairs along the channels to hubs and taps, and
       the DAC registers sit beside their pins on a branch of the same tree,
       clocked as late as their outputs allow. The trees of runs 003, 006,
       007 and 011 missed, and the inverter tree of run 013 was built after
       its own review (findings C1 to C7).
     - Clock report of the finished layout, and sign-off's ``slack`` and
       ``clocks`` checks
     - Fixed. The DAC outputs meet setup at ss (+0.099 ns), the DAC
       registers lie 0.263 ns before clk_core's mean, and the skew is
       0.581 ns at ss (run 022)
   * - R7
     - Two targets' full datapaths, about 30,000 cells or 0.37 mm2, fill a
       1,440 x 350 um read channel to 73% before any access to its 128 read
       data pins. That is too dense to route on met1 to met4.
     - Serious
     - Channel synthesis moves to the east band beside the summation, and each
       target sends one rotated sample east. The read channels hold read
       registers, replay control and rotation in about 250 um.
     - Density and congestion maps of the first placement
     - Fixed. The read channels hold their share (run 002), and the layout routes with no overflow (run 007)
   * - R8
     - A core sized at 56% from the cell area after repair comes to about
       6.7 mm2 and leaves about 20 um a side for margin and growth under the
       7 mm2 ceiling.
     - Minor
     - The core is sized from the synthesized netlist, (0.9 + 2.66) / 0.56 =
       6.36 mm2.
     - The floorplan check script
     - Fixed. The floorplan check passes at 56.0% (run 007)
   * - R9
     - The 512x32 macro blocks met4 over almost all of its area, so met4
       straps cannot cross it.
     - Minor
     - met4 straps stop at the macro halos, and met5 straps over the core
       join each macro's met4 ring through a macro grid.
     - Sign-off's grid, routing and IR checks
     - Fixed. Grid, routing and IR (0.60%) pass in sign-off (run 008)
   * - R10
     - The read address does not sit on the read data edge. Bits 8 and 7 are
       on the write data edge and bits 6 to 2 with ``csb1`` on the east edge.
     - Minor
     - The specification lists the pin edges, the column gap is at least
       70 um, and the address registers sit by their pins.
     - The floorplan check script and the congestion map
     - Fixed. The floorplan check passes and the column gaps route (run 007)
   * - R11
     - Error, shift, add and saturation of the loop filter in one cycle take
       about 11.5 ns at ss.
     - Minor
     - The scaled error is registered, and the 24-bit saturating accumulate
       alone closes in one cycle.
     - Placed timing at ss
     - Fixed. Setup at ss passes in sign-off (run 009)
   * - R12
     - A ring write to a table entry in the cycle that a lookup reads it gives
       undefined data from the 1rw1r macro for that microsecond.
     - Minor
     - Lookups use cycles 1 to 15 of the microsecond and ring accesses cycles
       16 to 99.
     - ``table_write``
     - Fixed, and the covering run passes (run 009)
   * - R13
     - A correlator gated off mid-window keeps its partial sums, and the first
       window after the loop is enabled again starts from them.
     - Minor
     - The sums are cleared when the loop is enabled and the gate opens.
     - ``loop_toggle``
     - Fixed, and the covering run passes (run 009)
   * - R14
     - At ``TARGETS`` = 5 the macros take 3.23 mm2, and with the cells the
       core needs about 7.6 mm2 at 56%.
     - Minor
     - The RTL accepts 5, and the specification states that the outline holds
       two to four targets.
     - Cell count of the first synthesis and the sizing decision in the README
     - Fixed. Four targets, 83,595 cells (run 001), die 6.33 mm2 (run 007)
   * - R15
     - In ``shift`` about 1.0 ns of skew at ff between clk_core and the short
       trees needs three ``dlygate4sd3_1`` on each of about 250 crossing
       endpoints, more than the first hold budget held.
     - Minor
     - The hold-buffer budget counts 750 cells for these endpoints.
     - The hold table and the hold-buffer share on the routed netlist
     - Fixed. Every path holds and hold buffers take 1.71% (run 009)
   * - S1
     - The difference channel's error changed sign with the target's angle, so
       on one side of boresight the trim ran away instead of converging.
     - Serious
     - The update is ``Z = norm(norm(c * p' - c' * p) * conj(c')) * (k >>>
       8)``, whose direction does not depend on the angle.
     - ``loopback`` with targets on both sides of boresight, and
       ``tests/test_model.py``
     - Fixed, and the covering run passes (run 009)
   * - S2
     - A reset of clk_cal alone zeroes the returned power while the
       transmitted power stays, and each window moves the sum gain outward.
     - Serious
     - A window whose returned part saw the calibration link down makes no
       update, and the windows after it accumulate afresh.
     - ``reset_cal``
     - Fixed, and the covering run passes (run 009)
   * - S3
     - After the range delay was shortened, a new entry fell due ahead of an
       older one, and a queue served in arrival order blocked it behind the
       later due time.
     - Serious
     - Every queue entry is compared with the cycle number in each cycle. An
       entry that falls due during a replay is freed and counted in
       ``REPLAY_DROPS``.
     - ``pulses_in_flight``
     - Fixed, and the covering run passes (run 009)
   * - S4
     - A one-cycle gap in the echo FIFO within a pulse stalled the writes, and
       a replay at the smallest range delay caught up with its capture and
       sent a mixed pulse.
     - Serious
     - A capture starts once two words are buffered, so its writes do not
       pause within a pulse at 200 ppm. This takes one cycle of the latency
       budget.
     - ``ppm_slow``
     - Fixed, and the covering run passes (run 009)
   * - S5
     - A discarded capture had already overwritten part of the pulse that the
       queued replays were to send, and they sent the mix.
     - Serious
     - The discarded capture writes an end word, and the store holds no valid
       pulse until the next capture. Replays that fall due meanwhile are
       freed and counted.
     - ``reset_echo``
     - Fixed, and the covering run passes (run 009)
   * - S6
     - The ring side could miss a short core reset, and a stale write then
       reached the freshly reset core a second time.
     - Serious
     - A link handshake on each crossing holds each side in reset until it
       has seen the other side's reset and its acknowledgement has returned.
     - ``reset_core`` with a 10 ns pulse
     - Fixed, and the covering run passes (run 009)

Review of the clock-tree change
-------------------------------

Before clk_core's own inverter tree was built, the change was reviewed
against the requirements and the change alone, working the latency budget at
each corner, the windows in both modes and the hold cost through concrete
cases. Findings C1 to C7 come from that review. The status gives the result
of the run that covers each, as its record keeps it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The budget claims that the latest sink can come within the window
       below 3.0 ns at ss, but shows no stage-by-stage figure for it.
     - Serious
     - The tree was built and routed, and its latest sink measured.
     - Clock report of the finished layout
     - Latest sink 2.636 ns at ss (run 013)
   * - C2
     - The DAC launch as built (``sdfrtp`` and port buffer) is about 1.13 ns,
       not the 0.93 to 1.04 ns of the budget, and the falling data edge
       governs it.
     - Moderate
     - The DAC registers are ``sdfrtp_1`` and the port buffers ``buf_6``.
       The tree times the registers against the output slack itself, with
       a margin of 0.05 ns (0.1 ns up to run 019).
     - Sign-off's ``slack`` check
     - Fixed. The launch is 1.096 ns on the worst output, the DAC outputs
       meet setup with +0.099 ns, and ``slack`` passes (run 022)
   * - C3
     - The short trees' set latency leaves only 0.02 to 0.03 ns of margin
       to the shift window at ss.
     - Moderate
     - The short trees are delayed to a mean of 1.8 ns at ss, near
       clk_core's early sinks.
     - Sign-off's ``clocks`` check, port skew in shift
     - Port skew passes in both modes (run 013)
   * - C4
     - clk_ring's delay cell (``clkbuf_2``) drives the tree's root net with
       0.61 ns of slew.
     - Minor
     - The delay cells stay. The clock report gives each tree's worst slew
       on every layout.
     - Clock report of the finished layout, and sign-off's ``electrical``
       and ``clocks`` checks
     - Fixed. 0.249 ns at ss at the root buffer's input, 0.129 ns at the
       ring registers, and both checks pass (run 023)
   * - C5
     - The crossing gap in shift, with derates, is 2.05 ns at ss and
       0.92 ns at ff between clk_core and the short trees.
     - Minor
     - Hold repair in both modes at every corner.
     - Sign-off's ``slack`` check and the hold table
     - ``slack`` passes (run 013)
   * - C6
     - The hold-budget table leaves out about 115 delay cells on the input
       ports.
     - Minor
     - The hold-buffer share counts hold repair's cells and every delay
       cell on a data path.
     - Hold-buffer share of the routed netlist
     - Fixed. 0.66% of standard-cell area with those cells counted (run 022)
   * - C7
     - The budget cites runs by number and gives two figures for one mean.
     - Minor
     - The specification's budget section gives each figure of the routed
       tree once, with the run that measured it.
     - Reading of the specification
     - Fixed. The section gives the figures of run 022

Review of the clock gating for power
------------------------------------

Before the RTL of release 2.0 was written, the plan in the specification's
section Clock gating for power was reviewed against the requirements and the
plan alone, working concrete cases through it. Findings G1 to G14 come from
that review. Each row names the test or run that covers it, and the status
gives that run's result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - A gate copy at the tap level is slower than the free tap it replaces,
       and the gated SRAM pins and registers lie among the sinks farthest
       from the clock pin, where the skew had 0.019 ns to spare.
     - Serious
     - The trajectory state stays ungated (specification, section Clock
       gating for power). The tree stage moves each late tap to an earlier
       hub nearby, and two trunk levels ahead of the lines shorten every
       logic sink's insertion.
     - The clock report and sign-off's ``clocks`` and ``slack`` checks at
       every corner, with hold at the SRAM pins at ff
     - Met. Routed skew at ss 0.571 ns (release 1.3 0.581 ns), hold at the SRAM pins at ff +0.263 ns worst (the hold table), and ``clocks`` and ``slack`` pass (run 032)
   * - G2
     - A write in the first cycle that a port's gate opens, and the first
       write to a high bank, which the workload never makes.
     - Moderate
     - The enable is the port's select in the same cycle, so the gate opens
       on the edge that takes the write.
     - The gating test (an edge for every access in the workload and
       table_write runs, whose captures fill the high banks of targets 0
       and 1), and the bench's model comparison
     - Passes. Every access opened its gate in both runs, and the twelve bench runs match the model (run 032)
   * - G3
     - A replay that starts while the previous one drains, with the banks
       switching between low and high.
     - Moderate
     - Each bank's gate follows its own read enable. A deselected bank's
       read data now holds, where the free clock made the macro model's
       output unknown, and the bank select picks the valid one.
     - The bench's ``pulses_in_flight`` and ``table_write`` runs, compared
       with the model sample by sample, and the gating test
     - Passes (run 032)
   * - G4
     - A ring write into trajectory state behind a closed gate.
     - Moderate
     - The trajectory state is not gated in release 2.0 (G1).
     - Not applicable
     - Closed by G1
   * - G5
     - The first cycle after a reset: a gate's latch and its enable could be
       unknown, and a port parked behind a closed gate since power-up never
       registers a deselect.
     - Moderate
     - Every enable comes from registers with a reset, or from selects that
       are 0 in reset. Each SRAM port gate's last-select flip-flop is set by
       the core reset, so the gate is open in reset.
     - Four-state runs of the bench (``workload``, ``reset_ring``), the
       ``reset_core`` run and the gating test's check of the opening in
       reset
     - Passes: four-state runs, ``reset_core`` and the gating test (run 032)
   * - G6
     - Scan shift, capture and ``test_mode`` through every new gate and its
       copies.
     - Moderate
     - Every gate's test enable is ``test_mode``, which the cell ORs ahead of
       its latch. The scan-swap stage fails on any gate whose test enable
       comes from elsewhere, copies included. In capture the macros are
       clocked with scan-driven selects, so nothing may assume their
       contents across test.
     - The gating test's ``test_mode`` window, the scan-swap stage's check and
       a shift through all 16 chains of the routed netlist
     - Passes: the ``test_mode`` window, the scan-swap check and the shift through all 16 chains (run 032). The enable cones are not tested in capture, and no ATPG is run in this project
   * - G7
     - The gate copies appear at the tree stage, after placement's buffering,
       so the enables and ``test_mode`` gain loads late and their setup at ss
       can fail.
     - Moderate
     - The tree's repair stage buffers the enable nets, as it does for the
       read-side and correlator gates (run 026).
     - Sign-off's ``slack`` and ``electrical`` checks
     - Passes. ``slack`` and ``electrical`` pass (run 032)
   * - G8
     - New hold endpoints (macro pins behind gates, gate enables, scan links
       into gated registers) may not fit the hold-buffer budget.
     - Moderate
     - Hold repair at every corner in both modes, and the budget measured on
       the routed netlist.
     - The hold-buffer share and the hold table
     - Within budget. 0.58% of standard-cell area (724 cells) against 2%, and the hold table holds at every corner (run 032)
   * - G9
     - A gated register that changes without its enable would lose a load.
     - Moderate
     - The due-time queue loads only on a push, and each entry keeps its
       own load enable.
     - The bench's twelve runs, and a side-by-side run of the gated RTL
       against the ungated one under the bench, which matched in every cycle
       of all twelve runs before the last-select flip-flops were added. No
       formal proof was made.
     - The runs pass (run 032). The claim is not proved formally
   * - G10
     - Sign-off's power figure shows the saving only if the gated clock nets
       carry their simulated activity, and the gates draw power of their
       own.
     - Moderate
     - Sign-off's power check counts the annotated share of pins and fails
       below 95%.
     - Sign-off's ``power`` check, with the breakdown of release 2.0
     - Passes. 100% of 409,231 pins annotated, 167.3 mW against 170 mW, of which the SRAMs' Liberty share is 9.3 mW, an estimate (run 032)
   * - G11
     - A macro port whose gate closes after a selected edge keeps its last
       row open, and a write port its drivers on, for as long as the gate
       stays closed, which the macro is not characterized for.
     - Serious
     - Each SRAM port gate also opens in the cycle after a select, so every
       burst ends with one deselected edge.
     - The gating test, which requires that closing edge and no other, and
       fails on a copy without it
     - Fixed. The gating test passes and fails on a copy without the closing term (run 032)
   * - G12
     - A mutant that holds a gate open changes only power, so no functional
       test kills it.
     - Moderate
     - The gating test counts the edges of every gate against its accesses.
     - The gating test's self-check on five faulty copies
     - The self-check catches all five copies. Sign-off's mutant draw holds no gate mutant, and its one new survivor, in the queue's free-slot search, is answered by the queue-depth test
   * - G13
     - Equivalence, crossing and timing checks meet the gate copies.
     - Minor
     - The later-netlist proof copies the gates in the placed netlist by
       script, as for the existing gates. The crossings check treats a gated
       clock as its source clock.
     - ``make equiv`` and sign-off's ``equiv``, ``rtl`` and ``crossings``
       checks
     - Passes: ``make equiv``, ``equiv``, ``rtl`` and ``crossings`` (run 032)
   * - G14
     - If the test enable acted after the latch, a change of ``test_mode``
       while the clock is high would cut a runt pulse.
     - Minor
     - None needed. The kit's model of ``sdlclkp`` ORs the test enable into
       the enable ahead of the latch.
     - Reading of the cell's functional model
     - Closed

Review of the 110 MHz plan
--------------------------

Before the layout changes for the 110 MHz grade were made, the plan in the
specification's sections Clocks, resets and modes, Timing budgets,
Hold-buffer budget and Closing the 110 MHz grade was reviewed against the
requirements, the limits of both grades and the plan alone, working concrete
cases through it. Findings R110-1 to R110-17 come from that review. Each row
names the run or check that covers it, and the status gives its result.
Statuses come from the sign-off command's checks and the project's checks
on the layout of run 037, which release 3.0 is built from.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Finding
     - Failing case
     - Severity
     - Response
     - Covered by
     - Status
   * - R110-1
     - With the trial's latest sink (2.542 ns) and X of 1.068 ns the DAC
       outputs keep -0.13 ns at 9.09 ns before routing, and routing adds
       0.07 to 0.17 ns.
     - Serious
     - The express pair for the 18 latest lines (R110-13) brought the
       latest sink to 2.406 ns and the DAC slack to -0.039 ns at the tree
       stage.
     - Sign-off's ``slack`` check under the 110 MHz configuration
     - Open. The DAC outputs miss by 0.187 ns at ss (run 037), listed in
       ``tb/pending``. Run 036's layout missed by 0.188 ns
   * - R110-2
     - The rule that lets the tree stage take the DAC slack to -0.27 ns at
       9.09 ns leaves only +0.05 ns at 10 ns, less than routing adds.
     - Serious
     - The rule stays as a floor, but with the express pair the stage ends
       at -0.039 ns, which is +0.28 ns at 10 ns before routing.
     - Sign-off's ``slack`` check under the 100 MHz configuration
     - Passes. Setup +0.133 ns at ss, DAC outputs included (run 037)
   * - R110-3
     - The short trees' port registers could miss sign-off's window of 3%
       of the period (0.273 ns) at 9.09 ns.
     - Moderate
     - None beyond the trees' own skew, 0.004 ns or less at ss in the
       tree stage's estimate.
     - Sign-off's ``clocks`` check under both configurations
     - Passes at both grades (run 037)
   * - R110-4
     - In ``shift`` the short trees' port registers lie 0.53 to 0.65 ns
       from the shift clock's mean.
     - Moderate
     - None. The check allows 3% of the 40 ns shift period.
     - Sign-off's ``clocks`` check, mode ``shift``
     - Passes (run 037)
   * - R110-5
     - Crossings in ``shift`` at ff may need more than the three delay cells
       a crossing that the budget planned.
     - Moderate
     - Hold repair pads each end as needed, and the hold-buffer share is
       measured.
     - The hold table and sign-off's hold slack in ``shift`` at ff
     - Passes. Sign-off's hold slack +0.118 ns, the hold table's worst
       +0.071 ns (shift, ff, ``ring_out_data[4]``) (run 037)
   * - R110-6
     - The loop filter's saturating accumulate must close in one cycle at
       9.09 ns.
     - Moderate
     - None. The trial's ends within 0.5 ns of failing hold no accumulate
       path.
     - Sign-off's ``slack`` check under the 110 MHz configuration
     - Passes. Only the DAC outputs miss (run 037)
   * - R110-7
     - SRAM read data have half a period, and the typical-only view can
       hide delay at ss. The constraints carry no duty-cycle term.
     - Moderate
     - None. The specification's limits give no duty-cycle uncertainty, and
       none is added.
     - Sign-off's ``slack`` check, paths marked as estimates
     - Passes (run 037). Estimate, typical-only view
   * - R110-8
     - Echo and calibration inputs hold at ff only with padding made at ss.
     - Minor
     - None. Hold repair pads at both corners.
     - Sign-off's hold slack at ss and ff
     - Passes (run 037)
   * - R110-9
     - The 100 MHz power goal (170 mW) had 2.7 mW of margin, and the
       layout at 9.09 ns has 4% more cells and upsized paths.
     - Serious
     - Repair keeps clock buffers off data nets.
     - Sign-off's ``power`` check and goal under the 100 MHz configuration
     - Passes. 168.65 mW, 1.35 mW under the goal (run 037)
   * - R110-10
     - The 110 MHz configuration's power figure is the workload at the
       bench's 10 ns clock, not at 110 MHz, and IR drop at 110 MHz is not
       measured.
     - Moderate
     - The specification said what the figure measures and gave the 110
       MHz power as an estimate. Sign-off's power check then showed the
       premise wrong: it wants the workload at the signed-off period, and
       the bench takes it as ``+period_ns``. The 110 MHz configuration now
       runs the workload at 9.09 ns.
     - Sign-off's ``power`` and ``ir`` checks under the 110 MHz
       configuration
     - Fixed. 181.63 mW and 0.53% IR drop at 9.09 ns (run 037)
   * - R110-11
     - The budget's 100 cells for ports and SRAM pins is below the 107
       padded input bits.
     - Minor
     - None to the budget's total, which is what the requirements bound.
     - The hold-buffer share on the routed netlist
     - Passes. 0.61% of the cell area, 789 cells (run 037)
   * - R110-12
     - The crossing and scan-link rows of the budget cannot be judged for
       the new trees.
     - Minor
     - As R110-11.
     - The hold-buffer share
     - Passes. 0.61% (run 037)
   * - R110-13
     - The plan rejected the far lines on the upper trunk level, although
       its own table showed the latest sink 0.072 ns earlier, which is all
       that the DAC window reads.
     - Serious
     - Accepted. The lines whose sinks are measured latest now go through
       an express pair from the pin.
     - The tree stage's figures
     - Fixed. Latest sink 2.500 to 2.406 ns at the tree stage (run 036)
   * - R110-14
     - The tree stage took 41.6 minutes at 9.09 ns, against CI's aim of 30
       minutes for the whole flow.
     - Moderate
     - The late-load moves try the six nearest drivers.
     - The tree stage's runtime in the stage table
     - Fixed. 59 to 99 seconds (run 036)
   * - R110-15
     - The calibration FIFO's behaviour at 200 ppm is not in the plan.
     - Minor
     - None for the grade. The slip counts in cycles and does not depend
       on the period (Interface, section Clock tolerance).
     - The locked testbench, as for release 2.0
     - Unchanged from release 2.0
   * - R110-16
     - ``dac_sync``'s minimum input delay is 0.45 ns at 110 MHz, and the
       100 MHz grade gains 0.91 ns only on full-cycle paths.
     - Minor
     - The specification gives both figures.
     - Reading of the specification
     - Fixed
   * - R110-17
     - The plan put the farthest registers 2.3 mm from the pin but lists
       lines over 2.7 mm.
     - Minor
     - The specification gives lines of up to 3.3 mm from the roots.
     - Reading of the specification
     - Fixed

Review of the status ECO plan
-----------------------------

Before the status ECO was built on release 3.0's routed database, its plan in
the specification's section Engineering change: DAC synchronized status (a
patch of the ECO) was reviewed against the requirements and the plan alone,
working concrete cases on release 3.0's database and a first trial build.
Findings E1 to E12 come from that review and E13 from a trial sign-off run of
the plan's layout. Statuses come from the ECO stage's own timing and from run
041, which builds and signs off the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Finding
     - Failing case
     - Severity
     - Response
     - Covered by
     - Status
   * - E1
     - A spare flip-flop whose clock pin is on the tie net is an unclocked
       register to ``check_setup``, and none of ``set_disable_timing``,
       ``set_case_analysis`` or ``set_false_path`` clears the warning, so the
       ``constrained`` check could fail on every spare flip-flop.
     - Serious
     - Tried on a trial ECO layout with 171 tied spare flip-flops: the
       sign-off command's ``constrained`` check passed (19 of 19 items),
       so the clocks stay tied. Clocking the spares from the nearest
       ungated leaves was also built, and rejected: it rerouted clock leaf
       nets, cut hold at ff from +0.124 to +0.060 ns and broke the slew
       limit on two leaves.
     - ``constrained``
     - Passes
   * - E2
     - One ``buf_8`` drives the 1.4 mm edge line to the status flip-flop and
       misses the 0.75 ns slew limit at ss (0.779 ns in the first build).
     - Serious
     - A second ``buf_8`` repeats the line halfway.
     - The ECO stage's slew check, ``electrical``
     - Fixed. No slew or capacitance miss in the ECO stage
   * - E3
     - The first build slowed the 110 MHz DAC outputs by 2.1 ps
       (``dac_data[27]`` -0.2087 to -0.2108 ns with the flow's extraction)
       through coupling onto the DAC clock line ``ck_dac_line_1587``. Three
       clusters stood on the DAC register column, and one tie net ran 405 um
       through it.
     - Serious
     - No grid point in the 60 um strip along the east edge, clusters stand
       in four runs near each other, and the ECO stage stops on any scene
       whose setup is worse than release 3.0's.
     - The ECO stage's timing, ``slack`` of rtg_110_status
     - Fixed. Worst setup of every scene as in release 3.0 (func at ss
       -0.209 ns with the flow's extraction)
   * - E4
     - On the plan's grid the worst register is 141 um from a cluster, and
       in the first build 57 flip-flops lay beyond 150 um (worst
       ``dac_data[49]``, 203 um), since the room near the DAC column is
       full. One cluster's flip-flop and gates were 405 um apart.
     - Moderate
     - Clusters stand in four runs near each other, and clusters are added
       at the farthest register until every register is within 140 um or no
       nearer room exists.
     - ``make spare-reach``, with its survey of release 3.0's room (run 043)
     - Open. 10 flip-flops at 150 to 165 um, listed in ``tb/pending``.
       Release 3.0's layout has no free run of 25 sites for a spare
       flip-flop within 150 um of them (nearest 151.7 to 169.3 um), so the
       target cannot be met without moving placed cells. The run also found
       44 of 156 clusters spanning more than 40 um, so "clusters stand in
       four runs near each other" holds only where the rows have room
   * - E5
     - The read term cannot stand beside the old one: the nearest free room
       is about 60 um away, and the read path's setup at ss at 9.09 ns falls
       from 1.64 to about 0.8 ns.
     - Minor
     - The specification gives the place and the margin, and the new read
       term has the old one's drive.
     - The ECO stage's timing at ss
     - Passes. +0.982 ns at ss at 9.09 ns
   * - E6
     - Hold of the new flip-flop at ff, on leaf ``ck_tap_free_408_net``
       (late arrival 0.972 ns): data from the DAC column about +0.44 ns,
       scan data from ``doppler_value[12]`` about +0.27 ns (estimates).
     - None
     - None needed.
     - The ECO stage's timing, the hold table
     - Passes. D +0.361, SCD +0.297, next link +0.363, read +0.317 ns at ff
   * - E7
     - Set path at ss: the edge output settles at 3.64 ns, and the line and
       OR gate add about 1 ns.
     - None
     - None needed.
     - The ECO stage's timing at ss
     - Passes. +5.14 ns at ss at 9.09 ns
   * - E8
     - A tie cell drives 21 pins. The kit gives ``conb_1`` 2.05 pF and no
       fanout limit, and the net is constant.
     - None
     - None needed once clusters are compact (E4).
     - ``electrical``
     - Passes in the ECO stage and in sign-off (run 042), though 44 clusters
       span more than 40 um and the widest 120 um (run 043)
   * - E9
     - Power at 100 MHz with 1.35 mW of margin: spare leakage 6.4 nW at tt,
       the new sink about 7 uW, the line under 1 uW (estimates).
     - None
     - None needed.
     - ``power`` goal of rtg_status
     - Passes. 168.68 mW against 170 (run 042)
   * - E10
     - Scan and reset: chain 11 goes to 864, chain 12 holds 864, the reset
       net is the synchronizer's output through the test-mode mux, and leaf
       408 is not gated.
     - None
     - None needed.
     - Scan shift, reset removal, floorplan and scan check
     - Passes (run 042)
   * - E11
     - The frozen check's exceptions and the goals: the fill exception and
       the counts must follow the final plan.
     - Minor
     - A trial run showed that the frozen check does not count fill and
       decap cells (an exception ``FILLER_*`` matched no change) and counts
       each spare flip-flop as a clock-tree change. The exceptions are the
       new sink and ``spare_*``, and the goals come from the final plan.
     - ``frozen``, ``goals``
     - Passes. 1,721 cells added, 0 removed, resized or moved, 885 nets
       rerouted (run 042)
   * - E12
     - Cycle timing: with the pin 1 in cycle ``n`` the edge output is high
       in ``n + 1`` and the flip-flop is 1 in ``n + 2``. A read latches in
       the collect cycle ``c + 1``.
     - None
     - None needed.
     - The patched bench, ``+test=gate_zero``
     - Passes on the patched RTL, fails on release 3.0's
   * - E13
     - Against a resynthesis of the patched RTL, the ``equiv`` check left 13
       registers of ``u_target[2]``'s multiplier undecided, because the
       resynthesis had restructured it.
     - Serious
     - The ECO stage puts the change alone on release 3.0's synthesized
       netlist, and the configurations take that as the reference. The
       project's equivalence proof still runs from the patched RTL.
     - ``equiv``, ``make eco-equiv``
     - Passes (run 042)

Review of the slip ECO plan
---------------------------

Before the slip ECO was built on release 3.1's routed database, its plan in
the specification's section Engineering change: DAC sync slip (a patch of the
ECO) was reviewed against the requirements and the plan alone, working
concrete cases through it: the first edge after a reset, edges 100, 200 and
150 cycles apart and closer than 100, ``dac_sync`` held high, a core reset
between edges, the ``u == 99`` term in the cycle that an edge restarts ``u``,
hold and setup of the new paths, the tie nets, the scan pins, equivalence,
power, the 110 MHz DAC outputs, the spare reach and the stage's rules. The
review found the function cases handled and the decode exact, pin by pin.
Findings L1 to L14 come from that review. Statuses come from the ECO stage and
from run 044, which builds and signs off the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Finding
     - Failing case
     - Severity
     - Response
     - Covered by
     - Status
   * - L1
     - The stage was asked to stop on any scene whose setup or hold is worse
       than release 3.1's. The plan's trial narrows shift setup at ss from
       9.337 to 9.335 ns, so under that rule the stage would stop, and the
       plan's own rule (stop on negative setup only) let a positive slack
       fall by any amount.
     - Serious
     - The 2 ps come from new wires beside the core reset's trunk (about
       1 fF more on two of its nets, which the ECO does not reroute), so no
       ECO that routes near a die-wide net meets the literal rule. The stage
       now stops on any scene's worst hold below release 3.1's, on a scene's
       worst setup below release 3.1's where it is within 1 ns of a miss, and
       on the setup ends below; positive setup slack farther from a miss may
       narrow, and the stage prints each scene's change. This differs from
       the rule asked for, as the specification says.
     - The ECO stage
     - Open as a deviation: shift setup at ss -0.002 ns, tt -0.001 ns, every
       other scene unchanged (run 044)
   * - L2
     - Comparing each scene's worst slack hides a second miss: in the 9.09 ns
       ss scene the DAC outputs at -0.187 ns mask a new read-path miss or a
       deeper miss at another DAC output.
     - Serious
     - The stage keeps every setup miss of release 3.1 in every scene and
       stops on a new one, a deeper one (by 1 ps) or a larger total negative
       slack.
     - The ECO stage, ``slack`` of ``rtg_110_slip``
     - Fixed. 97 misses of release 3.1, none deeper, none new (run 044)
   * - L3
     - Rerouting every touched net rips up nets that the ECO must not
       disturb, the clock leaf among them, whose sinks then see another
       skew and hold.
     - Serious
     - The router rebuilds each touched net whole, because the detailed
       router does not keep a net's old wires once it has new guides. The
       clock tree check of ``[frozen]`` compares cells, places and sinks, and
       the stage's hold rule and the clock report cover the leaf's timing:
       the new sink's leaf (``ck_tap_free_447_net``) is not on a tree of any
       scene's worst end, and clk_core skew at ss is 0.501 ns against 0.500
       ns.
     - ``frozen``, ``make slip-clock-report``, the ECO stage
     - Passes (run 044)
   * - L4
     - The read term's polarity and the select's exactness were not shown:
       if ``_001674_`` were active low, a read after a slip would return 0,
       and the sign-off command's comparison with the edited synthesized
       netlist carries the same edit on both sides.
     - Serious
     - ``_001674_`` was traced: the ``o211ai`` output is 1 where bit 3 reads
       1, and two inverters carry it to the table mux. The project's proof
       compares the ECO netlist with the twice-patched RTL, which is written
       independently of the edit, and the sign-off command's ``rtl`` check
       compares it with the RTL too.
     - ``make slip-equiv``, ``rtl``, ``gatesim``
     - Passes (run 044)
   * - L5
     - Leaving the flip-flop out of scan breaks full scan. The review
       proposed chain 11 or 12 (865 flip-flops) or spare buffers as
       repeaters.
     - Serious
     - Chains 11 and 12 already hold 864, so 865 breaks the balance of one
       that the shift test and the floorplan check hold to. Stitching into an
       863-flop chain was built: the best place adds 1.8 mm of scan wire with
       a 625 um link out, and the spare buffers within reach are taken by the
       change. The flip-flop stays out of the chains; the floorplan check now
       counts a used spare flip-flop as a scan flip-flop and fails on it,
       which ``tb/pending`` lists.
     - ``make slip-check-floorplan``
     - Open, listed
   * - L6
     - The timing report leaves out the read select's path, the mux on every
       bit-3 read path, new loads on the count nets and the shortest hold
       paths into the new flip-flop.
     - Minor
     - The stage reports the worst path over every launch into each pin, the
       select's path and the flip-flop's own loop included; a per-end
       comparison gave the rest: the read path at ss at 9.09 ns went from
       2.09 to 1.08 ns, and the paths from the count to the shadow registers
       lost about 0.38 ns, keeping 3.6 ns.
     - The ECO stage, ``slack``
     - Passes (run 044)
   * - L7
     - The edge detector resets to 0, so ``dac_sync`` high as a core reset
       ends is a rising edge, and a source of its own phase then reads as a
       slip.
     - Minor
     - The interface now says so and asks for ``dac_sync`` low until the
       core reset has ended. This is release 3.1's behavior of the detector.
     - Interface, section Microsecond counter
     - Documented
   * - L8
     - The equivalence checks must match the RTL's ``dac_slip`` to
       ``spare_61_flop``; a rename would add and remove a cell.
     - Minor
     - The project's proof gives the spare flip-flop its RTL register's
       synthesized name in its own copies of the netlists; the layout keeps
       the spare's name. The sign-off command's ``equiv`` reference carries
       the spare's name, and its ``rtl`` check matches registers itself.
     - ``make slip-equiv``, ``equiv``, ``rtl``
     - Passes (run 044)
   * - L9
     - ``li1`` should stay frozen, since a new contact lands on the cell's
       existing pin.
     - Minor
     - The frozen check counts each contact's ``li1`` landing as an ``li1``
       change, so it keeps ``via4`` and ``met5`` alone; the GDS comparison
       allows only ``mcon``, ``met1`` to ``met5`` and their vias and finds
       ``li1`` unchanged.
     - ``frozen``, ``make slip-gds-layers``
     - Passes. ``mcon``, ``met1`` to ``met4`` and ``via`` to ``via3`` differ
       (run 044)
   * - L10
     - A cluster with its flip-flop unused still counts for the reach,
       though its gates may be used.
     - Minor
     - The verdict stays on clusters with an unused flip-flop, as the
       specification defines the reach; each master's reach over unused
       cells is printed. Dropping cluster 61 leaves 169 flip-flops beyond
       150 um.
     - ``make slip-spare-reach``
     - Open, listed
   * - L11
     - The goal for rerouted nets was a placeholder.
     - Minor
     - The frozen check counted 237 on the stage's output, which is the goal.
     - ``goals``
     - Passes (run 044)
   * - L12
     - The line's length did not match the points given.
     - Minor
     - The specification gives the line from the decode's buffer to the set
       logic, about 700 um (Manhattan).
     - The specification
     - Fixed
   * - L13
     - The power cost was not estimated.
     - Minor
     - About 0.015 mW by estimate; the power check measures it.
     - ``power``, ``goals``
     - Passes (run 044)
   * - L14
     - The stop checks ran on old parasitics, and fanout was not checked.
     - Minor
     - The checks run after extraction on the new SPEF; the stage now also
       stops on a fanout miss.
     - The ECO stage
     - Fixed
