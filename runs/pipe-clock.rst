Partition clock tree
====================

The partition's tree is built from its ``clk`` pin over 11,219 sinks: 11,207
flip-flops, the clock gates' own inputs and the six macros' ``A_CLK`` and
``A_BIST_CLK`` pins. Leaves drive eight sinks at most (the kit's fanout limit
of 8) and the skew is bounded at 0.12 ns. The tree stage then reads the
constraints again with the tree built, so the port budgets count from the
registers' mean arrival, repairs setup at the slow corner and repairs hold in
the ``func``, ``mbist`` and ``shift`` modes with the fast corner loaded beside
the slow one.

Two settings were decided by trial trees on the same placement, each judged
by the builder's report and by the arrival at the macros' clock pins.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - Levels
     - Latency, slow corner
     - Macros' ``A_CLK``
   * - Timing-driven, 200 um between buffers
     - 24 to 28
     - 2.05 to 2.21 ns
     - 0.86 to 0.87 ns
   * - Timing-driven, 300 um between buffers
     - 15 to 16
     - 2.48 to 2.61 ns
     - from 2.36 ns
   * - Ignoring the data paths, no buffer distance
     - 9 to 11
     - 1.36 to 1.47 ns
     - with the registers

The timing-driven tree clocked the macros 1.3 ns ahead of the registers. That
would help the macros' read paths, but the top counts the macros' clock pins
in its skew of 0.6 ns across the die, so the tree now ignores the data paths
and balances the macros with the registers. A buffer distance only deepened
the tree, so none is given. Timing repair closes what the balanced tree
leaves.

Hold into the macros is held to 0.1 ns and into registers to 0.03 ns. The
extra 0.07 ns is set as a hold uncertainty on the macros' clock pins for the
repair alone and taken off before the stage is timed and written. The shift
mode is timed from this stage on, because the chains' Q to SCD paths are its
only hold risk and the functional modes hold ``scan_en`` at 0.

On the resized placement the builder reports::

   [INFO CTS-0017]     Max level of the clock tree: 13.
   [INFO CTS-0901]  Latency 1647.2 - 1732.6 ps, skew 85.3 ps, largest slew at a register 101.5 ps, wire 245528 um

.. list-table:: Tree stage, before and after repair
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tree built, constraints read again
     - After setup and hold repair
   * - Worst setup slack, ``func`` at slow
     - -0.150 ns (total -0.558 ns)
     - +0.231 ns
   * - Worst hold slack, slow corner
     - -0.666 ns (total -26.36 ns)
     - +0.171 ns
   * - Worst hold slack, fast corner
     - -0.342 ns (total -19.59 ns)
     - +0.032 ns
   * - Hold buffers
     -
     - 684
   * - Utilization
     - 61.1% once placed
     - 63.2%

After routing, the timer reads the register latency as 1.41 to 1.70 ns at the
slow corner and 0.64 to 0.76 ns at the fast one, derates included, with the
macros' clock pins at 1.41 to 1.59 ns and 0.64 to 0.74 ns.

``report_clock_skew`` gives 0.84 ns, but between the MBIST enable register
and the BIST clock gate's own clock pin, which sits near the root. Between
registers the tree builder's figure of 85 ps stands. Not checked here: the
skew that the top sees flat across the four pipes.
