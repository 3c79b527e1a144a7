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
     -
   * - Hold slack, sign-off
     - +0.042 ns
     - +0.072 ns
     -
   * - Ports without a buffer
     - 272
     - 0
     -
   * - DRC markers counted
     - 0 (412 inside the macros)
     - 40
     -
   * - Utilization
     - 63.0%
     - 63.0%
     - 63.2%

The third run, on the layout with eight sites between the macros and the ECO's
setup target, is recorded below once it ends.
