First synthesis
===============

Both levels were synthesized from the first complete RTL with ``make synth``,
at the slow corner (1.08 V, 125 C) against the functional constraints, with
eight decode lanes (``LANES = 8``). At the top every pipe is a black box, so
the top's counts are its own cells. Both runs take about ten seconds of CPU.

Counts
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``tfe_pipe``
     - ``tfe`` (own cells)
     - Planned
   * - All cells, macros and blocks included
     - 44,951
     - 26,780
     - 27,000 and 28,000 instances
   * - Logic cells, without buffers and ties
     - 43,513
     - 25,795
     -
   * - Buffers
     - 1,430
     - 975
     -
   * - Flip-flops
     - 11,207
     - 7,371
     -
   * - Clock gates (``sg13g2_slgcp_1``)
     - 1,865
     - 1,015
     -
   * - SRAM macros
     - 6
     - 4
     - 6 and 4
   * - Area of cells without macros
     - 0.904 mm2
     - 0.584 mm2
     - 0.86 mm2 for a partition

The partition's logic count is 1.6 times the plan's instance estimate and
stays under the specification's ceiling of 54,000 synthesized cells. Its
flip-flops hold 61% of the cell area. Scan flip-flops (about 64 instead of
49 um2 each) will add roughly 0.17 mm2, so the partition's core at 62%
utilization comes to about 2.2 mm2 against the plan's 2.15 mm2, an estimate
that rests on the SRAMs' LEF sizes. The top's own count is close to its plan.

Each clock gate covers about six flip-flops (SEQ-011):

::

   Note: [SEQ-011] module tfe_pipe: 1864 clock gates for 10817 bits, of which 0 keep a multiplexer
   Note: [SEQ-011] module tfe: 1014 clock gates for 5425 bits, of which 0 keep a multiplexer

Timing by the synthesis estimate
--------------------------------

Both levels meet the 6.667 ns clock by the estimate, with little to spare:

::

   Note: [FLOW-040] 44951 cells, 11207 of them registers, area 1375326.3; the clock of 6.67 ns is met with 0.02 ns to spare
   Note: [FLOW-046] the latest path runs from u_back.g_lane[7].u_lane.held_color[14]$_DFFE_PP_/Q to u_back.u_texel_out.head[238]$_DFFE_PP_/D
   Note: [FLOW-040] 26780 cells, 7371 of them registers, area 968905.8; the clock of 6.67 ns is met with 0.02 ns to spare
   Note: [FLOW-046] the latest path runs from u_strip.u_counters.counter[224]$_DFFE_PP0P_/Q to u_strip.u_counters.counter[255]$_DFFE_PP0P_/D

The partition's latest path is 24 gates from a decode lane's held color into
the texel output register. It leaves no room for what layout loses, so it is
the first path to watch after placement.

Clock gating at the top
-----------------------

The first top-level run gated almost nothing: 27 gates for 154 bits, and
39,840 cells. The functional constraints then bounded ``rst_n`` and
``reg_rst_n`` with ``set_max_delay`` and ``set_false_path -hold`` as
asynchronous inputs. Synthesis counts every register whose clear comes from
an untimed net as not gateable, and the strip's registers take their clear
from the synchronizers, whose bypass mux passes the raw pin in test mode.

The resets were given an input delay instead (``rst_n`` at a quarter of the
core period, ``reg_rst_n`` at the register port's 9 ns), which times their
release at the synchronizers' first stages and keeps the port bounded. The
crossings check still treats both as asynchronous resets through their
``[[crossing]]`` entries.

.. list-table::
   :header-rows: 1

   * - Top, functional constraints
     - Cells
     - Clock gates
     - Bits gated
   * - Resets as bounded asynchronous inputs
     - 39,840
     - 27
     - 154
   * - Resets with an input delay
     - 26,921
     - 1,015
     - 5,425

Holding the pipes' reserved texel bits at 0 by case analysis, which the early
check asked for, then brought the top to the 26,780 cells of the table above.

Clock gate test enables
-----------------------

Synthesis ties the SCE pin of every gate that it infers to a tie-low cell.
``tools/synth.tcl`` rewires those pins to ``scan_en`` (1,864 in the partition,
1,014 at the top). The gates that the RTL places (the BIST clock gates) already
take ``scan_en``. The tie-low cells stay, because they also drive the reserved
texel bits and the unstitched scan outputs.

Checks
------

``signoff run --early`` on both synthesized netlists passes ``sdc``,
``constrained`` and ``exceptions`` in all three modes. ``--only lock,design``
passes at both levels. On netlists linked from the synthesized Verilog,
``crossings`` passes at both levels and ``structure`` fails only on the scan
ports (eight unread ``scan_in`` and eight constant ``scan_out`` bits at each
level), which the chains will connect in layout.

Not checked here: equivalence of the netlists with the RTL, timing after
placement, and the register names against a layout.

Choice of the lanes
-------------------

The partition was synthesized again with four and two lanes, from copies of
the RTL with ``LANES`` changed in the package, to measure what the sizing
parameter buys.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
     - Area of cells
     - Cycles per probe, at least
   * - 8
     - 44,951
     - 11,207
     - 1.375 mm2 (synthesis figure, macros included)
     - 1
   * - 4
     - 43,254
     - 11,311
     - 1.363 mm2
     - 2
   * - 2
     - 38,367
     - 11,215
     - 1.313 mm2
     - 4

Two lanes come nearest 27,000 instances, but every probe then takes four
cycles, so four pipes retire at most 1,000 probes in 1,000 cycles against the
specification's 3,960 for the sustained workload. Two lanes save only 15% of
the cells, not the two fifths that the requirements expected, because the
lanes are a small share: most of the partition is the flip-flops of the probe,
fill and texel queues, whose depths follow from the outer pipe's round trip
and the full rate. ``LANES`` therefore stays at 8. The partition's cell area
of 0.90 mm2 (without macros) is close to the plan's 0.86 mm2, because its
cells are smaller on average than the plan's 32 um2 for each instance.

The top's own 26,780 cells are within its planned 28,000.
