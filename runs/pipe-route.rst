Partition route
===============

The partition routes signals on Metal2 to Metal5, with Metal1 reached only for
pin access, and keeps Metal5 straps and TopMetal1 for its grid. The global
route leaves a margin on the crowded lower layers (adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above) and stops on any overflow. Setup and
hold are repaired on the global routes, antennas are repaired with the kit's
diode, and the rows are filled with plain fill cells only. Detailed routing
then runs on the saved guides in a stage of its own, and the ECO stage judges
the routed database on extracted wires.

On the resized and clocked placement a trial global route ended with no
overflow, and the stage's detailed routing closed in six iterations and 8 s
on four threads::

   [INFO GRT-0015] Inserted 53 diodes.
   [INFO DPL-0001] Placed 87969 filler instances.
   [INFO DRT-0199]   Number of violations = 380.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router violations left
   route: 0 wiring faults

Supply vias
-----------

The final stage counts every router marker again with the supply wires
included, which the router itself leaves out. The first routed partition
showed 28 markers, all at the ends of the macro rows::

   Violations left: 10 Cut Spacing on TopVia1, 10 Minimum Cut on TopVia1,
   7 Cut Short on TopVia1, 1 Metal Spacing on Metal5.

Two of the TopMetal1 pin straps, whose places follow the top's strap groups,
fall across the west end of the tag macros (x = 448.7 to 458.7 um) and the
east end of the banks (x = 2,433.1 to 2,443.1 um). The macro grid runs its
Metal5 straps out to the far edge of such a strap, with its TopVia1 array
there. The rows then stopped 2.4 um short of the macros, so the last rail
piece reached under the same strap, and the core grid's Metal1 to TopMetal1
stack dropped its own TopVia1 cut into that array.

The rows now stop 10.08 um short of a macro's ends, more than a pin strap is
wide, and the macro grid keeps the same halo, so no rail reaches under a strap
that a macro grid strap reaches. The final check then found none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Rows 2.4 um from the macros
     - Rows 10.08 um from the macros
   * - Router markers, supply wires included
     - 28
     - 0
   * - Worst setup slack after the ECO, slow corner
     - +0.023 ns
     - +0.411 ns
   * - Worst hold slack after the ECO, fast corner
     - +0.069 ns
     - +0.040 ns
   * - Utilization, cells and macros over the core
     - 63.0%
     - 63.0%

The two columns are different placements of the same netlist, so their slack
shows only that both close.

ECO stage
---------

The ECO stage extracts the routed wires and repairs when any end misses setup,
or hold by more than the flow's margin (0.03 ns, and 0.1 ns into the macros).
On this database the fast corner's hold stood at 0.019 ns, so it repaired::

   eco: worst setup slack 0.411 ns, worst hold slack -0.011 ns past its margin
   [INFO RSZ-0032] Inserted 157 hold buffers.
   eco: 0 router violations left after the repair

It leaves the setup slack at +0.411 ns and the hold slack at +0.040 ns
(``mbist`` and ``shift`` at the fast corner), by the flow's own extraction.
After the first two sign-off runs the stage also aims setup 0.3 ns past zero,
because the flow's extraction reads setup about that much better than
sign-off (see Partition sign-off, second and third whole runs).

Overflow
--------

The global route does not stop on overflow that stays within the layers'
real tracks. On the layout with eight sites between the macros it ends with
one Metal2 edge one track over the capacity that the 0.65 adjustment leaves,
also after 100 rounds, and detailed routing still closes clean::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Total          1664433        509501           30.61%             0 /  1 /  1
   [INFO DRT-0199]   Number of violations = 0.

Not checked here: the partition's antenna ratios as the top sees them, with
the top's wires added to the nets that cross the edge.
