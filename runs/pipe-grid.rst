Partition grid and static drop
==============================

The last whole sign-off run measured the partition's static drop at 0.415%
on VDD, at a clock buffer in the band, and 0.774% on VSS, at an input buffer
in the south-west corner, against the partition's share of 0.4%. The Metal1
rails were fed only where the 20 TopMetal1 pins of each net cross them, and
the pins of one net lie in runs of four on a 60 um pitch under the top's
strap groups. Between two runs of one net a rail went up to 640 um with no
via stack of its own net, and the Metal5 straps lay only over the macros.

Change
------

Each pin now has a 4 um TopMetal1 strap of the other net 30 um to each side,
unless that place is within 16 um of a pin, another such strap or a macro's
end. Metal5 ties 2 um wide, one of each net every 37.8 um (ten rows), run
east to west across the core outside the macros and join every TopMetal1
strap that they cross. They form a grid of their own, because the grid
builder takes the rails between Metal5 straps of the core grid as unfed
channels and stops (PDN-0179). The pins stay where they were.

The first layout put each tie over a rail of its own net. Its TopVia1 cuts
then overlapped those of the rail's stack at every crossing, and the final
stage counted the markers with the supply wires included::

   finish: 12864 router markers, supply wires included

   violation type: Cut Short
   	srcs: net:VDD
   	bbox = (26.2500, 30.0300) - (26.2500, 30.4500) on Layer TopVia1

The ties now lie midway between two rails.

Measurement
-----------

The drop was measured with the flow's own analysis, as the top's grid
record does it: the sustained activity, the technology LEF's resistances,
and each net fed at its TopMetal1 pins. Both layouts were measured on their
final databases at the same activity, so the figures run higher than the
sign-off's, whose power is the workload's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before
     - After
   * - Power at the sustained activity
     - 129.0 mW
     - 131.6 mW
   * - VDD worst drop
     - 9.8 mV, 0.911%
     - 3.5 mV, 0.324%
   * - VSS worst drop
     - 12.9 mV, 1.195%
     - 4.3 mV, 0.401%
   * - Utilization at the floorplan check
     - 61.0%
     - 61.1%
   * - Global route, gcell edges over the adjusted capacity
     - 1
     - 5, all with free tracks
   * - Global route wire length
     - 4,857,702 um
     - 4,903,345 um
   * - Router markers, supply wires included
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Setup slack after the ECO, func_slow
     - +0.351 ns
     - +0.487 ns
   * - Hold slack after the ECO, fast corner
     - +0.099 ns
     - +0.096 ns

The worst VDD node moved from the east edge (2805.6, 567.2) to a clock
buffer in the band (536.1, 317.1), and the worst VSS node from the
south-west corner (3.8, 4.0) to a clock gate beside the even bank row
(1096.8, 162.2)::

   drop: VDD 3.5 mV 0.324% at clkbuf_leaf_38_clk,VDD,Metal1,536.1170,317.0670,1.076503
   drop: VSS 4.3 mV 0.401% at clockgate$_289,VSS,Metal1,1096.7750,162.2020,0.004327

VSS stays at the share's edge at this activity. The sign-off's power is
lower (0.774% there against 1.195% here on the same layout), so about
0.26% is expected from it, but no whole sign-off run has judged the new
grid yet, and the top has not been laid out again on the new partition
views.
