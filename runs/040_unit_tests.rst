Run 040: unit tests for two surviving mutants
=============================================

Sign-off's mutant draw leaves three mutants that the locked bench does not
kill. The queue-depth test killed the one in the due-time queue's free-slot
search (run 032). The other two had no test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
   * - The low limit of ``saturate`` returns ``16'h8001``
     - ``rtl/target_synth.sv``, the logic of ``u_target[0].u_synth.azimuth_i``
   * - ``pending`` is left out of the ring reset
     - ``rtl/ring_bridge.sv``

Two unit testbenches now run outside sign-off (``make unit-test``, commit
``dfb95c3``). The target synthesizer's bench computes every channel output
from its own model of the channel synthesis and checks all six outputs
three cycles later, over full-scale samples that drive the outputs to both
limits. The ring bridge's bench serves the core side with a register model
and checks each access's ``done``, its write or read data and ``ready``,
through a power-up reset and a ring reset during an access.

``make unit-self-check`` applies each mutant to a copy of the RTL, requires
exactly one line to change, and requires the bench to fail:

.. code-block:: text

   units: target_synth: FAIL: az.I of sample 14 (full scale, r = 30000, -30000) is 8001 (-32767), expected 8000 (-32768)
   units: target_synth: exit 0, units: target_synth FAIL, 9 of 234 checks failed, 0 s
   units: ring_bridge: FAIL: ready after the power-up reset (ready after 8 ring cycles, limit 8)
   units: ring_bridge: FAIL: done never unknown out of reset (6 cycles)
   units: ring_bridge: exit 0, units: ring_bridge FAIL, 2 of 2 checks failed, 0 s
   units: self-check: PASS, each faulty copy was caught

On the RTL both benches pass (234 and 29 checks). The run script was seen
to fail on a missing bench, on a simulator that gives no verdict and on a
time-out.

What this does not show:

- The ``pending`` mutant is caught as an unknown ``ready`` after power-up.
  The reset during an access catches it only while ``reply_hold`` is held
  through the reset. In the block the ring node's reset sets
  ``reply_hold`` low, so at the block's ports the change seems harmless.
- The block's samples and ratios do not appear to drive the channel
  outputs to the low limit. This rests on a reading of the arithmetic, not
  on a proof, and the unit bench therefore drives full-scale samples into
  the unit directly.
- The benches model the link and the core with fixed delays, not with the
  block's own handshake.

CI passed its 19 steps in a clean clone of ``fe02859`` in 12 minutes
(``runs/signoff/040_ci.txt``).
