Partition sign-off, first whole run
===================================

This is the first whole ``signoff run signoff/tfe_pipe.toml`` on the routed
partition (``build/tfe_pipe/final``), on 8 threads. It took 42 minutes. The
kit's DRC ran from the fourth minute to the end, and its extra rules, on one
thread each, took most of that. The verdict was::

   figures: synth_cells=44945 die_area_um2=2.6477e+06 core_area_um2=2.6211e+06
   cell_area_um2=1.1798e+06 wire_length_um=3.7388e+06 period_ns=6.667
   setup_slack_ns=0.1386 hold_slack_ns=0.041661 timed_endpoints=82230
   SIGNOFF FAIL tfe_pipe (not signed off)

Most of the failed checks failed only on pending rows written while the flow
stopped at placement, which the run asks to remove::

   FAIL  slack        63 of 64 items passed, 149 s
           fail pending/*: nothing fails under the pending row tfe_pipe:slack: remove the row

Those checks passed on the layout itself: equivalence and the RTL names,
structure, crossings, placement, macros, grid, routing, antennas, DRC, LVS,
corners, parasitics, slack, clocks, constraints and exceptions.

What failed
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Figure and cause
     - Fix
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - The bench does not build: ``Cannot find file containing module:
       'RM_IHPSG13_2P_256x32_c2_bm_bist'``. The partition's configuration has
       no ``[[macro]]`` entry for the strip's macro, which the top-level bench
       instantiates.
     - Add the entry to the configuration. Open.
   * - ``power``, ``ir``
     - No activity, for the same reason, so neither power nor the static
       drop was judged.
     - As above. Open.
   * - ``electrical``
     - ``272 ports meet logic with no buffer or pad between: event_miss,
       event_probe, event_stall, far_fill_data[100] ...``
     - ``buffer_ports`` after the chains are stitched, in the placement stage.
   * - ``record``
     - ``runs/signoff.csv has no row for tfe_pipe``
     - A whole run with ``--record``. Open.
   * - ``drc`` (not counted)
     - 404 ``M1.b`` and 8 ``NW.b1`` markers where neighbouring macros abut
       (x = 869.5 and 1,654.0 um), inside the macros' outlines, which the
       check takes as black boxes.
     - A gap of two sites (0.96 um) between neighbouring macros in a row.

The DRC markers do not fail the check, but they are real: abutted macros put
their N-wells 1.56 um apart against the kit's 1.8 um and their edge Metal1
0.12 um apart against 0.18 um. The gap clears both.

Timing and clock figures
------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Sign-off
     - Flow, after the ECO
   * - Worst setup slack, ``func`` at slow
     - +0.139 ns
     - +0.411 ns
   * - Worst setup slack, ``mbist`` at slow
     - +0.139 ns
     - +0.440 ns
   * - Worst hold slack, fast corner
     - +0.042 ns
     - +0.040 ns
   * - Worst hold slack, slow corner
     - +0.220 ns
     - +0.196 ns
   * - Clock latency, slow corner
     - 1.670 ns
     - 1.41 to 1.70 ns
   * - Clock skew
     - 0.156 ns
     - 85 ps by the tree builder
   * - Clock slew
     - 64 ps
     -
   * - Router violations, DRC markers counted
     - 0, 0
     - 0
   * - Utilization
     - 63.0%
     - 63.0%

The flow's own extraction read setup 0.27 ns better than sign-off's at the
slow corner and hold within 2 ps at the fast corner. The skew figure of
sign-off includes the 5% derates on a latency of 1.67 ns, against 85 ps
between the registers without them.

Not checked in this run: the bench, coverage, mutants, gate-level
simulation, power and static drop, for the cause above, and density, which
the configuration does not ask for.
