Partition sign-off, second and third whole runs
===============================================

The second whole run judged the layout with port buffers and two sites
between neighbouring macros, the fixes that the first run asked for. It took
42 minutes and ended::

   figures: synth_cells=44945 die_area_um2=2.6495e+06 core_area_um2=2.6229e+06
   cell_area_um2=1.1803e+06 wire_length_um=3.726e+06 period_ns=6.667
   setup_slack_ns=0.033533 hold_slack_ns=0.072138 timed_endpoints=82230
   SIGNOFF FAIL tfe_pipe (not signed off): 21 passed; failed: drc; open: bench,
   coverage, mutants, gatesim, power, ir, record

The port buffers closed ``electrical`` (28 of 28 items). DRC failed in the
gaps between the macros::

   fail rule/NBL.c: 16 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
   fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
   fail rule/NW.b1: 8 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

Some of the macros' N-wells and buried N-layers reach their outline. With
the macros abutted these merged, and the deck only saw the wells 0.78 um
inside each outline, inside the black boxes. A gap of 0.96 um leaves them
apart, and the deck, which connects wells by their own layers, takes the
wells of neighbouring macros as different nets. The gap is now eight sites
(3.84 um), over the largest of the three rules. The deck's well rules, run as
sign-off runs them on the whole new partition, report no marker.

Setup slack
-----------

The second run read setup 0.29 ns worse than the flow's own extraction, and
the first run 0.27 ns worse. The flow extracts at the rules' nominal
capacitance, while sign-off raises it by 12% at the slow corner::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The layout with eight sites between the macros read +0.259 ns in the flow, so
it would have met sign-off by a few picoseconds at best. The ECO stage now
aims setup 0.3 ns past zero on the flow's extraction and repairs the routed
database until it gets there::

   eco: worst setup slack -0.041 ns and worst hold slack 0.038 ns past their margins
   eco: 0 router violations left after the repair

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First run
     - Second run
     - Third run
   * - Gap between macros
     - none
     - 0.96 um
     - 3.84 um
   * - Setup slack, flow after the ECO
     - +0.411 ns
     - +0.326 ns
     - +0.351 ns
   * - Setup slack, sign-off
     - +0.139 ns
     - +0.034 ns
     - +0.140 ns
   * - Hold slack, sign-off
     - +0.042 ns
     - +0.072 ns
     - +0.087 ns
   * - Ports without a buffer
     - 272
     - 0
     - 0
   * - DRC markers counted
     - 0 (412 inside the macros)
     - 40
     - 0
   * - Utilization
     - 63.0%
     - 63.0%
     - 63.2%

Third run
---------

The third whole run judged the layout with eight sites between the macros and
the ECO's setup target, with the configuration now naming the strip's macro,
so that the bench, coverage and power ran too. It took 42 minutes::

   PASS  drc          3 of 3 items passed, 2545 s
   figures: bench_probes_per_1000_cycles=4000 bench_hit_latency_cycles=17
   synth_cells=44945 die_area_um2=2.6549e+06 core_area_um2=2.6283e+06
   cell_area_um2=1.1887e+06 wire_length_um=3.7916e+06 power_mw=64.329
   period_ns=6.667 setup_slack_ns=0.14037 hold_slack_ns=0.087242
   SIGNOFF FAIL tfe_pipe (not signed off): 24 passed; failed: mutants, gatesim, rtl, ir; open: record

Placement, macros, grid, routing, antennas, DRC, LVS, corners, parasitics,
slack, clocks, electrical, equivalence, structure and crossings pass. What
fails is listed in the pending file:

- ``rtl``: 3,427 of 11,496 registers differ from the RTL, because the RTL's
  probe queue grew to 40 entries after the netlist was synthesized. A new
  synthesis sends the layout back to its floorplan.
- ``gatesim``: every run fails at cycle 1 (``l2_miss_valid not low during
  rst_n``) on the synthesized netlist as on the final one, so the layout is
  not its cause.
- ``mutants``: 25 of 30 caught, against 85%.
- ``ir``: the drop is 0.415% on VDD and 0.774% on VSS against the
  partition's 0.4%. The worst VSS node is an input buffer at the south-west
  corner (22.5, 4.0) um, 250 um from the nearest VSS pin strap. The rails are
  fed only through the via stacks under the 20 TopMetal1 pin straps of each
  net, so Metal5 straps across the core are the next change to the grid.

Tried and taken back
--------------------

The top's router leaves markers at the texel pins, because the abstract's
obstruction on Metal3 covers each pin up to 0.38 um from its outer end (it is
the pin's own wire, grown to merge). A trial made every pin 2 um long, kept
all other wires out of a 1 um strip along the die's edge and cut the
abstract's obstructions back from that strip. It routed clean, but the
detailed route left 167 antenna violations and setup at -0.116 ns, which the
ECO did not close, so it was taken back. The abstract stays as the tool
writes it, with the routed wires shown within 30 um of the edge.
