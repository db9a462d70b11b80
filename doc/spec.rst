Haweswater-RTG specification
============================

``rtg`` is the target synthesis core of a radar test set. It captures the
radar's echo pulse and replays it for each simulated target after that
target's range delay and with its Doppler shift. Each replay is turned into
monopulse sum, azimuth difference and elevation difference channels, the
targets are summed per channel, and the three channels leave on the DAC port
with one complex sample per channel in every core cycle.

A trajectory engine steps each target's range, Doppler and angles once per
microsecond and looks up the target's angle-error ratios and pattern gain in
the azimuth and elevation tables. A microsecond of the design (the
microsecond counter ``u``) is 100 core cycles, which is 1 us at 100 MHz and
0.909 us at 110 MHz, and it keeps its name at both speed grades. A target
whose sum-pattern gain falls below a programmed threshold is blanked, as it
would be in the radar's sidelobes. An alignment loop keeps the three analog
channels phase-coherent. It compares the calibration receiver's return of
the three channels with what was transmitted and trims each channel's
complex gain ahead of the DAC port. The host reaches the registers and
tables through a byte-wide register ring.

The block is one flat level, ``rtg``, in sky130hd with ten SRAM macros. It
has two speed grades, 100 MHz and 110 MHz, built as one layout (see
`Clocks, resets and modes`_). The parameter ``TARGETS`` sets the number of
targets (2 to 5, planned 4), and the per-target units are generated from
it. The netlist is planned at about 90,000 cells at four targets and 60,000
at two. At five targets the RTL works but the block does not fit this
outline (see `Floorplan`_).

What you see at the ports and registers, cycle by cycle, is specified in
Interface. This document describes how the block is built and where its sizes
and margins come from.

Units
-----

The units are listed in data-flow order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``echo_rx``
     - clk_echo
     - Registers ``echo_data`` and ``echo_pulse`` at the pins and frames a
       pulse of at most 1,024 samples from the flag's rising edge
   * - ``echo_fifo``
     - clk_echo to clk_core
     - Crossing FIFO of 8 words, written only inside a pulse and drained
       between pulses
   * - ``capture_ctrl``
     - clk_core
     - Starts a capture once two words are buffered, writes the store of
       every enabled target and queues each target's replay
   * - ``target_replay``, one per target
     - clk_core, read side gated
     - Pulse store, queue of 8 due times, replay and Doppler rotation
   * - ``target_synth``, one per target
     - clk_core, gated
     - Sum and difference products, blanking
   * - ``trajectory``
     - clk_core
     - Steps the trajectories, looks up the tables and forms each target's
       gain and ratios
   * - ``angle_tables``
     - clk_core
     - Azimuth and elevation tables, written and read through the ring
   * - ``channel_sum``
     - clk_core
     - Sums the targets per channel with saturation
   * - ``align_trim``
     - clk_core
     - Multiplies each channel by its complex trim coefficient
   * - ``dac_tx``
     - clk_core
     - DAC output registers, ``dac_frame`` and the ``dac_sync`` input
   * - ``cal_rx``
     - clk_cal
     - Registers ``cal_data`` at the pins
   * - ``cal_fifo``
     - clk_cal to clk_core
     - Crossing FIFO of 8 words of 72 bits that drops or repeats whole words
       to match rates
   * - ``correlator``
     - clk_core, gated
     - Accumulates the transmitted and returned statistics of each window
   * - ``loop_filter``
     - clk_core
     - Forms each channel's error and accumulates it into a 24-bit saturating
       coefficient
   * - ``ring_node``
     - clk_ring
     - Passes frames for other nodes and executes frames for this node
   * - ``ring_bridge``
     - clk_ring to clk_core
     - Request and acknowledge handshake that carries one access at a time
   * - ``reg_file``
     - clk_core
     - Control and status registers

The library cells that the RTL uses sit behind wrappers: ``sram_512x32``
and ``sram_256x32`` for the macros, ``clock_gate`` (sky130_fd_sc_hd__sdlclkp),
``sync_2ff`` and ``reset_sync``.

Data flow and latency
---------------------

``echo_rx`` registers the echo at the pins and passes the samples of a pulse
through ``echo_fifo``. ``capture_ctrl`` starts a capture once the FIFO holds
the pulse's first two words and then writes one word in each cycle to the
store of every enabled target. A capture does not pause within a pulse. Each
target's store is two ``sram_512x32`` macros, addresses 0 to 511 in the first
and 512 to 1,023 in the second, one sample in each word. The store thus
holds a pulse of up to 1,024 samples, which is 10.24 us at 100 MHz and
9.31 us at 110 MHz. In the capture's first cycle each enabled target queues
a replay due after its range delay.

Each ``target_replay`` compares all entries of its queue with the cycle number
in each cycle. It counts the cycle number in a counter of its own, and keeps a
copy of its target's range beside the queue. The trajectory hands over the
value that its range register loads in each cycle, and the copy has that
register's reset, so the copy always equals the range. The trajectory and
the capture control lie up to 1.9 mm from the queues, and a due time summed
from their registers missed setup by 3.8 ns on the layout of the folded
release 1.3 RTL (run 031). A due entry starts a replay, which reads the newest pulse
from the store's read port and rotates it by the target's Doppler phase. The
phase accumulator runs on the ungated clock, so the Doppler phase is
continuous from pulse to pulse. Because sine and cosine are looked up a
cycle ahead of the sample, the sample path holds only the complex multiply.
Each target sends one rotated sample per cycle east to its ``target_synth``,
which multiplies it by the sum gain and the two complex ratios that
``trajectory`` forms once per microsecond.

A valid bit travels with each sample. The read-side clock gate opens one cycle
before the first read and closes only when the last valid sample has left
``target_synth``. A target with no valid sample sends zero to
``channel_sum``. The phase accumulator and the coefficient registers stay on
the ungated clock. The store macros' ports and the due-time queue have clock
gates of their own (section Clock gating for power).

``correlator`` takes the summed channels ahead of ``align_trim`` and the
returned channels after ``cal_fifo``. Over each window it accumulates the
transmitted statistics, and the returned ones over a window that opens
``LOOP_DELAY`` cycles later. No delay line is needed. ``loop_filter``
compares the two sets by the law in Interface, section Alignment loop, whose
direction does not depend on the target's angle. The scaled error is
registered to let the 24-bit saturating accumulate close alone in one cycle. A
window makes no update if its transmitted sum power is too low (the loop holds
between pulses) or if the calibration link was down during its returned part.
The sums are cleared when the loop is enabled, which opens the correlator's
gate.

``ring_node`` passes each byte on after 24 ring cycles. A frame for this node
carries one access through ``ring_bridge``. The fixed latency covers the round
trip, and the reply leaves in the same frame with an accepted bit.

The latency from the echo pin to ``dac_data`` is counted in core cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Core cycles
   * - Echo pin register
     - 1
   * - ``echo_fifo`` write, pointer synchronizer and read register
     - 4 or 5, by the phase of the two clocks
   * - Second buffered word
     - 1
   * - Store write
     - 1
   * - Echo pin to store write
     - At most 8
   * - Range delay
     - R
   * - Store read (address register, data after the falling edge, read
       register)
     - 2
   * - Doppler rotation
     - 3
   * - Channel synthesis and blanking
     - 3
   * - Summation
     - 2
   * - Alignment trim
     - 3
   * - DAC output register
     - 1
   * - Echo pin to ``dac_data``
     - At most R + 22

The total equals the specification's limit of R + 22 and leaves no spare
cycle. The second buffered word keeps a capture from pausing when clk_echo is
200 ppm slow, and it costs one cycle. A pipeline stage that placement asks for
must therefore be found inside an existing stage.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Port 0 (read-write)
     - Port 1 (read)
   * - ``sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 8
     - 683.1 x 416.54
     - Capture writes
     - Replay reads
   * - ``sram_256x32``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - 479.78 x 397.5
     - Ring writes and reads
     - Lookups

The macros cover 8 x 0.2845 + 2 x 0.1907 = 2.66 mm2. Each port of each
macro is clocked by clk_core through a clock gate of its own, which passes
edges only around the port's accesses and while the core is in reset
(section Clock gating for power). The read data of port 0 of the store macros is unused.

The macros return read data after the falling edge of their clock. Read data
is therefore registered at the macro with no logic in front. Each port's
clock gate stands at the tap level of the clk_core tree beside its macro
pin, so that the pin's clock arrives with the registers around it.

The macros have a typical-only Liberty view. They are timed at every corner
from that view with a 10% derate. A figure that rests on SRAM pin timing is
therefore an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period at 100 MHz
     - Period at 110 MHz
     - Source
     - Edge
   * - clk_core
     - 10 ns
     - 9.09 ns
     - Test-set reference
     - East
   * - clk_echo
     - 10 ns
     - 9.09 ns
     - Echo ADC, asynchronous
     - West
   * - clk_cal
     - 10 ns
     - 9.09 ns
     - Calibration receiver, asynchronous
     - West
   * - clk_ring
     - 40 ns
     - 40 ns
     - Register ring, asynchronous
     - North
   * - clk_shift
     - 40 ns
     - 40 ns
     - All four clock ports, shift mode only
     -

The block has two speed grades, which differ in the period of clk_core,
clk_echo and clk_cal and have the same function in cycles. One layout must
pass sign-off at both grades, under the sign-off configuration
``signoff/rtg.toml`` at 100 MHz and ``signoff/rtg_110.toml`` at 110 MHz.
The 110 MHz layout is therefore a drop-in for the 100 MHz product. The
functional constraints of the 110 MHz grade, ``constraints/func_110.sdc``,
are written from those of the 100 MHz grade by ``scripts/grade_sdc.py``.

clk_echo and clk_cal may differ from clk_core by up to 200 ppm either way.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - The four clocks, asynchronous to each other
   * - ``shift``
     - 1
     - 1
     - ``clk_shift`` on all four clock ports, every path between the trees
       timed

While ``test_mode`` is 1 each reset comes straight from its pin and each
clock gate is held open.

A signal that changes domain goes through one of these schemes.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Echo samples
     - clk_echo to clk_core
     - ``echo_fifo``, Gray-coded pointers through ``sync_2ff``
   * - Returned samples
     - clk_cal to clk_core
     - ``cal_fifo``, Gray-coded pointers through ``sync_2ff``, read from 4
       words
   * - Register and table accesses
     - clk_ring to clk_core and back
     - ``ring_bridge``, request and acknowledge through ``sync_2ff``
   * - Link state
     - Both ways across each of the three crossings
     - Link handshake through ``sync_2ff``
   * - Reset release
     - Pin to its own domain
     - ``reset_sync``, two edges of the domain's clock

In ``func`` each crossing path is bounded to one period of clk_core, clk_echo
and clk_cal (10 ns at 100 MHz, 9.09 ns at 110 MHz) and is not timed as a
synchronous path. In ``shift`` the crossing paths are timed like any other
path.

Each domain has its own active-low reset (``rst_core_n``, ``rst_echo_n``,
``rst_cal_n``, ``rst_ring_n``), asserted asynchronously and released on its
own clock. A side in reset sends its state through the link handshake, and
neither side of a crossing leaves its reset state until it has seen the other
side's reset and its acknowledgement has returned. A reset pulse of any width
(one core period of 10 ns or 9.09 ns included) therefore reaches both sides.
While a link is down, its crossing holds nothing on either side and its port
accepts no transfer. Interface, section Resets, gives what each reset does.

Every flip-flop is a scan flip-flop. There are 16 chains on ``scan_in`` and
``scan_out``, 13 on clk_core and one each on clk_echo, clk_cal and clk_ring.
A chain never leaves its domain. Chains are stitched by location after global
placement and balanced within their domain. A chain never ends on a
synchronizer's first stage, to avoid driving a port from a flip-flop that can
go metastable.

Clock gating for power
----------------------

The block must draw at most 170 mW on the sustained workload (the testbench's
workload run, func mode, typical corner, as sign-off's power check counts
it). Release 1.3 drew 196.7 mW there. Of it, the SRAMs' Liberty views gave
38.8 mW: they charge each clock edge of a port the same energy whether or not
the port is selected (13.8 pJ for a 512x32 port, 9.6 pJ for a 256x32 port at
tt), and the eight store write ports and the four table ports were clocked
in every cycle. A flip-flop's clock pin costs about 40 fJ (``sdfxtp_1``) to
48 fJ (``sdfrtp_1``) in every clocked cycle with its data steady, about 4 to
5 uW at 100 MHz.

Release 2.0 therefore gates these clocks. Each gate is a ``clock_gate``
(``sdlclkp``) on clk_core, with its test enable on ``test_mode``, so that
every gate is open in ``shift`` and in any cycle with ``test_mode`` at 1.
The cell ORs the test enable into the enable ahead of its latch. The latch
takes the enable while the clock is low, so an enable that is valid by the
rising edge opens that edge and that cycle's falling edge. Each register
gate's enable is the signal that loads the registers in that cycle, and the
registers keep their own load enables, so they see an edge wherever they
load and hold through any other edge.

A gated macro port must not be left with its clock parked low after a
selected edge. The macro registers its select on the rising edge and
drives the word line, and for a write the write drivers, while the clock is
low, so a port parked low after an access would keep its last row open for
as long as the gate stays closed, which the macro is not characterized for.
Each SRAM port gate therefore opens for the port's select in this cycle or
in the last one, from a flip-flop beside the gate that holds the last
cycle's select. Every burst of accesses thus ends with one deselected edge,
and the port parks low with its select registered off, as a port that is
not selected does. The flip-flop is set by the core reset, so the gate is
open while the core is in reset and the macro registers a deselect there
too, as it did with a free clock.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Enable, in the cycle of the edge
     - Gated loads
   * - Store write port
     - 8, in ``sram_512x32``
     - The port's write enable (capture write to that bank), in this cycle
       or the last
     - Port 0 of one store macro
   * - Store read port
     - 8, in ``sram_512x32``
     - The port's read enable (replay read from that bank), in this cycle or
       the last
     - Port 1 of one store macro
   * - Table ring port
     - 2, in ``sram_256x32``
     - A ring access to that table, in this cycle or the last
     - Port 0 of one table macro
   * - Table lookup port
     - 2, in ``sram_256x32``
     - ``lookup_enable``, in this cycle or the last
     - Port 1 of one table macro
   * - Due-time queue
     - 4, one in each ``target_replay``
     - A push to the queue
     - The queue's 8 entries of 20 bits

The store read gates take their enable from the replay's read control,
which runs on the target's read-side gated clock. A read enable is 1 only
while that gate is open, so the bank gate needs no other condition. The
read-side gate itself, the correlator's gate and the registers that load
in every cycle are unchanged.

Expected saving, from release 1.3's workload (estimates, since the SRAMs'
power rests on a typical-only view): the store ports from about 31 mW to
about 7 mW, since the workload writes and reads only the low banks, in 31
to 33% of cycles; the table ports from 7.7 mW to under 1 mW; the due-time
queues' 640 flip-flops about 2.5 mW, less about 0.7 mW for their gates'
copies. Each port's closing edge adds a cycle to every burst, which doubles
the lookup ports' clocked cycles, since lookups come every other cycle (8%
of cycles against 4% selected). The RTL adds 24 clock-gate cells, and the
tree copies the due-time queues' gates at its taps.

These gates were not taken:

- The trajectory state (704 flip-flops, about 2.6 mW less its copies).
  Its registers lie in the north-west corner, the farthest from the clock
  pin, and a gate copy there arrives about 0.06 ns later than a free tap.
  Those copies became the tree's latest sinks, and the skew rose to
  0.62 ns in the tree's estimate (run 031).
- The calibration FIFO's storage (584 flip-flops on clk_cal, about 2 mW)
  and the echo FIFO's store (208 on clk_echo, about 0.8 mW). Those short
  trees are built by another step, which does not balance a gated branch
  against the free ones, and a gate there changes their shift-mode balance.
- Removing asynchronous resets from datapath registers (about 1 uW each on
  2,600 ``sdfrtp``), because each removal changes what a reset does inside
  the block and needs its own proof.

Timing of the gates. Each enable is a full-cycle path from a clk_core
register to the gate's latch, timed at ss like any setup path, and its hold
at ff like any other. Each gate drives its loads directly, so the tree's
taps copy it as for the existing gates. The SRAM pins keep the hold and
setup checks of their Liberty view at every corner with the 10% derate.
The hold-buffer budget is unchanged (section Hold-buffer budget).

Floorplan
---------

The core is sized from the synthesized netlist so that cells and macros fill
56% of it at the start. With about 0.9 mm2 of cells (planned) and 2.66 mm2 of
macros the core is (0.9 + 2.66) / 0.56 = 6.36 mm2. At 1.4:1, with west and
east the long edges, the core is about 2,130 um wide and 2,980 um tall. The
7 mm2 ceiling allows a die of about 2,236 x 3,130 um at the same ratio, which
leaves about 50 um a side for the margin around the core. The routed cells
are planned at about 1.1 mm2 (after scan, clock trees and repair), which
brings utilization to (1.1 + 2.66) / 6.36 = 59%.

At five targets the macros take 10 x 0.2845 + 2 x 0.1907 = 3.23 mm2, and with
about 1.05 mm2 of cells the core would need (3.23 + 1.05) / 0.56 = 7.6 mm2.
This outline therefore holds two to four targets.

The final outline is fixed at RTL freeze from the measured area. It stands in
the README and in the run records.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um from the core's south-west corner)
     - Contents
   * - West band
     - x 0 to 200
     - Echo and calibration pin registers, both crossing FIFOs, capture
       control, the clk_echo and clk_cal trees
   * - Store array
     - x 200 to 1,640, y 0 to about 2,420
     - The eight store macros in two columns and four rows, one row per
       target
   * - Read channels
     - Between rows 0 and 1 and between rows 2 and 3, about 250 um tall
     - Read registers, replay control and Doppler rotation of the two facing
       targets
   * - East band
     - x 1,640 to the east edge
     - ``target_synth`` of all targets, summation, trim, DAC registers,
       correlator, loop filter
   * - North band
     - Above the store array, about 550 um
     - Both table macros, ring node and bridge, register file, trajectory
       engine

Two columns of 683.1 um fill the 1,440 um of the store array with a gap of
1,440 - 2 x 683.1 = 73.8 um. Four rows of 416.54 um and two read channels of
250 um take 2,166 um of its 2,420 um. The remaining 254 um serves the write
side of the macros, below row 0 and between rows 1 and 2. The store array and
the north band together take 2,970 um of the core's 2,980 um height.

Rows 0 and 2 are placed R0 and rows 1 and 3 MX, so the read data pins of each
pair of rows face their shared read channel. Macro pins lie on these edges in
R0 (MX swaps north and south).

.. list-table::
   :header-rows: 1

   * - Edge in R0
     - ``sram_512x32``
     - ``sram_256x32``
   * - West (met3)
     - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
     - ``addr0[7:1]``, ``csb0``, ``web0``
   * - South (met4)
     - ``addr0[1:0]``, ``din0``, ``wmask0``, ``dout0``, ``addr1[8:7]``
     - ``addr0[0]``, ``clk0``, ``din0``, ``wmask0``, ``dout0``,
       ``addr1[7:4]``
   * - East (met3)
     - ``addr1[6:2]``, ``csb1``
     - ``addr1[3:1]``, ``csb1``
   * - North (met4)
     - ``dout1``, ``addr1[1:0]``, ``clk1``
     - ``dout1``, ``addr1[0]``, ``clk1``

The read port's address reaches three edges of the store macro. Between the
columns, the west macro's read address and select face the east macro's write
address, select and clock, and the read address registers sit by their pins.
The column gap is kept at 70 um or more for those pins and registers. No
signal crosses a macro, because met1 to met4 are blocked over it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - West
     - ``echo_data``, ``echo_pulse``, ``clk_echo``, ``rst_echo_n``,
       ``cal_data``, ``clk_cal``, ``rst_cal_n``
     - Around their FIFOs
   * - East
     - ``dac_data``, ``dac_frame``, ``dac_sync``, ``clk_core``,
       ``rst_core_n``
     - Around the middle, with ``clk_core`` at the centre
   * - North
     - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
       ``ring_out_valid``, ``clk_ring``, ``rst_ring_n``
     - Middle of the edge
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Along the edge

Signals route on met1 to met4. Power is carried by met5 and the met4 straps.

Power grid and IR
-----------------

The standard cells are fed by met4 vertical straps that stop at the macros'
halos and by met5 horizontal straps over the whole core. Each SRAM has its own
met4 supply ring, and a macro grid joins it to the met5 straps. The block's
supply pins are on met5.

Static IR drop must stay within 3% of the supply on each rail. The macros draw
8 x 4 mW + 2 x 3 mW = 38 mW (about 21 mA at 1.80 V), most of it in the store
array, as the specification's limits state it, in addition to what their
Liberty views give for each clock edge (section Clock gating for power).
The cells' power comes from the activity of the sustained workload run
of the testbench. Because ``rtg`` is one flat level, the whole 3% belongs to
its own grid. In a hierarchy the drops of the levels add, so the limit would
be shared out between them.

Timing budgets
--------------

Setup is closed at ss_100C_1v60 with 5% OCV on cells and nets, 10% on the
SRAMs' typical view, and 0.3 ns of setup uncertainty. Hold is closed at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in both modes with 0.05 ns of
hold uncertainty. Port budgets count from the clock edge at the block's clock
pin and include the tree's insertion delay.

A DAC output leaves 10 - 6.5 - 0.3 = 3.2 ns at 100 MHz, and 9.09 - 5.91 -
0.3 = 2.88 ns at 110 MHz, for the DAC registers' clock latency L and their
launch X, the register's clock-to-output, the port buffer and the wire
between them. The figures below are for 100 MHz, and the section `Closing
the 110 MHz grade`_ gives those of the faster grade. L and X are taken here at ss with the 5%
late derate, as sign-off's setup report and the clock report give them, so
L + X must stay within 3.2 ns.

X is smallest with the kit's fastest scan flip-flop at light load beside a
small buffer that drives the pin. From the ss Liberty tables with the derate
that is about 0.98 ns rising and 1.09 ns falling for ``sdfrtp_1`` and
``buf_2``, so L can be at most about 2.1 ns at ss. Because the 0.6 ns skew
target counts the DAC registers, the latest sink of clk_core must then
arrive by about 2.7 ns, and the tree's mean by about 2.6 ns, since sign-off
also wants port registers within 0.5 ns of the mean.

As built, the DAC registers are ``sdfrtp_1`` and a ``buf_6`` stands beside
each pin. On the worst output of release 2.0 (``dac_data[61]``, run 032)
sign-off's setup report gives L as 1.9773 ns and X as 1.1832 ns, of which
the register's falling clock-to-output takes 0.8719 ns into 20.8 fF. The
output arrives at 3.1605 ns, with 0.0395 ns of slack. The clock report reads
the flow's own extraction rather than sign-off's, and it puts the DAC
registers at 1.968 to 1.995 ns. Release 1.2's worst output (``dac_data[82]``,
run 022) had L 2.0043 ns, X 1.0963 ns and 0.0994 ns of slack. On main's
layout, built at 9.09 ns with each register beside its port buffer (run
037), the worst output (``dac_data[30]``) has L 2.0447 ns and X 1.0225 ns,
of which the register's falling clock-to-output takes 0.7446 ns into 6.3 fF
and the buffer 0.2770 ns, and keeps 0.133 ns of slack at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion limit
     - Skew limit
     - Needed at ss
   * - clk_core
     - 4.5 ns
     - 0.6 ns
     - DAC registers by 2.1 ns, latest sink by 2.7 ns, mean by 2.6 ns
   * - clk_echo, clk_cal
     - 3.5 ns
     - 0.5 ns
     - Mean 1.8 ns, for the shift window below

The farthest registers lie up to 3.3 mm of line from the tree's roots,
which stand beside the clk_core pin, since the SRAMs block met3 and met4. The pin drives the roots through two
trunk levels of three inverters, and each root drives up to three lines of
two ``clkinv_16`` inverters along the channels, with the fan-out (a leaf
inverter, a hub and a tap or clock-gate copy) at the far end. Each line
serves at most three leaves within 500 um of one another, because a line's
last stage is limited by its driver and six leaves made the farthest ones
late. Each leaf drives hubs within 250 um and each hub taps within 200 um.

A clock-gate copy arrives about 0.05 ns later than a free tap at the same
hub, so the latest sinks are gated ones. A hub whose sinks come more than
0.50 ns after the DAC registers moves to an earlier leaf within 350 um, and
then such a tap moves to an earlier hub. A hub whose sinks still come before
the DAC registers after sizing gets an inverter pair ahead of it, and an
early tap may move only to a nearby hub with at most ten loads. The DAC
registers are placed as late as their outputs allow with 0.05 ns of setup
slack kept at ss.

As built and routed for release 2.0 (run 032), the DAC registers sit at
1.968 to 1.995 ns at ss, the earliest sink at 1.956 ns, the latest at
2.527 ns and the mean at 2.204 ns, so the skew is 0.571 ns. At tt and ff
the skew is 0.371 ns and 0.256 ns, within the 0.6 ns target. Release 1.3's
tree had 0.581, 0.365 and 0.260 ns.

The short trees are delayed at their pins to a mean of 1.8 ns at ss. In
``shift`` their port registers then lie within 1.2 ns of the shift clock's
mean, which clk_core's sinks set at about 2.2 ns. The echo and calibration
inputs have a minimum input delay of 1.0 ns, so at ss each input path needs
about (1.05 x 1.8 + 0.05 - 1.0) / 0.95 = 1.0 ns of its own delay, and hold
repair pads the short ones. At ff the trees are under 0.9 ns and the inputs
hold without padding. ``dac_sync`` (0.5 ns minimum at 100 MHz, 0.45 ns at
110 MHz) and the ring inputs (0 ns) are padded by about their tree's insertion delay.

In ``shift`` the four trees run from one clock, and the difference between
clk_core's tree and the short trees falls on each path that crosses
domains, about 1 ns at ss and 0.5 ns at ff. The endpoints are the crossings'
first registers, about 250 of them, and each is padded beside its capture
register. Because the scan chains stay within their domain, no chain link
joins two trees.

Hold-buffer budget
------------------

Hold buffers may take 2% of the standard-cell area, counted on the routed
netlist. With the routed cells planned at about 1.1 mm2 that is about 22,000
um2, or 2,200 ``dlygate4sd3_1`` at about 10 um2 each.

.. list-table::
   :header-rows: 1

   * - Use
     - Planned cells
   * - Crossings in ``shift``, three on each of about 250 endpoints at ff
     - 750
   * - Ports and SRAM pins
     - 100
   * - Scan links
     - 1,350
   * - Total
     - 2,200

Scan links stay short because the chains follow the placement within one
domain. If the routed cells stay near 0.9 mm2, the budget is 18,000 um2 and
the scan links keep about 950 cells.

Closing the 110 MHz grade
-------------------------

The layout is built at 9.09 ns: synthesis, placement, the trees and every
repair read the 110 MHz constraints. The 100 MHz grade then has 0.91 ns more
on every full-cycle register path, 0.455 ns more on the SRAM read data,
which have half a cycle, and 0.32 ns more on the DAC outputs. Echo and calibration inputs keep their
budgets in nanoseconds, so their paths have 9.09 - 4.5 = 4.59 ns and
9.09 - 4.0 = 5.09 ns from the pin plus their tree's latency, less 0.3 ns of
uncertainty. SRAM read data, which leave the macro after the falling edge,
have half a period, 4.545 ns, to reach their registers.

The trial of release 2.0 at 9.09 ns (run 035) closed every register path
at the tree stage, with +0.211 ns in the estimate. What it could not close
is the DAC port. At ss the tree's latest sink came at 2.542 ns and its mean
at 2.080 ns. The DAC registers must lie within 0.6 ns of the latest sink
(the skew target, DAC registers counted) and within 0.5 ns of the mean
(sign-off's clocks check), so L must be at least 1.94 ns. With X at 1.173
ns that leaves 2.88 - 1.94 - 1.173 = -0.23 ns. Because skew does not depend
on the period, the window binds at both grades, and the 110 MHz grade must
find about 0.25 ns in X or in the tree's latest sinks.

The changes below are made for the grade.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Measured at the tree stage
   * - The DAC register drives only its port buffer. Its other loads (the
       next register's scan input and the logic that reads ``dac_data``)
       hang on the port net behind a ``buf_1``.
     - The register's output carried 20 fF, 38 um of wire to a load buffer
       among them, and took 0.864 ns.
     - X 1.173 to 1.068 ns, DAC slack +0.212 to +0.330 ns at L = 1.48 ns
   * - The DAC registers go into the window before they keep slack: the
       stage may take their slack at 9.09 ns down to -0.27 ns, which is
       +0.05 ns at 10 ns.
     - Skew binds at both grades, and the 100 MHz grade must pass on the
       same layout.
     - A rule, with no gain of its own
   * - The 18 lines whose sinks come latest are driven through an inverter
       pair of their own from the clk_core pin, in place of the pin
       inverter, two trunk levels and a root. One pin-side inverter drives
       six pairs of three lines each. Roots and trunk inverters left without
       loads are removed.
     - The window is set by the latest sink alone, so a gain there is a
       gain in L, however the rest of the tree moves.
     - Latest sink 2.500 to 2.406 ns, DAC slack at 9.09 ns -0.154 to
       -0.039 ns (the 12 and 24 latest lines gave 2.481 and 2.471 ns)
   * - Setup repair leaves the DAC port paths out, and times them again
       afterwards.
     - Their cells are fixed by the tree stage. The repair works from the
       worst end, and at global route it stopped at their miss with 181
       ends unrepaired.
     - Not a tree-stage figure
   * - The late-load moves try the six nearest drivers within reach.
     - At 9.09 ns nearly every tap was late, and the tree stage took 41.6
       minutes against 0.7.
     - Runtime only
   * - Repair keeps clock buffers off data nets.
     - Release 2.0 has 1,686 of them, about 1 mW (run 030), and synthesis
       at 9.09 ns gives 4% more cells against 2.7 mW of power margin.
     - Not measured at the tree stage
   * - Detail placement sizes each DAC register and port buffer, places
       them side by side in the pin's row, and makes them FIRM, so that
       later stages legalize around them. Added after run 036.
     - On run 036's layout later stages had moved them up to 56 um apart
       and 35 um off the pin. Outputs whose register and buffer stayed side
       by side kept about 0.25 ns more slack than the worst.
     - Routed X 1.205 to 1.022 ns on the worst output (runs 036 and 037)
   * - The tree stage puts the DAC registers at most 0.40 ns below the
       latest sink, in place of 0.52 ns. Added after run 036.
     - Routing widened the window by 0.13 ns on run 036's layout (0.551 ns
       at the tree stage, 0.680 ns routed).
     - Window 0.431 ns at the tree stage, 0.500 ns routed (run 037)

These alternatives of the tree's structure were built at the tree stage on
the trial's placement and timed before the late-load moves, against a latest
sink of 2.542 ns and a mean of 2.073 ns:

.. list-table::
   :header-rows: 1

   * - Alternative
     - Latest sink (ns)
     - Mean (ns)
     - DAC registers (ns)
   * - As built
     - 2.542
     - 2.073
     - 1.495
   * - Lines over 2.7 mm (six) from the upper trunk level
     - 2.470
     - 2.208
     - 1.484
   * - Lines over 2.3 mm (17) through an inverter pair of their own from
       the pin
     - 2.490
     - not read
     - 1.645
   * - One trunk level, roots of five lines, three trunk inverters at the pin
     - 2.601
     - 2.163
     - 1.753
   * - No trunk level, roots of eight lines at the pin inverter
     - 2.678
     - 2.227
     - 1.487
   * - Four inverters on lines over 1.8 mm
     - 2.692
     - not read
     - 1.486
   * - All hubs ``clkinv_16``
     - 2.607
     - 2.126
     - 1.492
   * - Tighter hub, leaf or tap slew targets
     - 2.541 to 2.588
     - 2.065 to 2.080
     - 1.492 to 1.495

Every load added to the clk_core pin's net moves the whole tree, the DAC
registers with it, because the pin is driven through the board's clock
buffer. A trunk of fan-out three is the fastest way to reach the tree's 71
lines. Only the latest sink counts for the DAC window, however, and the mean
may rise as long as the DAC registers stay within 0.5 ns of it. Lines chosen
by length moved the latest sink by at most 0.07 ns, because a line's length
does not tell how late its sinks are. The express pair therefore takes the
lines whose sinks are measured latest.

With the changes up to run 036 the DAC registers were placed at 1.86 ns at
ss, where the launch left -0.04 ns at 9.09 ns before routing. Routing added
0.165 ns to the latest sink, the DAC outputs missed by 0.188 ns at 9.09 ns,
and the clock report's clk_core skew at ss came to 0.680 ns, above the 0.6
ns target at both grades (run 036).

The two changes added after run 036 give the layout of run 037. There the
latest sink routes at 2.539 ns, the DAC registers at 2.039 to 2.054 ns, and
skew at ss is 0.500 ns. The worst output's launch takes 1.022 ns, 0.183 ns
less than on run 036's layout, but the window took that gain: the outputs
keep 0.133 ns at 10 ns and miss by 0.187 ns at 9.09 ns. For the 110 MHz
grade, L + X must fit 2.88 ns while L stays within 0.6 ns of the latest
sink, so the latest sink must come by 3.48 - X, about 2.46 ns with X at
1.02 ns. That is 0.08 ns earlier than built with no margin for skew, and
about 0.2 ns earlier with the margin that routing needs. The launch cannot
give it: of the scan flip-flops with reset, ``sdfrtp_1`` beside a ``buf_6``
is the fastest pair for this load (``make dac-launch-cells`` times
``sdfrtp_1``, ``_2`` and ``_4`` with ``buf_2`` to ``buf_12`` from the ss
Liberty alone, 0.972 to 1.256 ns, run 037), and a port needs its buffer.
Fixing the load buffer beside each port buffer would take about 0.027 ns
from X by the same timing with 14 fF in place of 30 fF on the port (run
039). The 110 MHz grade
therefore stays open with this miss, and the 100 MHz configuration passes
on the same layout.

The sign-off command's power check runs the testbench's workload at the
signed-off period of clk_core, and the bench takes that period as
``+period_ns``. The 110 MHz configuration therefore runs the workload at
9.09 ns, and its ``power`` figure is the block's power on the sustained
workload at 110 MHz, with IR drop at that power (run 037). An earlier
version of this section said that the bench sets its own 10 ns clock, so
that the figure would be that of 100 MHz; sign-off's power check failed on
that workload. The 100 MHz configuration keeps the goal of at most 170 mW,
and the 110 MHz grade has no power goal.

Decisions
---------

- One flat level. About 90,000 cells fit one sign-off level on this machine,
  and one clk_core tree is needed for the DAC budget and for balanced SRAM
  clock pins.
- Both store ports on clk_core. The echo crossing is a small FIFO ahead of the
  store, and the macros take no part in any crossing.
- Scan chains per domain. No chain link joins two trees in ``shift``.
- Channel synthesis in the east band beside the summation. The read channels
  stay sparse around their 128 read data pins, and most clk_core registers
  sit near the clock pin.
- The loop compares returned with transmitted statistics, over windows offset
  by the loop delay. It follows the targets' own angles and needs no delay
  line.

Frame marker
------------

``dac_tx`` delays the microsecond step through a 12-stage shift register
``frame_delay`` and drives ``dac_frame`` from its last stage, so that
``dac_frame`` is 1 in every cycle ``n`` in which ``u(n - 13)`` was 0 and 0 in
cycles 0 to 12 after a core reset (Interface, section Core timing). The DAC
interface loads its sample counter on ``dac_frame`` and counts from the
following cycle, so the marker stands in the cycle before the first output
sample of each microsecond.

History: releases 1.0 to 1.2 marked the first output sample itself, 14 cycles
after ``u`` was 0. Release 1.3 moved the marker one cycle earlier by a
metal-only ECO on the routed layout of release 1.2, which left the thirteenth
stage in place with no load. Release 2.0 carries the frame lead in its
sources, and the shift register has 12 stages.
