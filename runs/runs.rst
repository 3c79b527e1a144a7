Runs
====

One row for each run that decided something, oldest first. Slack is the worst
setup slack at the slow corner over ``func`` and ``mbist`` (WNS and TNS) and
the worst hold slack at the fast corner. Overflow is the global router's count
of gcell edges over capacity. Area is the cell area without macros, or the
utilization where the run measured it. The last column gives the title of
each run's record.

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 9 9 12 8 13 18

   * - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - both
     - synthesis
     - +0.02 (estimate)
     - 0
     -
     -
     -
     - 0.904 and 0.584 mm2
     - First synthesis
   * - ``tfe_pipe``
     - placement
     - +0.409
     - 0
     -
     - 0
     -
     - 64.2%
     - First placement of both levels
   * - ``tfe``
     - placement
     - -0.247
     - -19.07
     -
     - 211,673 predicted
     -
     - 68.6%
     - First placement of both levels
   * - ``tfe``
     - global route
     - -0.068
     - -0.264
     -
     - 158
     -
     - 54.3%
     - Top placement made routable
   * - ``tfe_pipe``
     - placement, resized
     - +0.033
     - 0
     -
     - 0
     -
     - 61.1%
     - Partition resize
   * - ``tfe_pipe``
     - detailed route
     - +0.411
     - 0
     - +0.040
     - 0
     - 0
     - 63.0%
     - Partition route
   * - ``tfe_pipe``
     - whole sign-off
     - +0.139
     - 0
     - +0.042
     - 0
     - 0 (412 inside macros)
     - 63.0%
     - Partition sign-off, first whole run
   * - ``tfe_pipe``
     - whole sign-off
     - +0.034
     - 0
     - +0.072
     - 0
     - 40
     - 63.0%
     - Partition sign-off, second and third whole runs
   * - ``tfe_pipe``
     - whole sign-off
     - +0.132
     - 0
     - +0.094
     - 0
     - 0
     - 63.2%
     - Partition sign-off, fourth whole run
   * - ``tfe``
     - final database
     - +0.098
     - 0
     - +0.050
     - 0 (141 over adjusted)
     - 29 router markers
     -
     - Top clock tree and routing
   * - both
     - final database, clean clone
     - +0.122 and +0.376 placed, +0.005 routed (top)
     - 0
     - +0.027 (top)
     - 0
     - 0
     - 61.3% and 54.6%
     - First run of CI from a clean clone
   * - ``tfe_pipe``
     - final database, new grid
     - +0.487
     - 0
     - +0.096
     - 5 over adjusted, tracks free
     - 0
     - 61.1%
     - Partition grid and static drop
   * - both
     - testbench
     -
     -
     -
     -
     -
     -
     - First testbench runs
   * - both
     - netlist checks
     -
     -
     -
     -
     -
     -
     - First netlist checks
   * - ``tfe_pipe``
     - whole sign-off, PASS
     - +0.232
     - 0
     - +0.056
     - 0
     - 0
     - 61.5%
     - Partition sign-off, fifth whole run
   * - ``tfe``
     - whole sign-off
     - +0.048
     - 0
     - +0.049
     - 0
     - deck killed
     - 48.9%
     - Top sign-off, first whole run
   * - ``tfe``
     - whole sign-off
     - +0.042
     - 0
     - +0.050
     - 0
     - 0
     - 49.0%
     - Top sign-off, second whole run
   * - ``tfe``
     - whole sign-off, PASS
     - +0.042
     - 0
     - +0.050
     - 0
     - 0
     - 49.0%
     - Top sign-off, third whole run
   * - both
     - project checks, CI
     - +0.041 (flat)
     - 0
     - +0.046 (flat)
     -
     -
     -
     - Project checks on the first signed-off layouts
   * - both
     - RTL freeze
     -
     -
     -
     -
     -
     - 61.5% and 49.0%
     - RTL freeze
   * - both
     - mutation check
     -
     -
     -
     -
     -
     -
     - Mutant survivors of the first signed-off draws
   * - ``tfe``
     - trial layout with feed spurs, sign-off power, ir, slack, electrical, clocks
     - +0.193
     - 0
     - +0.054
     -
     -
     - strip 61.2%
     - Supply current in the strip's rails
   * - ``tfe_pipe``
     - whole sign-off from a clean checkout, PASS
     - +0.232
     - 0
     - +0.056
     -
     - 0
     - 61.5%
     - Closure sign-off from a clean checkout
   * - ``tfe``
     - whole sign-off from a clean checkout, PASS
     - +0.193
     - 0
     - +0.054
     -
     - 0
     - strip 61.2%
     - Closure sign-off from a clean checkout
   * - ``tfe_pipe``
     - whole sign-off under the release bars from a fresh clone, PASS
     - +0.232
     - 0
     - +0.056
     -
     - 0
     - 61.5%
     - Release 1.0 run
   * - ``tfe``
     - whole sign-off under the release bars from a fresh clone, PASS; hand-off
     - +0.193
     - 0
     - +0.054
     -
     - 0
     - strip 61.2%
     - Release 1.0 run
   * - both
     - flat timing of both clocks on release 1.0's sign-off outputs, PASS; on its hand-off, FAIL
     - +0.192 (flat)
     - 0
     - +0.039 (flat)
     -
     -
     -
     - Flat timing of both clocks on release 1.0's outputs
   * - ``tfe``
     - placement, release 1.0's rebuilt with the new drop check
     - +0.358
     - 0
     -
     -
     -
     -
     - Top drop estimate against the sign-off
   * - ``tfe_pipe``
     - final, layouts A, B, C1 and C2 of the power recovery, power only
     - +0.430 (C1)
     - 0
     - +0.064 (C1)
     - 0
     - 0
     - 61.4% (C1)
     - Power recovery for release 1.1
   * - ``tfe``
     - final on partition C1, flat timing of the hand-off views
     - +0.131 (flat)
     - 0
     - +0.056 (flat)
     - 0
     - 0
     - strip 62.8%
     - Power recovery for release 1.1
   * - top
     - final, top clock gates regrouped, tree of buffers evened on the
       routes; flat timing of the hand-off views
     - +0.151 (flat)
     - 0
     - +0.050 (flat)
     - 0
     - 0
     - strip 61.8%
     - Top clock skew for release 1.1
   * - partition
     - working sign-off, core grown past the outline
     - +0.170
     - 0
     - +0.045
     - 0
     - 0
     - die 2,888,600 um2, over
     - Working sign-off of release 1.1
   * - partition
     - working sign-off at the frozen outline
     - +0.270
     - 0
     - +0.045
     - 0
     - 0
     - 62.0%
     - Working sign-off of release 1.1
   * - top
     - final, inner tree nets on the trunk rule; flat timing of the hand-off
       views, partial sign-off of timing
     - +0.256 (flat), -0.273 (sign-off)
     - -0.273 (sign-off)
     - +0.037 (flat), +0.019 (sign-off)
     - 0
     - 0
     - strip 60.7%
     - Top clock skew for release 1.1, Working sign-off of release 1.1
   * - partition
     - working sign-off, capacitance share in the ECO (SIGNOFF PASS)
     - +0.270
     - 0
     - +0.045
     - 0
     - 0
     - 62.0%
     - Working sign-off of release 1.1
   * - top
     - final, fill buffer's columns 16 gcells apart; flat timing of the
       hand-off views, whole working sign-off
     - +0.251 (flat), +0.152 (sign-off)
     - 0
     - +0.052 (flat), +0.042 (sign-off)
     - 0
     - 2 (sign-off, TopMetal2 spacing)
     - strip 60.4%
     - Working sign-off of release 1.1
   * - top
     - final, no rows in the fill buffer's gap; second whole working
       sign-off (SIGNOFF PASS)
     - +0.187 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 0
     - 0
     - strip 60.9%
     - Working sign-off of release 1.1
   * - both
     - release run of 1.1 from a fresh clone of ``ebd6c04``, SIGNOFF PASS at
       both levels under the release bars
     - +0.270 (partition), +0.187 (top)
     - 0
     - +0.045 (partition), +0.066 (top)
     - 0
     - 0
     - 62.0%, strip 60.9%
     - Release 1.1 run
   * - partition
     - RTL repairs, working sign-off (SIGNOFF PASS)
     - +0.163
     - 0
     - +0.050
     - 0
     - 0
     - 62.1%
     - RTL repairs after release 1.1
   * - top
     - RTL repairs, working sign-off (SIGNOFF FAIL: one macro clock pin's
       slew); flat skew with derates 0.674 ns, flat hold -0.020 ns
     - +0.122 (sign-off), +0.114 (flat)
     - 0
     - +0.041 (sign-off), -0.020 (flat)
     - 0
     - 0
     - strip 60.7%
     - RTL repairs after release 1.1
   * - top
     - ECO on sign-off's parasitics, ``--only slack,electrical,clocks``
       (passed) and flat timing (passed: skew 0.57 ns with derates)
     - +0.119 (sign-off), +0.111 (flat)
     - 0
     - +0.038 (sign-off), +0.038 (flat)
     - 0
     - 0
     - strip 60.8%
     - RTL repairs after release 1.1
   * - partition
     - Release 1.2 run (SIGNOFF PASS, release bars)
     - +0.163
     - 0
     - +0.050
     - 0
     - 0
     - 62.1%
     - Release 1.2 run
   * - top
     - Release 1.2 run (SIGNOFF PASS, release bars); flat skew 0.57 ns with
       derates
     - +0.119 (sign-off), +0.111 (flat)
     - 0
     - +0.038 (sign-off), +0.038 (flat)
     - 0
     - 0
     - strip 60.8%
     - Release 1.2 run
   * - top
     - kit's decks between the buffer macros, release 1.2's layout
     -
     -
     -
     -
     - 2,076 (M2.b, NW.b; sign-off's drc 0)
     -
     - Buffer macro rows apart
   * - partition
     - whole sign-off of ``main`` (SIGNOFF PASS, release bars)
     - +0.163
     - 0
     - +0.050
     - 0
     - 0
     - 62.1%
     - Buffer macro rows apart
   * - top
     - working sign-off of ``main``, buffer macro rows 3.36 um apart (SIGNOFF
       PASS)
     - +0.207
     - 0
     - +0.060
     - 0
     - 0 (extra rules too); 0 between macros
     - strip 60.7%
     - Buffer macro rows apart
   * - both
     - fresh clone of ``ed5a7e8``, ``make final-pipe final-top``: stopped at
       the top's parasitics, no typical view of the partition
     -
     -
     -
     -
     -
     -
     - Partition views as prerequisites
   * - both
     - fresh clone of ``1ba9266``, ``make final-pipe final-top`` to GDS;
       layouts byte for byte as signed off
     - +0.313 (top, flow)
     - 0
     - +0.060 (top, flow)
     -
     - 0 router markers
     -
     - Partition views as prerequisites

The partition's first three whole sign-off runs were made on the netlist with
a 32-entry probe queue. The RTL has 40 entries since the record of the first
bench runs; the fourth and fifth whole runs are on it.
