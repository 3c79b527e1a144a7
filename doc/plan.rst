Uklune-TFE plan
===============

Uklune-TFE is the texture fetch and decompression front end of an image
generator. Four identical pipes turn texture requests into bilinear footprints
on two mip levels, look the footprints up in their own caches of BC1, BC2 and
BC3 blocks, decode the blocks and send eight RGBA8 texels with their weights
for each probe. A strip between the pipes merges their misses, sends them to
L2 and returns each fill to each pipe in that pipe's own miss order. The block
is built on the IHP SG13G2 PDK at 150 MHz as one hardened pipe partition,
``tfe_pipe``, placed four times around the strip, and the top level ``tfe``.

What is seen at the ports and registers is specified in the interface guide
(Uklune-TFE interface). This guide gives the structure, the floorplan, the
clocking, the power grid and the budgets, and derives the main sizes.

Pipe
----

A pipe is a fixed pipeline. Numbers are the cycles of a request accepted at
edge ``a``, whose first beat is in the address generator's output register in
the cycle after edge ``a + 7``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 1
     - Request register at the port
   * - 2 to 6
     - Probe generator: level of detail, anisotropy, probe count, level
       offsets, step and probe positions
   * - 7 to 8
     - Address generator: footprints, lines, indices, beats and texel
       selects
   * - 9
     - Tag read in both caches, macro output registered at the macro
   * - 10
     - Tag compare, bypass and stall decision, and the data read of the beat
       at the head of the probe queue (this beat, when the queue is empty)
   * - 11 to 13
     - Gather of each texel's blocks, and decode in ``L`` lanes
   * - 14
     - Texel output register at the port

A one-beat probe therefore reaches the texel port 14 edges after its request
was accepted, and a probe of ``n`` cycles 13 + n, which keeps the four-cycle
probe within the limit of 18 cycles. Nothing but a register follows a macro
output: the macros' clock-to-output is 5.22 ns of the 6.667 ns period at the
slow corner (the SRAM datasheets), which leaves 1.45 ns for the output wire,
the register's setup and the uncertainty.

The even and odd caches each hold one 256 x 32 tag macro and two 256 x 64
bank macros. One index holds one 16-byte line: a BC1 block pair, or one BC2 or
BC3 block. The plan first gave a BC2 or BC3 pair one tag per pair with two
fills. That needs two tag reads for every lookup of such a block on the single
tag port, and buys nothing, because a block's texels lie in its own line. So
every index has its own tag and every miss is one line and one fill.

Decode lanes
~~~~~~~~~~~~

``L`` decode lanes, each a color and an alpha decoder for one texel, decode a
probe's eight texels in ``8 / L`` cycles. ``L`` is the sizing parameter,
``LANES`` in the RTL's package, accepted from 2 to 8. The first synthesis
counts the cells at ``L = 8`` and ``L`` is then set within that range to come
nearest 27,000 instances per partition (see `Sizes`_).

Queues
~~~~~~

The probe queue must hold every beat that enters the compare stage while the
oldest miss makes its round trip, or the tag stage stalls at full rate. For
the outer pipe, counted register by register from the compare cycle of the
missing beat to the cycle in which its data stage can use the fill:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Pipe's miss queue and miss port register
     - 2
   * - Inner pipe's relay register
     - 1
   * - Strip's miss queue input, arbiter and miss table
     - 3
   * - L2 miss register
     - 1
   * - L2, at the latency covered at full rate
     - 16
   * - L2 fill register and delivery stage
     - 2
   * - Fill bus register, inner pipe's input register, outer pipe's input
       register
     - 3
   * - Fill queue to the data stage
     - 1
   * - Total
     - 29

At one beat a cycle, 29 beats enter the queue behind the miss. The L2 port
takes one miss a cycle for all four pipes, so when every pipe sends a beat
that misses in both caches at once, the last of those eight misses leaves
seven cycles after the first. The probe queue therefore holds 40 entries: the
round trip, the burst of eight, and the two entries that its registered ready
keeps free. The specification states 16 cycles as the L2 latency that the
design covers at full rate.

A first version with 32 entries stalled at such bursts. The sustained workload
measured 3,552 probes in 1,000 cycles at an L2 latency of 16 cycles, and 4,000
at 14 cycles or less. With 40 entries it measures 4,000 at 16 cycles (the
record of the first bench runs in ``runs/``).

The miss queue in the strip has eight entries for each pipe, and its credit
loop for the outer pipe (miss port, relay, queue, credit, relay, counter) takes
six cycles, so eight credits never stop a pipe that sends one miss a cycle.
The fill queue in each pipe has eight entries for the same reason.

Top
---

The strip holds the credited miss queues, the round-robin L2 arbiter, the
48-entry miss table, the fill return buffer of four 256 x 32 two-port macros
(256 slots of 128 bits), the delivery logic with the direct path from the L2
input register, the north and south fill buses, the register block on
``reg_clk``, the MBIST control with the buffer's engine, and the reset
synchronizers. The miss table compares only outstanding misses, so its
compare is 48 x 28 bits. The slots keep their counts of deliveries owed.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 6.667 ns
     - Every pipe and the strip, in ``func`` and ``mbist``
   * - ``reg_clk``
     - 20 ns
     - The register block only, asynchronous to ``clk``
   * - both
     - 40 ns
     - Scan shift (``shift`` mode)

``clk`` enters on the west edge within the strip's span. Its trunks run from
the root through the west channel to each partition's ``clk`` pin on a
non-default rule of twice the minimum width and spacing, and the partitions'
own trees start at their pins. Insertion delay is limited to 5.1 ns and skew
to 0.6 ns, measured flat across the four pipes, the strip and the macros'
clock pins. The partitions' latency is taken from their own timing views when
the top's tree is built: the tree builder balances each partition's ``clk``
pin, with the latency that its view states, against the strip's registers
and the buffer macros' clock pins. Leaves drive eight sinks at most.
Before the tree is built, the strip's clock gates with the same clock,
enable and test enable share their registers out by place, so that no gate
drives registers far apart. The tree is built of buffers alone, and once the
top is routed it is evened out on the extracted wires at the slow corner,
ahead of the ECO (record Top clock skew for release 1.1). The flow's
extraction gives long clock wires too little resistance to judge the spread,
so the ECO reads sign-off's own parasitics of the evened layout and judges
the tree on them. A buffer goes on each strip leaf net whose early arrival
lies more than 0.55 ns before the latest arrival. A macro clock pin that the
builder left on a long net of its own moves to its twin pin's net. Each
``clk`` output with under 0.2 ns of hold gets a delay cell, because flat
timing measures port budgets from a later mean arrival than the top's own
timing does (record RTL repairs after release 1.1, section ECO on the
routed top).
``reg_clk`` has a tree of its own for the register block, and the same
limits hold for it, measured flat at its registers.

The flat figures add each partition's view latency, at the slew that its
pin sees, to the arrival at the pin. Skew is the spread of the latest
arrivals at one corner. The skew with the 5% derates, from the earliest early
arrival to the latest late one, must also be within the skew limit. The
routed top of the top's routing record (Top clock tree and routing) gave
these figures for ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow corner
     - Fast corner
   * - Insertion delay, flat
     - 2.53 ns
     - 1.18 ns
   * - Skew, flat
     - 0.36 ns
     - 0.20 ns
   * - Skew with 5% derates, latest late less earliest early
     - 0.56 ns
     - 0.28 ns
   * - Partitions' registers
     - 1.97 to 2.19 ns
     - 0.90 to 1.00 ns

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
a two-stage synchronizer in the strip, followed by one register for each
destination, so that the four pipes and the strip leave reset at the same
edge. In test mode the synchronizers are bypassed.

Every flip-flop is on a scan chain, and chains stay within one clock domain:
eight in each pipe, eight in the strip with one of them on ``reg_clk``, so the
top's scan ports carry 40 chains. Clock gates are the PDK's gate with a test
enable (``sg13g2_slgcp_1``), driven by ``scan_en``. No chain ends on a
synchronizer's first stage.

MBIST runs March C- on every macro in parallel, with eleven engines: one for
each pipe's six macros and one for the strip's four. The sequence and the
backgrounds are in the interface guide (section MBIST). The fault models are
those of the memory test references: stuck-at, transition, address decoder and
coupling faults, which March tests cover (Research on Memory Built-In
Self-Test Based on FPGA, sections 3 and 4.3; Discussion of FPGA Internal
Resource Testing, section 6). State coupling and bridging between neighbouring
bits of a word need every pair of adjacent bits to pass through 00, 01, 10 and
11 (Research on Memory Built-In Self-Test Based on FPGA, section 4.4), which
the solid and checkerboard backgrounds with their inverses give.

Floorplan
---------

Partition
~~~~~~~~~

The macros of one pipe take 0.472 mm2: four banks of 784.48 x 118.78 um and
two tags of 416.64 x 118.78 um, from their LEF views. Each cache's macro row
lies along one long edge, flush with the core edge, with the tag macro at the
west end and its two banks toward the east. Neighbouring macros stand eight
sites (3.84 um) apart, because the N-wells and buried N-layers that reach a
macro's edge must keep 3.2 um from those of its neighbour, so a row is
1,993.28 um long. The south
row is mirrored so that both rows' pins face the central band, which
holds the tag, data and decode logic and carries every east-west signal that
does not fit over the macros on Metal5.

The core is as wide as its three zones. The western zone of 450 um holds no
macros. It holds the request register, the probe generator and the interface
to the strip and the far side. The macro rows follow, and an east zone of
360 um past the banks holds the decode lanes and the texel output register in
front of the texel pins. The height follows from the area at 62%. The
synthesized netlist has 1.067 mm2 of cells once the scan flops are swapped
in, placement repair added 5.6% to that, and the tree and hold repair about
two points more, so the core is sized for 8% more cell area than the netlist
has. The figures below are measured on the routed partition with the macro
gap (run records Partition resize, Partition route and Partition sign-off,
first whole run).

.. list-table:: Partition size, measured (Partition sign-off, fifth whole run)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Core
     - 2,803.68 x 1,005.48 um (2.819 mm2), 2.8:1
   * - Die, with one row and six sites of margin
     - 2,809.44 x 1,013.04 um
   * - Band between the macro rows
     - 767.92 um
   * - Utilization, final, cells and macros over the core
     - 61.5%

Rows stop 10.08 um short of a macro's ends and 7.56 um (two rows) in front
of its pins. The 10 um at the ends is wider than a TopMetal1 pin strap, which
keeps the core grid's via stacks off the macro grid's Metal5 straps where a
strap of the top's groups falls across the end of a macro row.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West
     - ``req_*``, ``clk``, ``rst_n``, ``mbist_*``, ``event_*``, test pins
   * - East, between the macro rows
     - ``tex_*``
   * - Strip side, western zone
     - ``fill_*``, ``miss_*``, ``relay_*``
   * - Far side, western zone
     - ``far_*``

The partition's own clock tree starts at its ``clk`` pin and balances the
macros' clock pins with the registers. Its insertion delay at the slow corner
is 1.62 to 1.70 ns as the tree builder counts it, with 78 ps of skew. The
first whole sign-off run measured a mean latency of 1.67 ns and a skew of
0.156 ns with the 5% derates, on the placement before the macro gap.

Top
~~~

The die holds four partition rows around the strip: pipe 0 north outer,
pipe 1 north inner, the strip, pipe 2 south inner and pipe 3 south outer.
Pipes 2 and 3 are mirrored about the strip, so every partition's strip side
faces the strip. The floorplan reads every size of the partition from its
LEF view and lays the rows out on the global router's gcells of 7.2 um: each
partition's west edge and strip-side edge lies on a gcell boundary, and every
partition lies on the top's tracks, so that its pins are on them. The west
and east channels are 28.8 um and the channels between rows 26.9 to 29.8 um.
The margins along the north and south edges are 29.0 and 34.0 um, because
each holds a TopMetal1 tie of each net. Only the strip and the west and east
channels beside the partitions hold rows.

The strip is as wide as the die and is sized so that its own cells and macros
fill 62% of it once placed and repaired, with 10% of cell growth allowed for
repair. The fill buffer's macros form a two-by-two block of 1,521 um by
277.3 um near the strip's west end, with its two columns 115.2 um (16 gcells)
apart, so that wires and the clock tree can cross the block in its middle.
Its two rows stand 3.36 um (eight Metal3 pitches) apart: each macro's N-well
and edge Metal2 reach its outline, so abutted rows break the kit's N-well
and Metal2 spacing (NW.b, M2.b) along their shared edge, and 3.36 um also
clears its widest well spacing (NBL.c, 3.2 um). The partition's macros stand
3.84 um apart or more.
The macros block Metal1 to Metal4 and Metal5 runs east and west only, so a
wire between the logic north and south of the block crosses it in that gap
or round its ends. In release 1.0 the gap was three gcells, and on release
1.1's first top 206 of the 307 crossing nets went round the ends (466 mm of
wire), which made the strip's compare path miss setup at sign-off's slow
corner. With 16 gcells and cells in the gap, 119 nets crossed and 38 of
them went round the ends (120 mm). The gap holds no rows: with rows, the grid
builder fed their VDD rails from a TopMetal2 stripe of its own between the
gap's VSS straps, too close to them for the layer's wide-line spacing. Its
wires now cross without cells between, so more nets count as crossing: 347
cross and 61 of them go round the ends (259 mm). The block starts east of every supply strap in the west quarter of
the die, so that the strip's rows west of it run under straps of each net,
and each column edge stands between two straps: a strap across a macro's
edge met the rows' rail stacks with the macro's own supply cuts. The
register block and the L2 interface lie west of it, by the L2 pins and the
fill-bus pins.

L2, register and test pins lie on the west edge within the strip's span.
Every request and texel pin lies straight across the channel from the
partition pin that it feeds or reads, on the same layer and track, and its
port buffer is placed in that channel at the pin's height. The strip's cells
are kept out of the west and east channels, which carry the outer pipes'
clock, reset, test, MBIST and event nets.

.. list-table:: Top floorplan (the top's routing record, Top clock tree and routing)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die
     - 2,867.04 x 4,886.70 um
   * - Strip
     - 669.06 um tall
   * - Utilization of the strip, final
     - 61.0%
   * - Worst setup slack before the clock tree
     - +0.136 ns
   * - Global route
     - no gcell edge over its tracks, 141 edges into the reserve kept for
       detailed routing
   * - Worst setup and hold slack, routed
     - +0.098 ns at the slow corner, +0.050 ns at the fast corner
   * - Router markers and antenna violations, routed
     - 29 and 2, all on texel wires at the partitions' east edges

Outline
~~~~~~~

Each level's outline has a limit in the specification: 2,850,000 um2 of die
for the partition and 14,100,000 um2 for the top, the outlines that 62%
utilization gave at RTL freeze. A change that grows a die past its limit is a
miss and is listed in ``signoff/pending`` with its figure.

The partition's core is 2,803.68 um wide, the sum of its three zones. Its
height follows from the area. The netlist has 1,138,781 um2 of cells once the
scan flops are swapped in, and the core allows 12% of repair growth on that,
so 1,747,133 um2 of cells and macros must fill 62% of the core. That asks for
1,005.09 um, rounded up to 266 rows of 3.78 um (1,005.48 um). One row on the
north and south and six sites on the west and east make the die 2,809.44 x
1,013.04 um, or 2,846,055 um2.

The top's die is one partition wide plus a west and an east channel of
28.8 um, so 2,867.04 um. Its height is the sum of the rows:

.. list-table:: Top die height (floorplan log of the signed-off top)
   :header-rows: 1
   :widths: 60 40

   * - Row
     - Height
   * - South margin with the TopMetal1 ties
     - 31.08 um
   * - Four partitions
     - 4 x 1,013.04 um
   * - Four channels between rows
     - 23.52, 28.56, 29.82 and 23.52 um
   * - Strip
     - 669.06 um
   * - North margin with the TopMetal1 ties
     - 28.98 um
   * - Die
     - 4,886.70 um

The strip's own cells take 689,991 um2 with scan and its four macros
385,067 um2. With 10% of repair growth on the cells, 1,144,057 um2 must fill
62% of the die's width, which asks for 643.6 um, or 171 rows (646.38 um). The
strip then grows by six rows until the channel north of it, whose far edge
lies on a gcell boundary, is wide enough for its two TopMetal1 ties. That
gives 177 rows (669.06 um). The die is 2,867.04 x 4,886.70 um, or 14,010,340 um2.

Utilization
~~~~~~~~~~~

Utilization is the area of a level's placed standard cells and macros over
the area that its floorplan sizes. Fill and decap cells are left out, and
antenna and tie cells count. ``make utilization`` measures both final layouts
and fails a level whose figure, rounded to one decimal, is below 60.0% or
above 64.0%, two points either side of the 62% target. A miss that
``signoff/pending`` lists under ``utilization-tfe_pipe`` or
``utilization-tfe`` is reported and does not fail.

The partition is measured over its core.

The top is measured over the strip, because the strip is the only region of
the top that its floorplan sizes. The check finds the strip in the layout
itself as the tallest band of abutting rows that has partitions north and
south of it and none beside it, and it fails when no such band exists. The
strip spans the die's width and the height from its lowest row to its highest
row. Every cell and macro whose centre lies inside it is counted. The cells of
the west and east channels (port buffers, the hold delay cells on the texel
outputs and antenna diodes) are reported apart, and so is the figure over the
whole top outside the partitions. Neither of these is judged.

.. list-table:: Utilization of the signed-off layouts (``make utilization`` on the layouts of the partition's fifth and the top's third whole sign-off run)
   :header-rows: 1
   :widths: 30 30 25 15

   * - Figure
     - Measured over
     - Counted
     - Value
   * - Partition, judged
     - Core, 2.819 mm2
     - 62,852 cells, 6 macros
     - 61.5%
   * - Top strip, judged
     - 2,867.04 x 669.06 um (1.918 mm2)
     - 37,839 cells, 4 macros
     - 61.0%
   * - Top channels, not judged
     - Their rows, 0.213 mm2
     - 2,987 cells (0.032 mm2)
     - 14.8%
   * - Whole top outside the partitions, not judged
     - 2.454 mm2
     - 40,826 cells, 4 macros
     - 49.0%

Power
-----

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails,
Metal5 straps across the macros' Metal4 supply pins, and TopMetal1 straps,
which are the partitions' supply pins and lie under the top's strap groups.
Because the pins of one net come in runs of four, each pin also has a 4 um
TopMetal1 strap of the other net 30 um to each side, and 2 um Metal5 ties of
each net on a 37.8 um pitch join every TopMetal1 strap to the pins. A rail then
meets a via stack of each net at least every 150 um, where runs of up to
640 um had none.
The top routes signals up to Metal5 and keeps TopMetal2 for power.

Five VDD and five VSS taps on TopMetal2 are fixed by the pad ring:

.. list-table::
   :header-rows: 1

   * - Tap x (share of die width)
     - 0.1
     - 0.3
     - 0.5
     - 0.7
     - 0.9
   * - North edge
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - South edge
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Each tap feeds a group of eight TopMetal2 straps, 19 um wide on a 30 um
pitch, that runs the full die height. A group holds 152 um of metal and fills
63% of any stretch of it, within the layer's density limit of 70% in every
200 um window. The VDD and VSS groups of a tap position lie side by side,
so between two groups of one net lie two groups of the other, 98 um apart.
That gap holds two straps of the first net, 50 um apart, so that no rail of
the strip runs more than about 300 um between via stacks of its own net, and
every buffer macro has straps of both nets above it. Same-net straps are
tied on TopMetal1 in every channel between rows and in both margins, by a
tie of each net up to 12 um wide, and each group joins the partitions'
TopMetal1 pins below it by TopVia2. The strip's Metal1 rails join the straps
above them by via stacks of four columns of cuts, and the west and east
channels' rails have 8 um straps of their own.

The drop limit is 2% per rail at 1.25 times the sustained run's power. Static
drop scales with current, so at the sustained run's own power the limit is
1.6%, shared as 1.2% for the top and 0.4% for a partition, because the two
levels' drops add. At 1.25 times the sustained power the same shares are
1.5% for the top and 0.5% for a partition. Current density is held under 60%
of the technology LEF's DC limit at 1.25 times that power.

The top's floorplan and placement stages estimate the static drop and stop
with a ``FAIL grid:`` line when either rail is over the top's 1.5%. In the
estimate every signal pin toggles in a fifth of the core clock's cycles,
every single-port macro reads in every cycle, and each fill buffer macro
takes one write and one read in every cycle. Each partition draws what its
final database gives at these rates. Before placement only the partitions
and the fill buffer's macros draw current. The power at these rates is taken
as 1.25 times the sustained run's power with no further factor, because on
release 1.0's layout it came to 1.20 times the sign-off's power on that
basis. The drop is solved from the ten taps with the technology LEF's
resistances, in the solver that the sign-off's drop check uses. The router's
own solver read 0.88% on VDD where the sign-off read 0.61%, on release 1.0's
final layout with the same taps, resistances and instance powers, so the
estimate does not use it.

The table sets the estimate on release 1.0's layout against the Release 1.0
run's sign-off, both at 1.25 times the sustained power (1.613 times the
sign-off power):

.. list-table:: Drop estimate against the sign-off (release 1.0's layout, Release 1.0 run)
   :header-rows: 1
   :widths: 34 38 28

   * - Figure
     - Estimate
     - Sign-off
   * - Each partition
     - 135.5 mW
     - 109.4 mW
   * - Fill buffer macros
     - 26.6 mW
     - 17.2 mW
   * - Strip's cells
     - 53.6 mW placed, before the clock tree
     - 63.3 mW
   * - Whole top
     - 568.6 mW before placement, 622.2 mW placed
     - 518.1 mW
   * - Static drop, VDD
     - 1.01% before placement, 1.12% placed
     - 0.99%
   * - Static drop, VSS
     - 0.98% before placement, 1.09% placed
     - 1.03%

The estimate agrees with the sign-off's drop within 15%, from 4% under
(before placement, VSS) to 13% over (placed, VDD). Its partition power is
about a quarter too high. Before placement this makes up for the strip's
cells, which are left out and give about a fifth of the sign-off's drop at
the worst node. After placement it outweighs the clock tree and hold buffers
that are still to come, so the placed figure reads high. A floorplan figure
within 15% of the budget can still stop the placement, and only the
sign-off's drop check decides. You can give another budget with
``TOP_DROP_BUDGET``, and ``make drop-estimate-test`` shows the floorplan stop
on a budget just under its own figure.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Interface
     - Budget, each direction
   * - Request ports
     - 2.7 ns of 6.667 ns
   * - Texel ports
     - 3.0 ns
   * - L2 miss and fill ports
     - 3.6 ns
   * - Register port
     - 9 ns of 20 ns
   * - Every other port, and every port in ``shift`` mode
     - 25% of its clock's period
   * - Driver and load at every port
     - ``sg13g2_buf_4`` and 20 fF

Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns, with 5% on-chip
variation early and late, setup at the slow corner (1.08 V, 125 C) and hold at
the fast one. Every port is registered at the partition boundary, and every
partition-to-strip connection runs from a register to a register.

The partition's budgets are derived from the top's. Its request and texel
ports reach the top's pins through one port buffer and the channel wire, so
they take the top's 2.7 and 3.0 ns plus 0.3 ns for those: 3.0 and 3.3 ns. The
strip-side, far-side, reset, MBIST and event ports run from a register in one
partition or the strip to a register in another across the top's wires. Of
such a period the sender keeps 40%, the wire 20% and the receiver 40%, so each
side sees 60% of the period outside it. Test ports, and every port in
``shift`` mode, take the top's 25% plus 5% for the top's wires.

Sizes
-----

The first synthesis redoes the sizes in this guide from measured cell counts
and areas. Its record, with the choice of ``L``, is in ``runs/``.

Verification
------------

The miss and fill protocol and the pipe's tag and data pipeline are checked in
Murphi before the RTL (see the protocol model guide, Uklune-TFE protocol
models). A reference model in the testbench follows the interface guide bit
for bit and checks every texel, weight and register read. The testbench is
self-checking and runs at the top level, where the partition is tested in
place. Its runs and directed cases are listed in ``tests/cases``.

RTL freeze
----------

The RTL was frozen at commit ``9703bd9`` (Read the probe queue's head and
the counters through muxes over their entries only). Three changes after
freeze cut release 1.1's power: ``49704a6``, ``5bf9313`` and ``42d5737``.
Seven more mend faults against the interface guide and the SRAM datasheets
after release 1.1: ``5369581``, ``7f62acf``, ``ab02045``, ``15af45b``, ``39a8a23``,
``2d77f43`` and ``d9c864a``, all part of release 1.2. The runs that decided
the freeze, and the reason of every RTL change after it, are in the record
RTL freeze in ``runs/``. A later RTL change needs
a reason from a sign-off report, a review or a failing test, and the record
of the run that shows it.
