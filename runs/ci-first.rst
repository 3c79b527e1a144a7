First run of CI from a clean clone
==================================

``.ci/run`` ran in a fresh clone of the repository with an empty ``HOME``
and 4 threads, with the 40-entry probe queue in the RTL. It took 22 minutes
and ended::

   ci: 9 passed, 2 failed
   failed steps: early-top netlist

Two steps failed on faults of the make rules, not of the design:

* ``early-top``: the top's early sign-off reads the partition's typical
  view, which no target that CI calls had built (``there is no file
  build/tfe_pipe/abstract/tfe_pipe_typ.lib``). The top's placement target
  now builds every corner's view.
* ``netlist``: the planted stuck bit was never simulated, because the MBIST
  check named both of its netlist copies after their source file, and the
  routed netlists of both levels share one name. The copies now have names of
  their own.

The top also placed at -0.98 ns, worse than in the earlier runs::

   u_strip.u_arbiter.lookup_line[25] ... u_strip.u_table.result_slot[7]
   -0.98   slack (VIOLATED)

Setup repair had brought the placement to 0 ns, and the scan chains stitched
after it, with the repair of slew and load and the legalization that follow,
undid it on the miss table's compare, whose line register drives 48
comparators. A second setup repair on the stitched netlist took it to
+0.376 ns. The clock tree stage had repaired the same path to +0.22 ns, so the
routed figures did not change.

All three fixes were rerun by hand in the same clone, stage by stage, with
these results.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tfe_pipe``
     - ``tfe``
   * - Synthesized cells (own)
     - 46,906
     - 26,780
   * - Die
     - 2,809.44 x 986.58 um
     - 2,867.04 x 4,774.14 um
   * - Worst setup slack placed, ``func`` and ``mbist``, slow corner
     - +0.122 ns
     - +0.376 ns
   * - Utilization placed (floorplan check)
     - 61.3%
     - 54.6%
   * - Router markers after the ECO, supply wires included
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Worst setup and hold slack after the ECO, past the flow's margins
     - +0.010 and +0.050 ns (setup margin 0.3 ns)
     - +0.005 and +0.027 ns
   * - Flat ``clk`` insertion and skew, slow corner
     - 1.42 to 1.75 ns
     - 2.67 ns and 0.33 ns (0.56 ns with derates)
   * - Floorplan check
     - 9 of 9 passed
     - 9 of 9 passed
   * - Early sign-off on the placed DEF
     - PARTIAL, lock, sdc, constrained and exceptions passed
     - PARTIAL, lock, sdc, constrained and exceptions passed

The sign-off command's lock, design and bench checks passed at both levels
(244 s and 234 s), and its mutation check at the top passed its bars in
580 s. The MBIST fault check was seen to report ``MBIST_FAIL 0x00008000`` for
the stuck bit in pipe 2's macro 3 once its copies were apart.
