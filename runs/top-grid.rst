Top supply grid and static drop
===============================

These runs rework the top's grid to bring the static drop towards the top's
share of 1.2% at the sustained run's power. Each attempt was run as a
floorplan and a placement into scratch folders (``build/tfe/dev``), on the
partition's views written from its routed database, because the partition
was being rebuilt at the same time. Every figure below is the worst node of
each net at the slow corner, 1.08 V.

Resistances
-----------

The first placed figures (VDD 8.80%, VSS 8.11%) came from the platform's
wire values, which the flow sources for timing. They are fitted to signal
delay and set Metal1 to 8.5 ohm/um and every via to a tenth of its kit value.
The drop analysis takes the layers' resistances from the same place, and the
values also overwrite the layers' own figures in the database. A rail 0.44 um
wide then has about 28 times the resistance that its sheet value of
0.135 ohm/sq gives, and the drop seen in the strip's rows was almost all
rail. The sign-off reads the kit's own resistances, so the drop checks now
read every layer and cut from the technology LEF before they run, and source
the platform's values again before timing. On the same placed database of
the previous record:

.. list-table::
   :header-rows: 1

   * - Resistances
     - VDD
     - VSS
   * - platform's wire values
     - 8.80%
     - 8.11%
   * - technology LEF
     - 2.54%
     - 2.92%

Power
-----

The drop checks price every cell and macro at an activity of 0.2 on every
signal pin (duty 0.5). Every single-port macro reads in every cycle, and
every fill buffer macro writes on port A and reads on port B in every cycle.
The partition's figure comes from its routed database, with its clock tree
and routes, at the same activity, and the buffer macros' from their Liberty.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Each partition, cells and six macros
     - 128.6 mW (94.6 and 33.9)
   * - Fill buffer macros
     - 26.6 mW
   * - Strip cells, placed
     - 53.8 mW
   * - Sustained run
     - 594.7 mW

The partition's placed database without its tree gave 115.2 mW. The plan
expected the sustained run near 0.4 W. An activity of 0.2 on every pin is
an estimate from above for a run with every pipe at full rate, and the
testbench's sustained workload gives the figure that the sign-off judges.

Attempts
--------

Each TopMetal2 group (eight straps of 19 um) is fed from one end over
4.6 mm, so its far end sees about half the group's current through its whole
length. The first grid tied same-net groups only in the two channels beside
the strip, and the grid builder left out all but the VDD tie of each of those
two channels. Attempt 1 ties both nets in all four channels and in both
margins, which were widened from 14.7 and 19.7 um to 34.0 and 29.0 um to hold
a tie of each net. The ties keep 3.5 um from the rows of the strip and of
the west and east channels, whose via stacks pass through TopMetal1.

In attempt 2, bars of TopMetal1 over the strip joined each pair of
neighbouring same-net groups fed from opposite edges, where no strap of the
other net lies between them. They gained under 0.05%, because the worst
nodes then lay in the strip's rows under the other net's groups: between two
groups of one net lie two groups of the other, so a rail there runs 610 um
between its own net's via stacks. The bars were taken out again.

Attempt 3 added one strap on the outer side of each group, which the
layer's 70% density still allows in every window. It gained 0.04 to 0.07%
and was not kept, since each strap also puts a via stack in every row.

Attempt 4 puts two straps of each net, 50 um apart, in the 98 um gap between
the two groups of the other net, and moves the buffer macro block east of the
first VDD pair, so that the short rows west of the block are fed from both
ends and every macro has straps of both nets above it.

.. list-table:: Worst drop at 594.7 mW, with the technology LEF's resistances
   :header-rows: 1

   * - Grid
     - Floorplan, VDD and VSS
     - Placed, VDD and VSS
   * - first grid (two VDD ties)
     - 2.08%, 2.72%
     - 2.29%, 2.89%
   * - 1: ties of both nets in every channel and margin
     - 1.67%, 1.27%
     - 1.78%, 1.82%
   * - 2: attempt 1 and bars over the strip
     - 1.66%, 1.27%
     - 1.76%, 1.81%
   * - 3: attempt 2 and one more strap a group
     - 1.63%, 1.27%
     - 1.72%, 1.75%
   * - 4: attempt 1 and straps in the gaps, block moved east
     - 1.27%, 1.26%
     - 1.45%, 1.39%

The floorplan's figures count the partitions and buffer macros only.

Result
------

Attempt 4 is the grid now built. With the buffer macro columns later set
three gcells apart (the routing record, Top clock tree and routing), the
placed design draws 595.0 mW and drops 1.45% on VDD and 1.39% on VSS. Its
worst nodes are::

   VDD fanout10441  22.04, 34.47 um    15.7 mV  (west channel, bottom row)
   VDD u_pipe3      1390.18, 506.52 um 15.5 mV
   VSS u_pipe0      1439.18, 4101.30 um 15.1 mV
   VSS output841    2833.89, 4422.81 um 14.5 mV  (east channel, top rows)

The strip is no longer the worst place. In the last placement of the
previous record, some rail stacks in the rows just above the buffer macros
ended on a Metal5 strap of the macros' grid and never reached Metal1
(``via5_6`` and ``via6_7`` only, at x = 1597 um). In the grid now built, none
of the 8,700 stacks that reach TopMetal1 from the strip's rows outside the
macros stops short of Metal1. What is left is the groups' own
length: each partition draws its current through straps fed at one end,
and the ties, at most 12 um of TopMetal1 in each channel and margin, carry
only part of it across to the groups fed from the other edge. The west and
east channels' rows are fed by 8 um straps that only the ties reach.

The drop stays over the top's share of 1.2%, by 0.25 points on VDD, and
stands in the open items with this figure. Ties that cross the partitions
on TopMetal1 inside the partition, between the pins of neighbouring
same-net groups, would join the groups fed from opposite edges along their
whole length. That needs the partition's grid to draw them.

Not checked
-----------

- The drop uses the estimated activity above, not the workload's.
- The partition is one node of current for each of its pins; its own drop
  (its share is 0.4%) is not included.
- The density of TopMetal1 and TopMetal2 was not checked by the kit's deck.
