Run 010: mutants
================

Sign-off's mutant check on the RTL of commit ``68b5a37`` with the bench of
``a78d18d`` caught 25 of 30 mutants over all modules, one short of the 85%
bar, and 16 of 20 in control logic. The survivors showed untested behaviour:
no run filled a queue to exactly eight places, none wrote the stores outside a
capture and replayed an old pulse afterwards, and none made the loop's
direction hang on a low bit of the returned data.

The cases then gained every target's queue filled to eight and refilled while
full, a capture for no target followed by a replay of the older pulse, a
discarded capture checked as a prefix of the model's replay, and a weak return
near boresight in ``loop_toggle`` (commit ``333c3a8``). The check then caught
27 of 30 and 20 of 20 (``signoff run signoff/rtg.toml --only mutants``, 178 s),
and run 009's whole sign-off passed it again.

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Bench of ``a78d18d``
     - Bench of ``333c3a8``
   * - Over all modules (bar 26 of 30)
     - 25 of 30
     - 27 of 30
   * - In control logic (bar 14 of 20)
     - 16 of 20
     - 20 of 20

Three mutants survive, and no test can reach them:

- the negative limit of ``sat16`` in target 0's azimuth channel: with 12-bit
  samples, the 2,047-scaled sine table and 12-bit ratios the channel reaches
  -32,752 at the least, so the limit's low bit never shows;
- ``ring_bridge``'s ``pending`` without its reset: the two-edge release of
  the ring reset clears it on the first edge, since the core's ready flag is
  still held in reset;
- a target synthesis valid bit without its reset: it feeds only a reset
  output valid and the clock gate's enable, which opens during the core reset
  and clears it.
