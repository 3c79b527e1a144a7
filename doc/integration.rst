Uklune-TFE integration notes
============================

``tfe`` is one hard block for the IHP SG13G2 PDK. It holds the four placed
copies of the pipe partition ``tfe_pipe`` and the strip between them, and you
place it in the chip as a single macro from its hand-off views (Hand-off
views, reports and flat timing). What is seen at its ports and registers is
specified in the interface guide (Uklune-TFE interface).

Unless a figure names another run, it comes from the release run of release
1.2 (Release 1.2 run), in which both levels ended SIGNOFF PASS under the
release bars, and from the hand-off that was then built from the same
checkout.

Outline
-------

The die is 2,867.04 x 4,886.70 um (14.010 mm2), which is also the size of the
abstract. Place the block as drawn (orientation N), so that requests enter
from the west, texels leave to the east and the supply taps meet the pad ring
on the north and south edges. The rows are stacked as follows, every
partition from x = 28.80 to 2,838.24 um and the strip across the full width.

.. list-table:: Rows, south to north
   :header-rows: 1
   :widths: 40 30 30

   * - Row
     - From y (um)
     - To y (um)
   * - ``u_pipe3``, mirrored
     - 31.08
     - 1,044.12
   * - ``u_pipe2``, mirrored
     - 1,067.64
     - 2,080.68
   * - Strip
     - 2,109.24
     - 2,778.30
   * - ``u_pipe1``
     - 2,808.12
     - 3,821.16
   * - ``u_pipe0``
     - 3,844.68
     - 4,857.72

The abstract closes every layer from Metal1 to TopMetal2 over the die and
draws the real wires within 30 um of the edge, so the chip must route nothing
across ``tfe``. TopMetal2 carries the block's own strap groups over its full
height.

Signal pins
-----------

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep on Metal3 or
Metal5. Each request and texel pin lies straight across the channel from the
partition pin that it serves, on the same layer and track, so these pins sit
opposite their own pipe. The L2, register, clock, reset and test pins lie on
the west edge within the strip's span, at least 7.56 um inside either end. The
abstract gives the position of every pin.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 36 10 18 26 10

   * - Ports
     - Edge
     - Layers
     - Span in y (um)
     - Pins
   * - ``req0_*``
     - West
     - Metal3, Metal5
     - 3,850.14 to 4,562.46
     - 130
   * - ``req1_*``
     - West
     - Metal3, Metal5
     - 2,813.58 to 3,525.90
     - 130
   * - ``l2_*``, ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,
       ``scan_*``, ``test_mode``
     - West
     - Metal3, Metal5
     - 2,117.22 to 2,770.74
     - 345
   * - ``req2_*``
     - West
     - Metal3, Metal5
     - 1,362.90 to 2,075.22
     - 130
   * - ``req3_*``
     - West
     - Metal3, Metal5
     - 326.34 to 1,038.66
     - 130
   * - ``tex0_*``
     - East
     - Metal3, Metal5
     - 4,102.98 to 4,682.58
     - 290
   * - ``tex1_*``
     - East
     - Metal3, Metal5
     - 3,066.42 to 3,646.02
     - 290
   * - ``tex2_*``
     - East
     - Metal3, Metal5
     - 1,242.78 to 1,822.38
     - 290
   * - ``tex3_*``
     - East
     - Metal3, Metal5
     - 206.22 to 785.82
     - 290
   * - ``VDD``, ``VSS``
     - North, south
     - TopMetal2
     - see `Supply`_
     - 70 rectangles

.. list-table:: Clock, reset and test pins (west edge, centre of the pin)
   :header-rows: 1
   :widths: 40 30 30

   * - Pin
     - Layer
     - y (um)
   * - ``clk``
     - Metal3
     - 2,441.46
   * - ``reg_clk``
     - Metal5
     - 2,606.94
   * - ``rst_n``
     - Metal3
     - 2,202.90
   * - ``reg_rst_n``
     - Metal3
     - 2,432.22
   * - ``scan_en``
     - Metal3
     - 2,434.74
   * - ``test_mode``
     - Metal3
     - 2,309.58

Supply
------

``tfe`` is fed through ten taps on TopMetal2, five of each net, which are its
only supply pins. They lie at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width on
both the north and the south edge, with the other net opposite: north VDD,
VSS, VDD, VSS and VDD from west to east, and south the reverse. At each
position the north tap lies just west of it and the south tap just east of
it. A tap is seven pin rectangles of 19 x 10 um on a 30 um pitch at the die
edge, on the ends of seven of the eight straps of one TopMetal2 group that
runs the full die height. The pad ring fixes the taps, and their positions
do not change when the grid inside ``tfe`` does. Connect the ring to every
rectangle of every tap.

.. list-table:: Taps
   :header-rows: 1
   :widths: 12 12 12 22 12 22

   * - Position
     - x (um)
     - North tap
     - North rectangles, x (um)
     - South tap
     - South rectangles, x (um)
   * - 0.1
     - 286.7
     - VDD
     - 79.7 to 278.7
     - VSS
     - 294.7 to 493.7
   * - 0.3
     - 860.1
     - VSS
     - 653.1 to 852.1
     - VDD
     - 868.1 to 1,067.1
   * - 0.5
     - 1,433.5
     - VDD
     - 1,226.5 to 1,425.5
     - VSS
     - 1,441.5 to 1,640.5
   * - 0.7
     - 2,006.9
     - VSS
     - 1,799.9 to 1,998.9
     - VDD
     - 2,014.9 to 2,213.9
   * - 0.9
     - 2,580.3
     - VDD
     - 2,373.3 to 2,572.3
     - VSS
     - 2,588.3 to 2,787.3

North rectangles span y = 4,876.70 to 4,886.70 um and south rectangles
y = 0 to 10 um.

Current at the taps
~~~~~~~~~~~~~~~~~~~

The specification measures the supply at 1.25 times the power of the
sustained run, in which every pipe runs at the full BC1 trilinear rate and
the fill port is busy in every cycle. The sign-off power is 245.16 mW at the
slow corner (1.08 V, 125 C), from the activity of the testbench's workload
run, with each partition counted at the 50.97 mW of its own run. The workload
spends 2,700 of its 3,483 cycles at full rate and the rest in reset, the tag
clear and the drain, so charging its whole energy to the busy cycles bounds
the sustained run's power at 1.290 times the sign-off power. The taps must
therefore deliver 1.613 times the sign-off power (395.3 mW), which is
366.0 mA on each net, or 73.2 mA per tap on average. These factors are the
ones that ``make power-checks LEVEL=tfe`` prints for that run's output.

Current does not divide evenly between the taps. Each tap's share below is
the sum of the currents that the sign-off drop solver found in the segments
that leave that tap's rectangles, as ``make power-checks LEVEL=tfe`` prints
it and the hand-off's drop report lists it. The solver holds every rectangle
of a net at the same ideal voltage, so a ring that lets the taps of a net
differ will move current between them.

.. list-table:: Current per tap
   :header-rows: 1
   :widths: 40 30 30

   * - Tap
     - At sign-off power (mA)
     - At 1.25 times sustained power (mA)
   * - VDD north 0.1
     - 49.0
     - 79.1
   * - VDD south 0.3
     - 40.1
     - 64.7
   * - VDD north 0.5
     - 49.8
     - 80.3
   * - VDD south 0.7
     - 40.0
     - 64.6
   * - VDD north 0.9
     - 48.0
     - 77.4
   * - VSS south 0.1
     - 34.1
     - 54.9
   * - VSS north 0.3
     - 63.5
     - 102.5
   * - VSS south 0.5
     - 36.2
     - 58.3
   * - VSS north 0.7
     - 63.0
     - 101.6
   * - VSS south 0.9
     - 30.2
     - 48.7
   * - Each net, all five taps
     - 227.0
     - 366.0

The rectangle that carries the most current is one of the seven of the VDD
tap south 0.7, at x = 2,194.9 to 2,213.9 um, with 10.83 mA at sign-off power
and 17.5 mA at 1.25 times sustained power, and for VSS one of the tap north
0.7, at x = 1,829.9 to 1,848.9 um, with 14.68 mA and 23.7 mA.

Size each connection for its own tap's figure, 102.5 mA at the worst VSS tap
and 80.3 mA at the worst VDD tap, and not for the average. The shares belong
to the grid of that run. A change of the grid inside ``tfe`` can move current
between the taps of a net, but it does not move the taps.

Drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~

At 1.613 times the sign-off power the static drop from the taps is 0.84% on
VDD and 0.75% on VSS over the top's grid, and 0.15% and 0.20% inside a
partition at 1.613 times its own sign-off power. The drops of the two levels
add, to 0.98% and 0.95% against the specification's 2% per rail. Both
figures take the taps as ideal sources, so the drop in the pad ring and the
package is the chip's own and comes on top.

The current density is judged against 60% of the technology LEF's DC limit
at the same power, and no segment of either level is over that bar. The
worst segment of the top is a Metal1 rail at 61.9% of the bar (VDD), and
the worst on VSS is a Metal1 rail at 31.0%. TopMetal2 reaches at most 9.3%.
The partition's worst is 46.2%, on a VSS Metal1 rail. The hand-off's current
density reports list the worst segment of every layer.

Clocks
------

``clk`` and ``reg_clk`` are the only clock roots. Each has its own tree
inside ``tfe``, which starts at its pin. The ``clk`` tree runs trunks at twice
the least width and spacing to the four partitions' ``clk`` pins and
balances every partition's registers against the strip's registers and the
fill buffer's macros. The ``reg_clk`` tree serves the 466 registers of the
register block.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``clk``
     - ``reg_clk``
   * - Period in ``func`` and ``mbist``
     - 6.667 ns (150 MHz)
     - 20 ns (50 MHz)
   * - Period in ``shift``
     - 40 ns
     - 40 ns
   * - Pin capacitance, slow corner
     - 68.2 fF
     - 24.1 fF
   * - Mean arrival at the strip's registers, slow, typical and fast
     - 2.84, 1.78 and 1.18 ns
     - 0.60, 0.38 and 0.26 ns
   * - Latest arrival (insertion), flat, slow and fast
     - 3.19 and 1.42 ns
     - 0.65 and 0.29 ns
   * - Skew, flat, slow and fast
     - 0.30 and 0.25 ns
     - 0.04 and 0.02 ns
   * - Skew with the 5% derates, flat, slow and fast
     - 0.57 and 0.36 ns
     - 0.10 and 0.04 ns

The pin capacitance is that of the hand-off's timing views, and the flat
figures come from flat timing on sign-off's netlists and parasitics. The flat
figures of ``clk`` count every register and macro clock pin of the strip and
of the four partitions. The partitions' registers arrive at 2.95 to 3.12 ns
at the slow corner, and the strip's at 2.89 to 3.19 ns. Those of
``reg_clk`` count its 466 registers, all in the strip. The specification's
limits are 5.1 ns of insertion and 0.6 ns of skew, for each clock and for the
skew with derates too. The mean arrivals come from sign-off's clock check,
which also finds every port register of ``clk`` within 0.073 ns of its mean
at the slow corner.

Drive each clock pin at least as strongly as an ``sg13g2_buf_4``, the driver
with which every input of ``tfe`` was timed. The timing views state the
latency from each clock pin as clock tree path arcs, so a tree builder that
reads them can balance ``tfe`` as one sink, as the top balances its
partitions.

Port budgets count from the mean arrival of the clock at ``tfe``'s
registers and not from the clock pin. Balance the chip's tree so that the
registers that face ``tfe``'s ports see the edge when ``tfe``'s registers do,
2.84 ns after the ``clk`` pin at the slow corner, or take the difference out
of the budgets below.

Resets and clock domains
------------------------

``clk`` and ``reg_clk`` are asynchronous to each other, and no phase relation
is assumed. ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
``reg_ack``, ``reg_rdata`` and ``reg_rst_n`` belong to ``reg_clk``, and every
other functional port belongs to ``clk``. Drive and sample each port from its
own clock domain. Every crossing between the two clocks lies inside ``tfe``
and passes a synchronizer or a synchronized handshake.

``rst_n`` and ``reg_rst_n`` are active low. You can assert either at any
time, asynchronously and alone. Each is released through a two-stage
synchronizer in the strip and one register for each destination, so the four
pipes and the strip leave reset on one edge and the chip needs no
synchronizer of its own. The constraints time each release like an input of
its own clock, so a release from a register on that clock meets them as
they stand.

The interface guide (section Resets) gives what each reset does alone, while
asserted and after its release.

L2 must follow the reset rule of the L2 port below. In test mode
(``test_mode`` high) the synchronizers are bypassed, so both resets act
directly from their pins.

Port budgets
------------

The budgets are the longest external delay at each port, counted from the
mean arrival of the port's clock at ``tfe``'s registers. The least delay is
0 ns at every port in every mode. Every input is timed as driven by an
``sg13g2_buf_4`` and every output with a load of 20 fF, so keep the pin's
load, wire included, at 20 fF or less. Setup is timed at the slow corner
(1.08 V, 125 C) with 0.2 ns of uncertainty, hold at the fast corner
(1.32 V, -40 C) with 0.05 ns, and both with 5% derates early and late on
cells and nets.

.. list-table:: Longest external delay by mode
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - ``func`` and ``mbist``
     - ``shift``
   * - ``reqP_valid``, ``reqP_data`` (in), ``reqP_ready`` (out)
     - ``clk``
     - 2.7 ns
     - 10 ns
   * - ``texP_ready`` (in), ``texP_valid``, ``texP_data`` (out)
     - ``clk``
     - 3.0 ns
     - 10 ns
   * - ``l2_miss_*``, ``l2_fill_*``, each way
     - ``clk``
     - 3.6 ns
     - 10 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in),
       ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 9.0 ns
     - 10 ns
   * - ``rst_n``
     - ``clk``
     - 1.667 ns
     - 10 ns
   * - ``reg_rst_n``
     - ``reg_clk``
     - 9.0 ns
     - 10 ns
   * - ``scan_in[38:0]``, ``scan_out[38:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 1.667 ns
     - 10 ns
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``reg_clk``
     - 5.0 ns
     - 10 ns

In ``func`` and ``mbist`` the test ports and ``rst_n`` take 25% of their
clock's period, and ``reg_rst_n`` takes the register port's 9 ns. In
``shift`` every port takes 25% of the 40 ns period. ``scan_en`` and
``test_mode`` are held by case analysis in every mode, so no mode times a
change of either, and a capture cycle, in which ``scan_en`` falls, is not
constrained. With these budgets the top's sign-off in the release run has
+0.119 ns of worst setup slack at the slow corner and +0.038 ns of worst
hold slack at the fast corner, over every mode.

L2 port
-------

Connect L2 to the ``l2_miss_*`` and ``l2_fill_*`` ports. L2 must:

* return exactly one fill for each miss, with the miss's ``l2_miss_id`` as
  ``l2_fill_id``, in any order.
* return the whole 16-byte line, byte ``k`` in bits ``8k+7:8k``.
* return no fill for a miss that it received before ``rst_n`` was last
  asserted. Reset L2's miss tracking with ``rst_n``, or have L2 drop the
  fills of misses from before the reset.

A fill whose id has no outstanding miss is dropped and sets
``STATUS.fill_error``. At a miss-to-fill latency of 16 cycles or less every
pipe runs at full rate. A longer latency is handled correctly but slows the
pipes. ``l2_fill_ready`` is high whenever ``rst_n`` is released and the tag
clear has ended, because every outstanding miss owns its buffer slot. L2 may
hold ``l2_miss_ready`` low at any time.

Textures
--------

Texture images must be stored in the layout of the interface guide (section
Texture layout in memory). Each block row starts on a 16-byte line, BC1 rows
are padded to whole block pairs, and the levels follow one another from the
base. A mip chain packed byte by byte is not read correctly.

Register port and MBIST
-----------------------

The register port is a four-phase handshake on ``reg_clk`` (interface guide,
section Register port). Memory BIST runs over it with both test inputs low
and both clocks at their functional rates, in the ``mbist`` mode, which takes
the functional constraints. Every macro is tested at once by eleven engines,
one for each pipe's six macros and one for the fill buffer's four.

#. Write 1 to ``MBIST_CTRL`` (``0x0010``). Every ``reqP_ready`` then goes
   low, probes already accepted complete with their texture data, and the
   engines start once the pipes, the miss and fill queues and the fill
   buffer are empty. Keep L2 and every ``texP_ready`` running until then,
   because a texel port that is held back delays the start.
#. Read ``MBIST_CTRL`` until it reads 4 (done). It reads 1 while the request
   is pending and 2 while the engines run.
#. Read ``MBIST_FAIL`` (``0x0014``). Bit ``6P + n`` is macro ``n`` of pipe
   ``P`` (0 even tag, 1 odd tag, 2 and 3 even banks, 4 and 5 odd banks), and
   bits 24 to 27 are the fill buffer's macros. A value of 0 passes.

From the end of the drain to the pipes accepting requests again, a run takes
at most 5,160 cycles (interface guide, section MBIST). On the hand-off's
flat netlist the bench, which reads ``MBIST_CTRL`` every 50 ``reg_clk``
cycles, saw done 5,281 core cycles after its write. After the run every tag
is invalid, the fill buffer is empty and the pipes accept requests again.
``done`` and the fail bits stay until the next request or ``rst_n``. A
write of 1 is ignored while ``MBIST_CTRL`` reads 1 or 2, which it can still
do for 6 ``reg_clk`` cycles after the pipes accept requests again or after
``rst_n`` falls (interface guide, section MBIST). On that netlist the
run read ``MBIST_FAIL`` 0, every one of the 28 macros took 2,560 BIST writes
and 2,560 BIST reads, and a stuck bit planted in pipe 2's even bank 1 read
``0x00008000`` (the hand-off's MBIST report).

Test
----

Tie ``scan_en`` and ``test_mode`` to 0 in functional operation. Every
flip-flop is on one of 40 scan chains, and no chain crosses a clock domain.
The clock gates open when ``scan_en`` is high.

.. list-table:: Scan chains (the hand-off's scan shift report)
   :header-rows: 1
   :widths: 36 24 14 26

   * - Ports
     - Chains
     - Clock
     - Flip-flops per chain
   * - ``scan_in[8P+7:8P]``, ``scan_out[8P+7:8P]``
     - Pipe ``P``, chains ``8P`` to ``8P+7``
     - ``clk``
     - 1,537, and 1,536 on ``8P`` and ``8P+4``
   * - ``scan_in[38:32]``, ``scan_out[38:32]``
     - Strip
     - ``clk``
     - 988 or 989
   * - ``scan_in[39]``, ``scan_out[39]``
     - Strip, register block
     - ``reg_clk``
     - 466

The chains hold 56,561 flip-flops. To shift, hold ``scan_en`` and
``test_mode`` high and both resets high, and run ``clk`` and ``reg_clk`` at
25 MHz or less. The two clocks need no alignment, and the scan shift check
drove both from one source. That check drives ``scan_in`` and samples
``scan_out`` on the falling edge, and every chain delivers its input
unchanged after exactly its length in cycles. Capture was not simulated, and
test patterns are not part of the hand-off.

What the hand-off views do not cover
------------------------------------

Build and read the views as the hand-off guide describes (Hand-off views,
reports and flat timing). Note the following before you rely on them.

* The parasitics are the flow's extraction with the kit's nominal rules, so
  the slow, typical and fast files of a level hold the same values.
  Sign-off scales every capacitance by 1.12 at the slow corner and 0.88 at
  the fast one. Its extraction also gives long clock wires two to five times
  the resistance that the flow's gives them, with the same capacitance
  within 12% (RTL repairs after release 1.1, section ECO on the routed top).
  Flat timing on the hand-off's parasitics reads setup +0.237 ns, insertion
  3.02 ns, skew 0.27 ns and 0.53 ns with derates at the slow corner, and
  hold +0.071 ns at the fast corner, against +0.111 ns, 3.19 ns, 0.30 ns,
  0.57 ns and +0.038 ns on sign-off's parasitics. The hand-off's parasitics
  therefore read the clock tree and the long wires too fast. Time with
  sign-off's parasitics (hand-off guide, section Timing sign-off's output)
  before you count on the margin, or scale the hand-off's. Scaling the
  capacitance alone does not make up for the lower resistance.
* The top's timing views time the strip's own paths and take the
  partitions' arcs from the partition's views. Paths inside a partition, and
  the arrival of ``clk`` at the partitions' registers, are seen only by flat
  timing, with the top's and the partition's netlists linked and the
  partition's parasitics read once for each of ``u_pipe0`` to ``u_pipe3``
  (hand-off guide, section Flat timing).
* The timing views are written from the functional constraints only. They
  hold no ``shift`` mode. ``scan_en`` and ``test_mode`` have no arcs, and
  neither have the reserved bits ``reqP_data[127:126]`` and
  ``texP_data[286:281]`` (driven at 0) or ``reg_wdata[31:1]``, which no
  register takes.
* The top's views leave out the bounds between ``clk`` and ``reg_clk``, which
  makes them tighter than the design.
* The views carry no power figures. Take the supply currents from `Supply`_.
* The partition's views describe one copy at its boundary, as the top was
  laid out with it. They hold no path inside the partition and no power.
* The drop and current figures stop at the taps. The pad ring, the package
  and their current density are the chip's to check.
* The scan chains are found by tracing the netlist. No scan description or
  test pattern is handed off, and only shifting was simulated.
* The MBIST simulation has no delays. Running it at speed rests on static
  timing in the ``mbist`` mode.
* Release 1.2's GDS breaks the kit's N-well and Metal2 spacing (NW.b, M2.b)
  along the shared edge of the fill buffer's two macro rows, which abut at
  y = 2443.61 um: the kit's decks find 1,034 M2.b and 4 NW.b markers at
  each of its two columns (x = 734.88 to 1437.71 um and 1552.91 to
  2255.74 um). Sign-off's ``drc`` does not count markers inside the kit's
  macros, so it passed the release. A chip-level run of the kit's decks on
  release 1.2 shows them. ``main`` stands the rows 3.36 um apart, and no
  release has that yet (record Buffer macro rows apart).
