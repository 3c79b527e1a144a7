Top placement made routable
===========================

These runs take the top through floorplan, placement and a global route on
the partition abstract of 2,801.76 x 945.00 um. Each was judged by the global
route's overflow, its congestion report and the worst paths. The flow was run
stage by stage into scratch folders (``build/tfe/dev``), because the
partition's placed database was being rebuilt at the same time and
``make place-top`` would have rebuilt it too.

Cause
-----

The first placement did not route because the strip was full, not because of
the partition's edge. Its floorplan sized the strip for 62% of everything
outside the partitions, and the channels between rows, which hold no rows,
made up a third of that. The strip's rows were therefore near 100%, and its
cells spilled into the west and east channels. A global route of that
database put its overflow mostly on gcells with no capacity inside the
partitions, where strip nets such as the order queues' storage had been
pushed through the blocked partition::

   Metal2  112209  139661  124.47%   0 / 15 / 84836
   Total  1042937  666754   63.93%  14 / 29 / 188810
   [INFO GRT-9011] Tightest area (2491.2, 1396.8) (2520.0, 1425.6) um: 644%
   of what detailed routing can fill; 22.0% of the die is above 100%.

The texel and request pins, placed anywhere within their row, added several
hundred nets that had to run north or south in the 30 um channels.

Fixes
-----

The strip is now sized for 62% of its own area once repaired, allowing 10%
of cell growth in repair (9.2% was measured in the first placement). The
partitions' west and strip-side edges lie on the router's 7.2 um gcells, and
every partition sits on the top's tracks. The top's 1,680 request and texel
pins take the layer and track of the partition pin that they face, and each
port buffer is moved into its channel at its pin's height before
legalization. Soft blockages keep the strip's logic out of the west and east
channels during global placement. Metal2 is cut by 30% in the router, and by
half again over the strip's rows. These cuts are set after placement,
because the placer swells cells for them.

In the third run, setting the cuts before placement gave a recovery slack of
-0.80 ns on the reset fan-out (``u_core_reset.stage[4]`` to
``u_strip.u_slots.live[176]``), which repair had built as a chain of 28
buffers. Setting them after placement took that path back to positive slack.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowed gcell edges
     - Worst setup slack (ns)
     - Utilization
   * - first placement
     - strip at 62% of all area outside the partitions
     - 188,810
     - -0.247
     - 68.6%
   * - 1
     - strip sized for itself, pins across, port buffers
     - 2,442
     - -0.047
     -
   * - 2
     - soft blockages, router cuts before placement
     - 62
     - -0.804
     -
   * - 3
     - router cuts after placement
     - 199
     - +0.225
     -
   * - 4
     - placement density 0.65, new strap groups
     - 158
     - -0.068 (total -0.264)
     - 54.3% (strip alone 60.6%)

The utilization is that of the floorplan check, over the strip and the west
and east channels. Run 4 passed every floorplan check, and the early
sign-off run on its DEF gave SIGNOFF PARTIAL (lock, constrained, exceptions
and sdc passed). Its tightest area is 105% at (2232.0, 2217.6) um, by the
south-east corner of the buffer's macro block, and 0.0% of the die is above
100%.

Open
----

- The global route still overflows on 158 gcell edges, 118 of them on
  Metal2, at the east end of the buffer's macro block.
- The static drop fails by more than twice the top's share of 1.2%. At the
  sustained run's power (486.9 mW before placement, 540.9 mW placed) the
  floorplan gives VDD 2.40% and VSS 2.88%, and the placed design VDD 8.80%
  and VSS 8.11%. The worst placed nodes lie in the strip rows just north and
  south of the macro block, between the groups at 0.5 and 0.7 of the die
  width. The TopMetal2 groups, fed from one end over 4.6 mm, cannot meet the
  share alone, so the channel ties must carry current between groups fed from
  opposite edges.
- The power of each partition (115.1 mW) comes from its placed database with
  ideal clocks, so it has no clock tree.
- ``make place-top`` and ``make check-floorplan-test`` were not run, because
  the partition's placed database was missing while these runs were made.
