Partition resize
================

The first placement left the partition at 2,485.92 x 1,001.70 um and 64.2%
once placed, above the target of 62%, and only 2.5:1. Its core was as wide
as the western zone and the macro rows with 50 um to spare, so the decode
lanes and the texel output register had to share the east end of the band
with the banks' read logic.

The floorplan now adds an east zone of 360 um past the banks and sizes the
height from the placed area rather than the netlist's. Placement repair had
grown the cell area by 5.6% (1,066,579 um2 with the scan swap to 1,126,673
um2 placed), and the tree and hold repair were expected to add about two
points more, so the core is sized for 8% more cell area than the swapped
netlist. The floorplan stage prints both figures::

   floorplan: cells 1066579 um2 with scan, macros 471699 um2, core 2796.00 x
   937.44 um at 58.7%, 61.9% expected once placed and repaired

The placed design passes the floorplan check, with the router's estimate
unchanged::

   PASS utilization: 61.1% of 2621082 um2 (cells 1130371, macros 471699)
   PASS orientation: both macro rows flush with the long edges, tags west, pins toward the band
   PASS pins: 805 signal pins on their planned edges and spans
   [INFO GRT-9041] The design will route. The tightest area, (1756.8, 576.0)
   (1785.6, 604.8) um, asks for 104% of what detailed routing fills with ease

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Core
     - 2,485.92 x 1,001.70 um
     - 2,796.00 x 937.44 um
   * - Aspect ratio
     - 2.5:1
     - 3.0:1
   * - East zone past the banks
     - 50 um
     - 360 um
   * - Utilization once placed
     - 64.2%
     - 61.1%
   * - Worst setup slack once placed, ideal clocks
     - +0.409 ns
     - +0.033 ns
   * - Worst register path once placed
     - +0.42 ns
     - +0.49 ns
   * - Tightest gcell
     - 104%
     - 104%

The worst placed path is now the recovery of ``rst_n`` at the texel output
register's pointers (``u_back.u_texel_out.read_pointer[0]``), which sit
2.8 mm from the reset pin at the far end of a buffered reset net. It meets by
0.03 ns with ideal clocks and by over 0.2 ns once the tree is built, because
the reset pin's budget then counts from the mean register arrival.

The abstract was written from this placement at once (all signal layers
blocked over the die) and again from the routed partition, as soon as that
existed (see Partition route).

Not checked here: the drop of the partition's grid at its new size.
