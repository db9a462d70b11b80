Run 029: release 1.3 under the release bars, and CI
===================================================

Run 027 signed off the frame lead ECO with ``--record``, which wrote the
configuration's figures for the first time, so its ``record`` check had
nothing to compare. Once those figures were committed (commit ``cfdd12f``),
a clean clone of that commit ran ``make signoff-frame-lead
SIGNOFF_OPTIONS=--release`` in 55 minutes. It rebuilt release 1.2, the
patched sources, the ECO and its views, and the sign-off command gave
``SIGNOFF PASS rtg_frame_lead: 31 passed`` under its release bars, this time
with the ``record`` check comparing all 19 figures. Every project check
passed on the ECO layout. The finished DEF is byte-identical to run 027's
(MD5 ``ab82e9052ee7a487348e4a9edbbc4641``), so the figures are run 027's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 029
   * - Verdict
     - ``SIGNOFF PASS rtg_frame_lead: 30 passed`` (record not compared)
     - ``SIGNOFF PASS rtg_frame_lead: 31 passed``, release bars
   * - Setup, hold
     - +0.100 ns, +0.132 ns
     - +0.100 ns, +0.132 ns
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 3
     - 0, 0, 0, 0; 3
   * - Project checks
     - all passed
     - all passed

Release 1.3 is therefore commit ``cfdd12f``.

The excerpt is ``runs/signoff/029_release_1_3_signoff.txt``.

CI
--

``.ci/run`` with an empty home folder, which runs ``make ci``, passed in a
clean clone of ``cfdd12f`` in 14.8 minutes, with 13 steps. The three new
steps build the frame lead ECO after the base flow (204 s, from applying the
patches to the routed ECO), prove its netlist equal to the patched RTL (39 s)
and run the sign-off command's design and bench checks on the ECO's
configuration (18 s). Outside the project's folder the ``lock`` check has
no locked files to compare and reads not applicable. The excerpt is
``runs/signoff/029_ci.txt``.
