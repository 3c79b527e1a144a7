Top clock tree and routing
==========================

These runs take the top from its placed floorplan through the clock trees,
global route, detailed route and the ECO stage, on the partition's views
written from its routed database. The partition was being rebuilt at the
same time, so every stage ran from copies of its views into scratch folders
(``build/tfe/dev``) with the scripts of ``flow/tfe``. No stage was run through
``make``, whose stamps would have sent the partition back through its own
stages. Each stage took under two minutes on 4 threads. The figures are those
of the last run, whose grid is attempt 4 of the grid record (Top supply grid
and static drop).

Global route overflow
---------------------

The last placement's trial route left 158 gcell edges over capacity, 118 of
them on Metal2, at the ends of the buffer macro block. Nets that cross the
strip from north to south must go round the block, because the macros close
Metal1 to Metal4 and Metal5 runs east to west. At both ends of the block that
detour runs under a strap group. The rails' via stacks stood in every row
under every strap, and each stack's pads on Metal2 to Metal4 were 3.16 um
wide, eight columns of cuts. About seven vertical tracks were cut under each
of the 80 straps over the strip's whole height, a tenth of its vertical
tracks. Stacks of four columns halve the pads.

.. list-table:: Trial route after placement (old partition views)
   :header-rows: 1

   * - Via stacks
     - Edges over capacity
     - On Metal2, Metal4
     - Worst setup slack
   * - eight columns
     - 156
     - 11, 111
     - -0.199 ns
   * - four columns
     - 19
     - 16, 3
     - +0.091 ns
   * - two columns
     - 34
     - 24, 2
     - -0.093 ns

Two columns gained nothing more and raised the drop, so four were kept. The
buffer macro columns now also stand three gcells (21.6 um) apart, which gives
wires a way across the block in its middle. With the routed partition's
views, the global route stage routes with no edge over the tracks that
exist::

   [INFO GRT-9010] 141 gcell edges exceed the adjusted capacity by 148 tracks;
   all have free tracks.

The adjusted capacity is what the stage keeps back for detailed routing
(30% of Metal2 and half again over the strip, half of Metal3, 15% above).
These edges lie at the block's two ends and use part of that reserve.

Clock tree
----------

``clk`` and ``reg_clk`` get their trees from their west-edge ports, with
leaves of eight sinks at most. Each partition's ``clk`` pin is a sink whose
own latency the tree builder reads from the partition's timing view (its
clock tree path arcs, 1.40 to 1.55 ns at the slow corner for the slew at
the pin), so the partitions' registers are balanced against the strip's
registers and the buffer macros' clock pins. The 14 nets from the root to
the four ``clk`` pins then get the rule ``clock_trunk``, at twice the least
width and spacing on every layer.

The flat figures add each partition's view latency to the arrival at its
pin. Skew is the spread of the latest arrivals at one corner. The figure
with the 5% derates applied early and late, the latest late arrival less
the earliest early one, stands beside it.

.. list-table:: Flat clk tree at the slow corner
   :header-rows: 1

   * - Stage
     - Insertion
     - Skew
     - Skew with derates
   * - tree, placement wires
     - 2.40 ns
     - 0.17 ns
     - 0.37 ns
   * - global route
     - 2.70 ns
     - 0.39 ns
     - 0.61 ns
   * - detailed route, extracted
     - 2.53 ns
     - 0.36 ns
     - 0.56 ns

At the fast corner the routed tree has 1.18 ns of insertion and 0.20 ns of
skew (0.28 ns with derates). Both limits, 5.1 ns and 0.6 ns, are met.

One run had the buffer macros 4.8 um apart and the block 83 um further east.
Its tree had branches that crossed the block from north to south, which the
global route took round the block's end, and 500 registers arrived 0.5 to
1.0 ns late (flat skew 1.01 ns at global route). The gap of three gcells
ended that. Evening the tree out on the global routes
(``repair_clock_tree``) brought the builder's own skew from 366 to 274 ps,
but the flat skew rose from 0.37 to 0.47 ns at global route and ended at
0.40 ns (0.61 ns with derates) once routed, because the builder does not
count the partitions' latency as the flat figures do. It is not used. On the
routed tree it found no round that gained.

Timing
------

The constraints are read again once the trees stand, so that the port
budgets count from the registers' mean arrival. Setup is repaired in every
mode at the slow corner, and hold with the fast corner loaded beside it, to
0.03 ns at registers and 0.1 ns at the buffer macros' inputs.

.. list-table:: Worst slack by stage
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Hold, slow
   * - placement
     - +0.136 ns
     -
     -
   * - tree and repair
     - +0.119 ns
     - +0.045 ns
     - +0.172 ns
   * - global route and repair
     - +0.173 ns
     - +0.047 ns
     - +0.189 ns
   * - detailed route, extracted
     - +0.097 ns
     - +0.037 ns
     - +0.176 ns
   * - ECO
     - +0.098 ns
     - +0.050 ns
     - +0.194 ns

The tree repair added 2,232 buffers and 850 hold buffers, and the repair on
the global routes 1,246 hold buffers more. The routed design had 18 slew,
load and fanout violations: ``u_pipe1/miss_valid`` and ``u_pipe2/miss_valid``
each drove 12 pins against the limit of 8, a buffer macro's
``A_BIST_DIN[1]`` saw 0.79 ns of slew against 0.60 ns, and some repair
buffers broke the slew and load limits. The ECO stage repaired them all on
the routed database. In an earlier run with the same placement, it also
mended a setup miss of 28 ps that the routes had left.

Antennas
--------

The partition's views now give its pins' gate areas. Before global routing,
a diode goes beside every partition input and beside every gate that a
partition output drives, on nets whose pins lie more than 60 um apart (564
diodes). Shorter nets, such as the port wires across the west and east
channels, are left out, and so are nets between two partitions, since the
channels between rows hold no rows. The global route's antenna repair found
39 violations and left none. Detailed routing broke 185 nets again, many of
them between two partitions, and rounds of antenna repair and routing left
2::

   Net: net1403
     Pin:   u_pipe2/tex_data[116] (tfe_pipe)
       Layer: Metal3
         Cumulative area ratio:  363.33
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Router markers
--------------

Detailed routing ends with 31 markers, and the ECO's three fresh routes of
the marked nets leave 29, all Metal3 or Metal5 spacing at the partitions'
east edges::

   violation type: Metal Spacing
     srcs: net:net1679 inst:u_pipe3
     bbox = (2830.1800, 178.8200) - (2830.2650, 179.0200) on Layer Metal3

Each is a texel wire at its partition pin. The partition's view draws the
wire inside the partition that leads to each edge pin as an obstruction
without a net, which ends 0.38 um short of the pin's outer end. A top wire
that turns or ends on the free 0.38 um of the pin then lies closer than the
layer's spacing of 0.21 um to the obstruction. The earlier run with the
macros abutted routed every texel connection straight onto its pin's track
and left no such marker, so the count follows the routes in the east
channel, which also holds the texel ports' buffers and several hundred hold
buffers. A view that leaves a pin's own wire out of the obstructions, or
pins that reach deeper than the obstruction, would remove the cause.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, every mode
     - +0.098 ns, no failing endpoint
   * - Hold, fast corner, every mode
     - +0.050 ns (macro inputs held to 0.1 ns)
   * - Flat clk insertion and skew, slow
     - 2.53 ns and 0.36 ns (0.56 ns with derates)
   * - Global route
     - no edge over the tracks, 141 over the adjusted capacity
   * - Router markers
     - 29, at texel pins
   * - Antenna violations
     - 2, texel nets
   * - Wiring faults
     - 0
   * - Slew, capacitance and fanout
     - no violation
   * - Floorplan check, placed DEF
     - 0 failed

Not checked
-----------

- ``make`` did not run the top's stages, so ``build/tfe`` still holds the
  last committed placement, and no GDS was merged.
- The early sign-off run on the placed DEF gave SIGNOFF PARTIAL, with lock,
  exceptions, constrained and sdc passed. No whole sign-off run was made.
- The flat tree takes each partition's latency from its view, not from its
  extracted netlist.
