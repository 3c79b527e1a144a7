First placement of both levels
==============================

This is the first run of ``make place`` on the synthesized netlists of both
levels, with the functional and MBIST constraints loaded as two scenes at the
slow corner (1.08 V, 125 C). Timing uses ideal clocks, 5% derates and 0.2 ns
setup uncertainty from the constraints, and wires estimated from the
placement. The repair is plain setup repair: no crosstalk aim is set, so no
buffer was added against coupling. ``make picture`` draws both placements to
``build/tfe_pipe/place/tfe_pipe.png`` and ``build/tfe/place/tfe.png``.

Partition
---------

The netlist has 44,951 cells, 11,207 of them flip-flops, and six macros. The
floorplan put the scan swap's area into the sizing, which gave a core of
2,485.92 x 1,001.70 um at 61.8%, with the western zone of 450 um and both
macro rows flush with the long edges. The whole partition stage, floorplan to
placed database, took under 20 s on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - Utilization, cells and macros over the core
     - 64.2% (1,126,673 um2 of cells, 471,699 um2 of macros)
   * - Worst setup slack, ``func`` and ``mbist``
     - +0.409 ns, no failing endpoint
   * - Worst register path
     - +0.42 ns, ``u_back.g_lane[6].u_lane.held_alpha[3]`` to
       ``u_back.u_texel_out.head[223]``
   * - Worst recovery path
     - +0.41 ns, ``rst_n`` to ``u_back.u_gather.partial``
   * - Routing room
     - routes; tightest gcell at (1670, 576) um asks for 104%, none over
       100% of the die
   * - Scan
     - 8 chains of 1,400 and 1,401 flops, ``scan_en`` buffered (5 loads at
       the port)
   * - Floorplan check
     - 0 failed; each of the 7 planted faults fails its check

The router reports::

   [INFO GRT-9041] The design will route. The tightest area, (1670.4, 576.0)
   (1699.2, 604.8) um, asks for 104% of what detailed routing fills with ease;
   0% of the die asks for over 100%

In a trial run before the first synthesis, the chains were stitched right
after global placement. Setup repair then rebuilt two scan connections out of
nearby logic that carries the same value, and the floorplan check found two
of the eight chains broken, with 65 flops on no chain. The chains are now
stitched after setup repair and only buffered afterwards.

.. list-table:: Stitching before and after setup repair
   :header-rows: 1

   * - Stitched
     - Chains reaching their scan output
     - Flops on no chain
   * - after global placement
     - 6 of 8
     - 65
   * - after setup repair
     - 8 of 8
     - 0

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL (lock,
exceptions, constrained and sdc passed).

Top
---

The last top netlist placed has the strip's own cells and four buffer macros,
1,076,008 um2 with the scan swap. Its strip came out 438.48 um tall and the
die 2,551.68 x 4,625.52 um, with four 30 um channels and 15 um margins. The
top's own stage took about 4 minutes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - Utilization, own cells and macros outside the partitions
     - 68.6%, over the check's band of 56% to 68%
   * - Worst setup slack, ``func`` and ``mbist``
     - -0.247 ns, total -19.07 ns
   * - Worst register path
     - -0.25 ns, ``u_strip.g_order_queue[1].u_queue.storage[14][2]`` to
       ``u_strip.u_slots.live[196]``
   * - Worst recovery path
     - -0.19 ns, ``u_core_reset.stage[4]`` to
       ``u_strip.g_miss_queue[2].u_queue.miss_credit``
   * - Routing room
     - does not route: 211,673 predicted violations, 22% of the die over
       100%
   * - Static drop before placement, partitions and buffer macros only
     - VDD 1.24%, VSS 1.78%, against the top's 1.2%
   * - Static drop after placement, strip cells at default activity
     - VDD 8.59%, VSS 23.30%
   * - Scan
     - chains 32 to 38 of 988 and 989 flops, chain 39 of 452 flops on
       ``reg_clk``
   * - Early sign-off
     - SIGNOFF PARTIAL

The congestion sits at the partitions' east edges::

   [WARNING GRT-9042] The design will not route. ... The tightest area,
   (2491.2, 1396.8) (2520.0, 1425.6) um, asks for 643% of what detailed
   routing fills with ease; 22% of the die asks for over 100%

The partition's abstract blocks Metal1 to Metal5 over its whole outline,
because a placed partition has no wires yet to show what it occupies. The
gcells along its edge then have no room for the wires that reach its 290
texel pins there. An abstract that leaves a margin inside the edge open, or
one written from the routed partition, is the next thing to try.

Putting each top request and texel pin straight across the channel from its
partition pin made it worse, because the pins then keep the partition's
0.84 um spacing at the die edge, so that change was taken back. The top
netlist changed between these runs while synthesis was still being tuned, so
the rows below compare different netlists and show only the trend.

.. list-table:: Top pin placement and predicted routing
   :header-rows: 1

   * - Own area with scan
     - Request and texel pins
     - Predicted violations
     - Die over 100%
   * - 1,392,775 um2
     - placed by row
     - 84,653
     - 12%
   * - 1,160,537 um2
     - straight across from the partition pins
     - 399,123
     - 25%
   * - 1,076,008 um2
     - placed by row
     - 211,673
     - 22%

The drop check before placement is over the top's 1.2% on both nets.
Each group is fed at one end and runs the full 4.6 mm, longer than the
plan's 4.3 mm, and the TopMetal1 ties in the 30 um channels are too narrow
to share much current between groups fed from opposite edges. After
placement the worst nodes are in the short rows beside the buffer macros at
the strip's west end. The rail pieces there are fed by a single via stack
on the west channel's 8 um strap. The strip has no TopMetal1 ties of its
own. A tie of one net laid over the strip's rows kept the other net's rails
from reaching TopMetal2, and the grid builder stopped on the unconnected
rails (PDN-0179), so the two channels beside the strip tie its groups
instead.

Not checked
-----------

- No clock tree was built, so every slack uses ideal clocks and the port
  budgets count from an ideal arrival.
- The top times the partition by its placed, unrouted timing view.
- The drop figures rest on estimated powers: 86 mW for each partition and
  6.8 mW for each buffer macro. The strip's cells use the default activity,
  not the sustained run's.
- The floorplan check does not test that each chain stays within one clock
  domain. Chain 39 is built from the registers that the timer finds on
  ``reg_clk``.
