Interface
=========

This page specifies what you see at the ports and registers of ``rtg``. It is
the reference for the testbench and the reference model. Signal values are
two's complement unless a table says unsigned. ``>>>`` is an arithmetic shift
right (rounding toward minus infinity), ``sat16`` clamps to -32768..32767 and
``sat12`` to -2048..2047.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - 100 or 110 MHz core clock, by speed grade
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``dac_data``
     - out
     - 96
     - clk_core
     - Sum, azimuth and elevation samples
   * - ``dac_frame``
     - out
     - 1
     - clk_core
     - Microsecond marker
   * - ``dac_sync``
     - in
     - 1
     - clk_core
     - Microsecond restart
   * - ``clk_echo``
     - in
     - 1
     -
     - 100 or 110 MHz clock forwarded by the echo ADC
   * - ``rst_echo_n``
     - in
     - 1
     - async
     - Echo reset, active low
   * - ``echo_data``
     - in
     - 24
     - clk_echo
     - Echo sample, I in [11:0], Q in [23:12]
   * - ``echo_pulse``
     - in
     - 1
     - clk_echo
     - Pulse-present flag
   * - ``clk_cal``
     - in
     - 1
     -
     - 100 or 110 MHz clock forwarded by the calibration receiver
   * - ``rst_cal_n``
     - in
     - 1
     - async
     - Calibration reset, active low
   * - ``cal_data``
     - in
     - 72
     - clk_cal
     - Returned sum, azimuth and elevation samples
   * - ``clk_ring``
     - in
     - 1
     -
     - 25 MHz register ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - clk_ring
     - Ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - clk_ring
     - Ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk_shift
     - Scan chains; ``scan_out`` is 0 in the RTL

The parameter ``TARGETS`` (2 to 5, default 4) sets the number of targets. The
parameter ``RING_NODE`` (default ``8'h12``) is the node address on the ring.

Sample words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Field
   * - ``dac_data``
     - [15:0], [31:16]
     - Sum channel, I and Q
   * -
     - [47:32], [63:48]
     - Azimuth difference channel, I and Q
   * -
     - [79:64], [95:80]
     - Elevation difference channel, I and Q
   * - ``cal_data``
     - [11:0], [23:12]
     - Returned sum channel, I and Q
   * -
     - [35:24], [47:36]
     - Returned azimuth channel, I and Q
   * -
     - [59:48], [71:60]
     - Returned elevation channel, I and Q

Core timing
-----------

Core cycle 0 is the period after the second rising edge of ``clk_core`` at
which ``rst_core_n`` is sampled high, and cycle ``n`` follows ``n`` edges
later. Every figure below counts in these cycles. A core cycle is 10 ns at
the 100 MHz grade and 9.09 ns at the 110 MHz grade, and the two grades
behave alike cycle for cycle.

Microsecond counter
~~~~~~~~~~~~~~~~~~~

The microsecond counter ``u`` is 0 in cycle 0 and counts 0 to 99 and round
again. A microsecond of the design is thus 100 core cycles, which is 1 us at
100 MHz and 0.909 us at 110 MHz. A rising edge of ``dac_sync`` (0 on the pin
in cycle ``n - 1`` and 1 in cycle ``n``) makes ``u`` 0 in cycle ``n + 2``,
because the pin is registered before the edge is found. Holding ``dac_sync``
high has no further effect. Rising edges of ``dac_sync`` must be at least
100 cycles apart.

``dac_frame`` is 1 in every cycle ``n`` in which ``u(n - 13)`` was 0, so it
marks the cycle before the first output sample of each microsecond. It is 0 in
cycles 0 to 12.

Every microsecond, in the cycle where ``u`` is 0, each target's trajectory
registers take one step (see `Trajectory`_). Table lookups use the cycles where
``u`` is 1 to 15. Ring accesses execute only in cycles where ``u`` is 16 to
99, so a ring write never meets a step or a lookup.

Capture
~~~~~~~

``echo_pulse`` and ``echo_data`` are registered on ``clk_echo``. A pulse
starts with the first sample whose ``echo_pulse`` is 1 after a sample whose
``echo_pulse`` was 0, both taken while the echo and core links are up (see
`Resets`_). It holds that sample and every following sample with
``echo_pulse`` at 1, up to 1,024 samples. A pulse ends when ``echo_pulse``
falls or at its 1,024th sample. Samples after the 1,024th are ignored until
``echo_pulse`` falls and rises again.

The samples cross into ``clk_core`` through an 8-word FIFO, followed by an
end word when ``echo_pulse`` falls before the 1,024th sample. The core starts
a capture once the FIFO holds the pulse's first two words, and from then on
writes one word in every cycle, so the writes never pause within a pulse at
any clock tolerance allowed here. The cycle in which sample 0 is written is
the capture's start cycle ``T``, and word ``k`` is written in cycle ``T + k``.
From the echo pin to the write of a sample takes at most 8 core cycles,
depending on the phase of the two clocks. When both clocks run at the same
period with each rising edge of ``clk_echo`` 2 ns to 8 ns after a rising
edge ``e`` of ``clk_core``, a sample taken at that ``clk_echo`` edge is
written in core cycle ``e + 7``.

A capture writes word ``k`` at store address ``k`` of every target whose
enable bit is set in ``CONTROL`` in cycle ``T``. A pulse of ``n`` samples
shorter than 1,024 writes its end word at address ``n``. The store word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - I
   * - [23:12]
     - Q
   * - [24]
     - End marker (no sample; I and Q are 0)
   * - [31:25]
     - 0

In cycle ``T`` each enabled target also queues a replay due at
``T + R``, where ``R`` is the integer part of its ``RANGE`` register in cycle
``T``, raised to 2 if smaller. ``R`` is at most 131,071 cycles (17 integer
bits), which is 1.31 ms at 100 MHz and 1.19 ms at 110 MHz. Cycle numbers for
due times are kept modulo 2\ :sup:`20`. A target's queue has 8 entries. If
it is full, the replay is not queued and the target's ``QUEUE_OVERFLOWS``
counter counts one. An entry that falls due in cycle ``T`` leaves its place
free for this capture.

Replay
~~~~~~

Every queue entry is compared with the cycle number in every cycle, so entries
fall due in the order of their due times, whatever order they were queued in.
An entry is freed in the cycle it falls due. When an entry falls due in
cycle ``D`` and the target is not replaying, a replay starts: it reads store
address ``k`` in cycle ``D + k``, from 0 upwards, until it has read an end
word or address 1,023. The target is replaying up to and including the cycle
in which it reads the end word or address 1,023, and an entry that falls due
in the next cycle starts a replay. If ``D`` is the start cycle of a capture that writes
this target's store, the replay starts in cycle ``D + 1`` instead, reads
address ``k`` in cycle ``D + 1 + k`` and sends the new pulse, so that a read
and a write never meet on one address in one cycle. The store holds a valid
pulse from cycle ``T`` on, so this replay is sent even if the store held none
before. An entry that falls due while the target is
replaying, or while its store holds no valid pulse, is freed without a replay
and counts in ``REPLAY_DROPS``. ``REPLAYS`` counts the replays started.

Because the capture writes address ``k`` in cycle ``T + k`` and a replay due
at ``T + R`` with ``R`` at least 2 reads it in cycle ``T + R + k``, a replay
that starts after its own capture started never reads an address that the
capture has not yet written. A replay reads what the store holds when it
reaches each address. A capture that starts before a replay therefore writes
every address ahead of the read, and one that starts during a replay writes
behind it, so each replay sends exactly one pulse, the newest one at its
start.

The sample that a replay reads in cycle ``D + k`` reaches ``dac_data`` in
cycle ``D + k + 14``. An end word sends no sample. Between replays the
target sends zero on all three channels.

Doppler rotation
~~~~~~~~~~~~~~~~

Each target has a 24-bit phase accumulator ``phi``, 0 in cycle 0, with
``phi(n + 1) = phi(n) + DOPPLER(n)`` modulo 2\ :sup:`24`, where
``DOPPLER(n)`` is the register's value in cycle ``n``. It runs whether the
target replays or not. The stored sample ``x`` read in cycle ``D + k`` is
rotated with ``i = phi(D + k + 2)[23:14]``::

    c = floor(2047 * cos(2 * pi * i / 1024) + 0.5)
    s = floor(2047 * sin(2 * pi * i / 1024) + 0.5)
    r.I = (x.I * c - x.Q * s) >>> 8
    r.Q = (x.I * s + x.Q * c) >>> 8

Channel synthesis
~~~~~~~~~~~~~~~~~

Each target holds a sum gain ``cs`` (12 bits, 0 to 2,032) and two complex
ratios ``ca`` and ``ce`` (12 bits each part), loaded for every target in the
cycle where ``u`` is 16 (see `Trajectory`_). A rotated sample ``r`` that
leaves the rotator in cycle ``m = D + k + 5`` uses the values held in cycle
``m``::

    sum.I = sat16((r.I * cs) >>> 11)
    sum.Q = sat16((r.Q * cs) >>> 11)
    az.I  = sat16((r.I * ca.I - r.Q * ca.Q) >>> 11)
    az.Q  = sat16((r.I * ca.Q + r.Q * ca.I) >>> 11)

and ``el`` as ``az`` with ``ce``. A target that is blanked in cycle ``m``
sends zero on all three channels.

Summation and trim
~~~~~~~~~~~~~~~~~~

Each channel is summed over the targets, each part saturated with ``sat16``
(the sum of all targets, then one saturation). Each summed channel ``y`` is
multiplied by its trim coefficient ``k`` (24 bits each part, 2\ :sup:`22`
is 1.0), using ``K = k >>> 8``::

    out.I = sat16((y.I * K.I - y.Q * K.Q) >>> 14)
    out.Q = sat16((y.I * K.Q + y.Q * K.I) >>> 14)

The coefficient used is the one held in cycle ``D + k + 10``, the cycle in
which the summed sample leaves the summation. ``dac_data`` carries ``out``
for all three channels four cycles later. Echo pin to ``dac_data`` therefore
takes at most ``R + 22`` core cycles, the most that the requirements allow.

Trajectory
----------

Each target has these registers (see `Register map`_). In the cycle where
``u`` is 0 they take one step, and hold the stepped values from the next
cycle:

- ``RANGE`` += ``RANGE_RATE`` (32 bits, modulo 2\ :sup:`32`)
- ``DOPPLER`` += ``DOPPLER_RATE`` (24 bits, modulo 2\ :sup:`24`)
- ``AZIMUTH`` += ``AZIMUTH_RATE``, ``ELEVATION`` += ``ELEVATION_RATE`` (16
  bits, modulo 2\ :sup:`16`)

Then each target's azimuth and elevation tables are read at ``AZIMUTH[15:8]``
and ``ELEVATION[15:8]`` of the stepped values. A table entry holds a complex
ratio ``a`` (12 bits each part, 1,024 is 1.0) and a pattern gain ``g``
(unsigned, 256 is 1.0). From the azimuth entry ``(aa, ga)`` and the
elevation entry ``(ae, ge)``::

    G  = ga * ge                          (16 bits, unsigned)
    cs = G >> 5
    ca = sat12((cs * aa.I) >>> 10), sat12((cs * aa.Q) >>> 10)
    ce = sat12((cs * ae.I) >>> 10), sat12((cs * ae.Q) >>> 10)
    blanked = G < BLANK_THRESHOLD

The new ``cs``, ``ca``, ``ce``, ``blanked`` and ``GAIN`` (``G``) of every
target take effect in the cycle where ``u`` is 16. After reset they are 0,
and a target is blanked, until the first microsecond has passed cycle 16.

Alignment loop
--------------

The loop keeps the three analog channels of the DAC port phase-coherent. The
calibration receiver returns the three channels on ``cal_data``. After the
crossing, one returned sample ``t'`` per channel is taken in every core cycle.
The transmitted sample ``t`` of each channel is the summed channel before the
trim, shifted to 12 bits (``y >>> 4``). ``LOOP_DELAY`` (``L``) is the loop
delay in core cycles from a summed sample to its return after the crossing,
which the host measures and programs. It includes the trim and DAC registers
(4 cycles), the analog loop, and the calibration pin register and FIFO.
These take 5 to 9 cycles between them, counted from the core cycle in which
the ``clk_cal`` edge that registers ``cal_data`` falls to the cycle in which
the word is taken as ``t'``. The figure depends on the FIFO's fill and is
free within that range. The loop needs ``L`` only to within a few cycles,
because each set's products are formed from one word.

Statistics
~~~~~~~~~~

While ``LOOP_ENABLE`` is 1 the correlator runs windows of ``W = 2^N``
cycles, ``N`` from ``LOOP_CONFIG``. Over window ``j``, which starts in cycle
``S_j``, it accumulates the transmitted set over cycles ``S_j`` to
``S_j + W - 1`` and the returned set over cycles ``S_j + L`` to
``S_j + L + W - 1``::

    P   = sum(|t.sum|^2)              P'   = sum(|t'.sum|^2)
    Ca  = sum(t.az * conj(t.sum))     Ca'  = sum(t'.az * conj(t'.sum))
    Ce  = sum(t.el * conj(t.sum))     Ce'  = sum(t'.el * conj(t'.sum))

``S_0`` is the fourth cycle after ``LOOP_ENABLE`` becomes 1 and
``S_(j+1) = S_j + W``. All sums start from zero when the loop is enabled, so
no statistic survives a disable. An update under way when ``LOOP_ENABLE`` is
cleared still lands, and a window that ends in the cycle of the clearing may
or may not update. A window is invalid, and makes no update, if the
calibration link was down in any cycle of its returned part, or if ``P`` is
below ``POWER_THRESHOLD * 256``. ``N`` and ``L`` are taken when the loop is
enabled, so a change to them takes effect at the next enable. ``STEP`` and
``POWER_THRESHOLD`` are read at each update.

Update
~~~~~~

Within 64 cycles after the returned part of a valid window ends, each
coefficient moves by at most one step ``d = 2^STEP`` in each part. A ring
write to ``STEP``, ``POWER_THRESHOLD`` or a coefficient within those 64
cycles may reach some parts of the update and not others, and which it
reaches is free. ``norm``
shifts a set of integers right (``>>>``) by the smallest amount that puts
every member in -32768..32767. The transmitted set ``P, Ca, Ce`` is
normalized together, as is the returned set, giving ``p, ca, ce`` and
``p', ca', ce'``.

Sum channel, from the exact sums: if ``P > P'`` the sum coefficient moves
outward by ``d`` in each part that is not zero (each part moves by
``d * sign(part)``), if ``P < P'`` inward by the same, and otherwise not at
all.

Each difference channel with ``|c.I| + |c.Q| >= p >> 4``, where ``c`` is its
normalized transmitted product::

    X = norm(c * p' - c' * p)
    Y = norm(X * conj(c'))
    Z = Y * (k >>> 8)
    k.I += d * sign(Z.I)
    k.Q += d * sign(Z.Q)

Each coefficient part saturates at -2\ :sup:`23` and 2\ :sup:`23` - 1. A
difference channel whose transmitted ratio is smaller holds.

With ``u`` the ratio of the difference channel's loop gain to the sum
channel's, ``Z`` is a positive multiple of ``(1 - u) * conj(u) * k``, so each
update moves ``u`` toward 1 within 45 degrees, whatever the target's angle or
the loop's phase. The loop converges from phase errors up to 170 degrees
either way and from any gain error whose converged coefficient lies inside the
24-bit range and keeps the trimmed channels below saturation. It then dithers
about the converged value by a few steps (up to 3 in the model's trials of
1,500 windows), because each sum update moves the difference channels' aim. At 180 degrees a difference coefficient can walk to zero, where its
returned channel and so ``Z`` vanish, and it stays there until the host writes
it. ``LOOP_UPDATES`` counts the valid windows.

Register ring
-------------

The ring carries frames of 8 bytes, each with ``ring_in_valid`` at 1. The
first valid byte after a cycle with ``ring_in_valid`` at 0 is byte 0, and
after byte 7 the next valid byte starts a new frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Reply
   * - 0
     - Node address
     - As received
   * - 1
     - Bit 0: 1 write, 0 read; bit 7: 0
     - Bit 7: 1 if accepted; other bits as received
   * - 2, 3
     - Register word address, high byte first
     - As received
   * - 4 to 7
     - Write data, most significant byte first
     - Read data if an accepted read, otherwise as received

Every byte, with its valid bit, leaves on ``ring_out_data`` and
``ring_out_valid`` exactly 24 ring cycles after it arrived. A frame whose byte
0 is not ``RING_NODE``, or that is cut short, passes through unchanged. A
complete frame for this node is executed: the access is passed to the core in
the ring cycle after byte 7 arrives, and its reply leaves in the same frame.
The access executes in the first core cycle in which ``u`` is 16 to 99 that
begins 4 to 6 core cycles after the end of the ring cycle in which it was
passed to the core.

A frame is not accepted, and nothing is executed, if the core link is down
when byte 7 arrives. A frame that starts less than 15 bytes after the previous
frame for this node may also be refused, so frames for this node must start at
least 15 bytes apart. An access has finished no earlier than the ring cycle
that begins 2 ring cycles after the end of the core cycle in which it executes,
and no later than the ring cycle that begins 5 ring cycles after that end or,
if that is later, 22 ring cycles after byte 7 of the previous frame for this
node arrived. An access that has not finished when reply byte 1 leaves is
marked not accepted (this needs ``dac_sync`` edges closer than 100 cycles, or a
core reset during the access).
While ``rst_ring_n`` is low ``ring_out_valid`` is 0. ``ring_out_data`` is
defined only while ``ring_out_valid`` is 1, and may be unknown after power-up
until the first byte passes. The node takes bytes
again from the second ring cycle after ``rst_ring_n`` rises, so
``ring_out_valid`` stays 0 for 26 ring cycles after the reset. The first byte
that it takes then is byte 0 of a frame, whatever was on the pins before.

Register map
------------

Addresses are word addresses. Reads of unused addresses and unused bits
return 0, and writes to them, or to read-only registers, are ignored. Both are
accepted. A ring write executed in cycle ``n`` holds its new value from cycle
``n + 1``. A ring read executed in cycle ``n`` returns the register's value in
cycle ``n``, and a read of ``STATUS`` its value in cycle ``n + 1``. Counters
count up to 65,535 and stay there. Every register returns
to its default on a core reset. Fields are right-aligned. ``RANGE_RATE``,
``DOPPLER``, ``DOPPLER_RATE``, ``AZIMUTH_RATE``, ``ELEVATION_RATE`` and the
trim coefficients are signed and read back sign-extended to 32 bits. Every
other field, ``RANGE``, ``AZIMUTH``, ``ELEVATION`` and ``BLANK_THRESHOLD``
among them, is unsigned.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Default
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 31:0
     - 0x52544700 + TARGETS
     - Block identity
   * - 0x0001
     - ``STATUS``
     - RO
     - 1:0
     - 0
     - Bit 0 echo link up, bit 1 calibration link up
   * - 0x0002
     - ``CONTROL``
     - RW
     - 8:0
     - 0
     - Bits [TARGETS-1:0] target enable, bit 8 ``LOOP_ENABLE``
   * - 0x0003
     - ``BLANK_THRESHOLD``
     - RW
     - 15:0
     - 0
     - Blanking threshold for ``G``
   * - 0x0004
     - ``LOOP_DELAY``
     - RW
     - 9:0
     - 0
     - ``L``, core cycles
   * - 0x0005
     - ``LOOP_CONFIG``
     - RW
     - 7:0
     - 0x8C
     - [3:0] ``N`` (10 to 15; smaller acts as 10), [7:4] ``STEP``
   * - 0x0006
     - ``POWER_THRESHOLD``
     - RW
     - 31:0
     - 0x1000
     - Least ``P / 256`` for an update
   * - 0x0007
     - ``LOOP_UPDATES``
     - RO
     - 15:0
     - 0
     - Valid windows
   * - 0x0008, 0x0009
     - ``TRIM_SUM_I``, ``TRIM_SUM_Q``
     - RW
     - 23:0
     - 0x400000, 0
     - Sum trim coefficient
   * - 0x000A, 0x000B
     - ``TRIM_AZ_I``, ``TRIM_AZ_Q``
     - RW
     - 23:0
     - 0x400000, 0
     - Azimuth trim coefficient
   * - 0x000C, 0x000D
     - ``TRIM_EL_I``, ``TRIM_EL_Q``
     - RW
     - 23:0
     - 0x400000, 0
     - Elevation trim coefficient
   * - 0x0010
     - ``CAL_DROPS``
     - RO
     - 15:0
     - 0
     - Returned words dropped by the crossing
   * - 0x0011
     - ``CAL_REPEATS``
     - RO
     - 15:0
     - 0
     - Returned words repeated by the crossing
   * - 0x0012
     - ``CAPTURES``
     - RO
     - 15:0
     - 0
     - Captures completed
   * - 0x0013
     - ``DISCARDS``
     - RO
     - 15:0
     - 0
     - Captures discarded
   * - 0x0100 + 16t
     - ``RANGE``
     - RW
     - 31:0
     - 0
     - Range delay, core cycles, 15 fraction bits
   * - 0x0101 + 16t
     - ``RANGE_RATE``
     - RW
     - 31:0
     - 0
     - Signed step of ``RANGE`` per microsecond
   * - 0x0102 + 16t
     - ``DOPPLER``
     - RW
     - 23:0
     - 0
     - Signed phase step per core cycle, 2\ :sup:`24` a turn
   * - 0x0103 + 16t
     - ``DOPPLER_RATE``
     - RW
     - 23:0
     - 0
     - Signed step of ``DOPPLER`` per microsecond
   * - 0x0104 + 16t
     - ``AZIMUTH``
     - RW
     - 15:0
     - 0
     - Azimuth, table index in [15:8]
   * - 0x0105 + 16t
     - ``AZIMUTH_RATE``
     - RW
     - 15:0
     - 0
     - Signed step per microsecond
   * - 0x0106 + 16t
     - ``ELEVATION``
     - RW
     - 15:0
     - 0
     - Elevation, table index in [15:8]
   * - 0x0107 + 16t
     - ``ELEVATION_RATE``
     - RW
     - 15:0
     - 0
     - Signed step per microsecond
   * - 0x0108 + 16t
     - ``QUEUE_OVERFLOWS``
     - RO
     - 15:0
     - 0
     - Replays not queued
   * - 0x0109 + 16t
     - ``REPLAY_DROPS``
     - RO
     - 15:0
     - 0
     - Due entries freed without a replay
   * - 0x010A + 16t
     - ``REPLAYS``
     - RO
     - 15:0
     - 0
     - Replays started
   * - 0x010B + 16t
     - ``GAIN``
     - RO
     - 15:0
     - 0
     - Current ``G``
   * - 0x1000 + i
     - Azimuth table
     - RW
     - 31:0
     - (memory)
     - Entry ``i`` (0 to 255)
   * - 0x1100 + i
     - Elevation table
     - RW
     - 31:0
     - (memory)
     - Entry ``i`` (0 to 255)

``t`` is the target number, 0 to ``TARGETS - 1``. The unsigned ``STEP``
field gives steps of 1 to 32,768 coefficient units. A table entry holds the
ratio's I in [11:0], its Q in [23:12] and the pattern gain in [31:24]. The
tables are memories: a core reset leaves them as they are, and they hold no
defined value after power-up until written.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Capture write and replay read of one store address in one cycle
     - Cannot happen: a replay of the running capture trails it by at least
       2 cycles, a replay that started earlier is ahead of it, and a replay due
       in the capture's start cycle starts one cycle late.
   * - Ring access to a table and a lookup of the same table
     - Cannot meet: lookups use cycles 1 to 15 of the microsecond and ring
       accesses cycles 16 to 99.
   * - Ring write to a trajectory register and the step
     - Cannot meet: the step is in cycle 0. A write lands between two steps,
       and the next step adds the rate to the written value.
   * - Ring write to a trim coefficient and a loop update in one cycle
     - The write wins and that update of that part is lost.
   * - Ring read of a trim coefficient during updates
     - Each part is read in one cycle, and an update can land between the
       reads of I and Q. ``LOOP_UPDATES`` counts a valid window as its update
       starts, and the parts land within the next 64 cycles. Equal counts read
       before I and after Q therefore show a whole pair when the frame that
       reads I starts at least 25 bytes after the one that reads the first
       count, which puts at least 64 cycles between the two reads at both
       grades.
   * - Capture when a target's queue is full
     - Not queued for that target, and ``QUEUE_OVERFLOWS`` counts it. The store is
       still written.
   * - Queue entry due during a replay of that target
     - Freed and counted in ``REPLAY_DROPS``.
   * - Two entries due in one cycle
     - One replay starts and the other entry counts in ``REPLAY_DROPS``.
   * - Pulse longer than 1,024 samples
     - The first 1,024 are captured with no end word, and the rest are
       ignored.
   * - Frame for this node while an access is in flight
     - Not accepted and not executed.

Clock tolerance
~~~~~~~~~~~~~~~

``clk_echo`` and ``clk_cal`` may differ from ``clk_core`` by up to 200 ppm
either way. The echo FIFO is written only inside a pulse of at most 1,024
samples, so it drains between pulses. Over one pulse the echo clock gains or
loses at most 0.2 cycles, which the second buffered word covers, so a capture
never pauses. An echo clock outside this tolerance can run the FIFO empty
within a pulse, which discards the capture as below and ignores the rest of
the pulse until ``echo_pulse`` rises again. It can also run the FIFO full,
which loses samples and can later discard the capture.

The calibration FIFO is an elastic buffer of 8 words. The core starts reading
once it sees 2 words through its pointer synchronizer, when the buffer holds
4 to 6, and then reads one word in every cycle. When it is empty the core
repeats the last word and ``CAL_REPEATS`` counts one. When it is full a new
word is dropped and ``CAL_DROPS`` counts one, when the word after it is read.
At 200 ppm a slip happens once in 5,000 cycles, after a first one that comes
5,000 to 15,000 cycles after the link comes up. The returned samples are 0
from the link coming up until the core first reads the FIFO, and
``CAL_DROPS`` and ``CAL_REPEATS`` count only while the link is up.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released on its own clock after two edges. While ``test_mode`` is 1 every reset
comes straight from its pin. A reset of any width reaches the other side of
each crossing: neither side of a crossing leaves its reset state until it has
seen the other side's reset through a synchronizer and its acknowledgement
has returned. A link is up when both sides are out of reset and have seen
each other. It comes up within 11 cycles of the slower of its two clocks after
the later of its two resets ends. While a link is down its crossing holds
nothing on either side and accepts no transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside its domain
     - Seen elsewhere
   * - ``rst_core_n``
     - Registers to defaults, queues empty, stores hold no valid pulse,
       ``dac_data`` and ``dac_frame`` 0, ``phi`` and ``u`` restart with the
       core cycle count
     - Echo and calibration links down. Ring frames for this node whose byte
       7 arrives while the core link is down, or whose access the reset cuts
       short, leave not accepted. An access that finished before the reset
       keeps its reply, accepted and with its read data.
   * - ``rst_echo_n``
     - Echo registers and FIFO empty
     - Echo link down. A capture in progress is discarded and writes its end
       word within 8 core cycles of the assertion. The next capture needs a
       new rising edge of ``echo_pulse``.
   * - ``rst_cal_n``
     - Calibration registers and FIFO empty
     - Calibration link down. Returned samples are 0, and windows that
       overlap it are invalid.
   * - ``rst_ring_n``
     - Ring pipeline empty, ``ring_out_valid`` 0
     - An access that reached the core finishes there, and one handed over
       in the last ring cycle before the reset may be cancelled. No reply is
       sent.

A discarded capture writes an end word at the next address in the cycle
after its last written word, so a replay that trails it stops there. Each
store that the capture wrote holds no valid pulse from the cycle after that
end word until the next capture starts, and an entry that falls due meanwhile
is freed and counted in ``REPLAY_DROPS``. An entry that falls due in the end
word's own cycle replays the words before it. The
entry that the discarded capture queued is removed without a count, and
``DISCARDS`` counts one.

No port accepts a transfer while the logic behind it is in reset: the first
sample taken after ``rst_echo_n`` ends belongs to a pulse whose rising edge is
seen after both links are up, and the first ring frame accepted after
``rst_core_n`` ends is one whose byte 7 arrives once the core link is up.
