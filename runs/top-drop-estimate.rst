Top drop estimate against the sign-off
======================================

In the release 1.0 run the top's floorplan printed a worst drop of 1.41% on
VDD and the placement 1.58%, each against the top's share of 1.2%, and the
flow went on. The sign-off read 0.61% on VDD at its own power, and the
project's drop check 0.99% at 1.25 times the sustained run's power. This
record takes the estimate apart on release 1.0's layout, with the sign-off's
instance powers (``power/instances.tsv``, each partition at 67.83 mW) laid on
the same floorplan, placement and final layouts, and gives the check that
replaced it. The floorplan and placement rebuilt here gave DEFs equal to
release 1.0's, byte for byte.

Causes
------

Resistances and taps were not at fault. The estimate read the technology
LEF's sheet and cut values, which are the sign-off's, and the same 35 tap
rectangles of each net. Setting the sign-off's values by hand, or feeding the
solver from the pins instead of the tap file, gave the same figures.

The power was about 1.2 times too high on the basis that the drop check
uses. The rates of every pin and macro gave 135.5 mW for each partition and
622.2 mW for the placed top, against 109.4 mW and 518.1 mW at 1.613 times
the sign-off power. The estimate applied no factor to this power and held it
against the share at the sustained power itself (1.2%), not at 1.25 times
that power (1.5%), although its power was already 1.5 times the sustained
run's.

The router's solver read 1.3 to 1.5 times the drop of the sign-off's solver
on the same inputs:

.. list-table:: Worst drop at the sign-off's instance powers, VDD and VSS (release 1.0's layout)
   :header-rows: 1

   * - Layout
     - Router's solver
     - Sign-off's solver
   * - Floorplan (partitions and buffer macros only)
     - 0.71%, 0.70%
     - 0.50%, 0.49%
   * - Placed
     - 0.81%, 0.75%
     - 0.55%, 0.57%
   * - Final
     - 0.88%, 0.79%
     - 0.61%, 0.63%

The sign-off's solver, run on the final layout by the flow's own script,
gave 6.62 mV on VDD, the sign-off's own figure, and 6.85 mV on VSS against
its 6.87 mV. The old placed figure is thus about 0.99% at the drop check's
basis, times 1.20 for the power, times 0.90 for the placement's missing clock
tree and hold buffers, times 1.47 for the solver.

Change
------

The floorplan and placement stages now write their taps and the power of
every placed instance, and ``flow/tfe/drop.tcl`` solves the drop from the
stage's DEF in the solver that the sign-off uses. The power at the existing
rates is taken as 1.25 times the sustained run's power, and each rail is held
to the top's 1.5% at that power. Over it, the stage prints ``FAIL grid:`` and
its database and DEF are removed.

.. list-table:: Printed drop, VDD and VSS (release 1.0's layout)
   :header-rows: 1

   * - Stage
     - Before, against 1.2%
     - After, against 1.5%
     - Sign-off at 1.25 times sustained
   * - Floorplan
     - 1.41%, 1.40%
     - 1.01%, 0.98%
     - 0.99%, 1.03%
   * - Placement
     - 1.58%, 1.53%
     - 1.12%, 1.09%
     - 0.99%, 1.03%

The new figures lie from 4% under to 13% over the sign-off's. The lines of
the rebuilt placement::

   power: 622.2 mW on 35439 instances, taken as 1.25 times the sustained run's power
   grid: VDD worst drop 12.1 mV, 1.12% of 1.08 V at 1.25 times the sustained power, against the top's 1.5%, at u_pipe2 (1394.0, 1574.2) um
   grid: VSS worst drop 11.8 mV, 1.09% of 1.08 V at 1.25 times the sustained power, against the top's 1.5%, at u_pipe2 (1443.0, 1574.2) um

``make drop-estimate-test`` ran the floorplan once at 1.5%, which passed, and
once at 1.00%, just under its VDD figure::

   drop-estimate-test: low budget stops the floorplan: FAIL grid: VDD drop 1.01% is over the top's 1.00%

Not checked
-----------

- The margin rests on one layout. A design whose strip draws a larger share
  of the power can read lower before placement, where the strip's cells are
  left out.
- Which of the two solvers is nearer the silicon was not studied. The
  sign-off's solver is the one that decides.
- The later stages of the top were not rebuilt. The placed DEF is unchanged,
  so they would start from the same layout.
