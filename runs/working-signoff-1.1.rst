Working sign-off of release 1.1
===============================

The working sign-off (``make signoff RELEASE=0``) runs the partition's whole
sign-off with the kit's extra DRC rules and writes its figures to
``runs/signoff.csv``, then the top's, then the project's checks. On release
1.1 the whole runs were made by the commands that the target runs,
``signoff run signoff/tfe_pipe.toml -j 6 --record`` and ``signoff run
signoff/tfe.toml -j 7 --record``, while the layouts were still being mended,
and the project's checks were run one by one after them. Before the top's
first whole run, its timing, electrical and logic checks ran alone
(``--only``), each with a folder of its own, to find what a whole run would
fail. Every run here was made on this machine (15 cores, 48 GiB).

First run of the partition
--------------------------

Layout C1 of the record Power recovery for release 1.1, 6,498 s:

::

  PASS  slack        63 of 63 items passed, 6135 s
  PASS  power        3 of 3 items passed, 6176 s
  PASS  mutants      2 of 2 items passed, 6482 s
  FAIL  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 2.8886e+06 (at most 2.85e+06)
  figures: ... synth_cells=48175 die_area_um2=2.8886e+06 ... power_mw=51.516 period_ns=6.667 setup_slack_ns=0.16969 hold_slack_ns=0.045102 ...
  SIGNOFF FAIL tfe_pipe (not signed off): 28 passed; failed: goals

Every check passed but the outline goal. The floorplan sizes the core for
the netlist's cell area and 12% of repair, and release 1.1's cache logic
(48,175 cells against 47,172) asked for 270 rows where release 1.0 had 266.
The die grew to 2,888,600 um2 against the frozen 2,850,000 um2, and the
top's die with it to 14,136,800 um2 against 14,100,000 um2. No check of the
flow compared the die with its outline before sign-off.

The floorplan now keeps the rows that fit the frozen outline and prints
when it holds the core to them:

::

  floorplan: core height 1020.60 um held to 1005.48 um by the outline of 2850000 um2
  floorplan: cells 1162276 um2 with scan, macros 471699 um2, core 2803.68 x 1005.48 um at 58.0%, 62.9% expected once placed and repaired

The partition's die is 2,846,075 um2 again, at 62.0% utilization, and the
top's 14,010,364 um2.

Second run of the partition
---------------------------

The partition at its frozen outline, 6,469 s:

::

  FAIL  electrical   25 of 28 items passed, 5303 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _036288_/Y 312.4 fF (at most 300)
  PASS  power        3 of 3 items passed, 5004 s
  PASS  slack        63 of 63 items passed, 5306 s
  PASS  drc          3 of 3 items passed, 5786 s
  figures: ... synth_cells=48175 die_area_um2=2.8461e+06 ... power_mw=50.945 period_ns=6.667 setup_slack_ns=0.26969 hold_slack_ns=0.045424 ...
  SIGNOFF FAIL tfe_pipe (not signed off): 28 passed; failed: electrical

Every other check passed, the outline goal among them, and the run wrote
its figures to ``runs/signoff.csv``. One one-drive inverter drives 312.4 fF
against its limit of 300 fF on sign-off's slow parasitics. The partition's
ECO judges the limits on the flow's own extraction, without the 12% share
that the top's ECO keeps in hand for the same reason, so the miss stands in
``signoff/pending`` as ``tfe_pipe:electrical:capacitance/*/slow_1p08V_125C``
until the partition's ECO gets that share.

The partition draws 50.94 mW in the sign-off workload, against 67.83 mW in
release 1.0 and the target of 57.7 mW. ``scripts/power_breakdown.py`` on the
run (release 1.0's figures from the record Power breakdown of release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.0 (mW)
     - This run (mW)
   * - Macros
     - 21.10
     - 6.52
   * - Clock tree buffers
     - 12.64
     - 11.99
   * - Clock gates
     - 4.85
     - 4.93
   * - Flip-flops
     - 22.89
     - 21.09
   * - Other logic and leakage
     - 6.36
     - 6.42
   * - All
     - 67.83
     - 50.94

The data stage draws 10.87 mW of it, the front end 4.37 mW and the texel
output 3.04 mW; the partition's own tree, repair and hold cells draw
23.32 mW.

Third and fourth runs of the partition
--------------------------------------

The partition's ECO now holds every cell output to 88% of its capacitance
limit, as the top's does (design review P-8), and repairs when a limit is
over. On the partition's routed database it found the one output over its
reduced limit and put in 3 buffers:

::

  eco: worst setup slack 0.025 ns and worst hold slack 0.013 ns past their margins, 1 slew, load and fanout violations
  eco: 0 router violations left after the repair
  eco: 0 slew, load and fanout violations left after the repair

A first try of the repair also repaired hold, which was met, and put in 152
hold buffers; the ECO now repairs hold only where it misses.

The third run started while ``signoff/pending`` still listed the
capacitance row. A run reads that list when it starts, so its
``electrical`` check failed on the row alone ("nothing fails under the
pending row ... remove the row"), with every capacitance item passed. It was
stopped after 3,024 s, and the fourth run was started on the same layout
with the list empty. The fourth run, 7,126 s beside the top's partial runs
and a top run that was stopped (see below):

::

  PASS  electrical   28 of 28 items passed, 4126 s
  PASS  slack        63 of 63 items passed, 4129 s
  PASS  drc          3 of 3 items passed, 6608 s
  PASS  mutants      2 of 2 items passed, 6981 s
  PASS  gatesim      24 of 24 items passed, 7126 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_probes_per_1000_cycles=4000 bench_hit_latency_cycles=17 synth_cells=48175 die_area_um2=2.8461e+06 core_area_um2=2.819e+06 cell_area_um2=1.2755e+06 wire_length_um=3.9082e+06 power_mw=50.945 period_ns=6.667 setup_slack_ns=0.26969 hold_slack_ns=0.045424 timed_endpoints=89400 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS tfe_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make power-breakdown`` on the fourth run gives the same groups as the
second run to 0.01 mW (50.95 mW, within the target of 57.7 mW), and
``make power-checks LEVEL=tfe_pipe`` passes: drop 0.15% on VDD and 0.16% on
VSS at 1.25 times the sustained power (1.613 times the run's), against 2%.

Partial runs of the top
-----------------------

Each row is one top layout of the record Top clock skew for release 1.1,
checked by ``signoff run signoff/tfe.toml --only ...`` with its own
``--out``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
     - Other checks
   * - Regrouped gates, tree evened at the slow corner
     - -0.352 (flow +0.088)
     - passed
     - ``port_buffers`` failed on ``scan_in[39]``; ``equiv``,
       ``structure``, ``placement``, ``routing``, ``parasitics``,
       ``corners``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
       the die area goal passed
   * - Scan inputs buffered, ECO on the kit's rules with 0.3 ns in hand
     - -0.161
     - passed
     - ``electrical`` and ``clocks`` passed
   * - The same, slews held to 1 ns in the ECO
     - -0.097
     - passed
     - ``electrical`` passed
   * - Inner tree nets on the trunk rule
     - -0.298 (flow +0.456)
     - -0.021 in mbist and shift
     - ``electrical`` passed
   * - The same, the macros' inputs held to 0.2 ns and the ECO's repair
       under a late derate of 1.12
     - -0.634
     - passed
     - ``electrical`` passed
   * - Inner tree nets on the trunk rule, the macros' inputs held to 0.2 ns
       in the ECO
     - -0.273, one end
     - passed (+0.019)
     - ``electrical`` passed
   * - The fill buffer's columns 16 gcells apart, clear of the straps (kept)
     - +0.152 (flow +0.251)
     - passed (+0.042)
     - ``electrical`` passed

The setup misses are on the strip's compare paths from the fill buffer's
``fill_in_id`` registers to the miss table's ``result_slot`` registers, which
cross the strip through five nets of about 0.3 pF each. Sign-off's slow
corner takes the kit's extraction rules at about 11% more resistance and
capacitance, and on each such net the next cell's delay grows by 0.1 to
0.17 ns over the flow's, for 0.6 to 0.75 ns on the path. The flow's own
extraction cannot scale the rules, and a setup margin of 0.3 ns in the ECO
did not reach these ends, whose nominal slack is above it. Repairing under
a late derate of 1.12 in place of 1.05, to stand for the corner, made the
end worse (-0.634 ns), so it was not kept. The hold misses were at three
BIST data inputs of the fill buffer's macro 0, where the ECO kept 0.1 ns in
hand on its own extraction and sign-off's fast corner, at the lower
resistance and capacitance, read -0.021 ns. With 0.2 ns in hand they pass.

The one setup end stood in ``signoff/pending`` as
``tfe:slack:setup/*/slow_1p08V_125C``. The five long nets of that path had
pins only about 320 um apart, north and south of the fill buffer's macro
block, and ran 1.6 to 2.6 mm round the block's ends: the macros block Metal1
to Metal4, Metal5 runs east and west only, and the gap of three gcells
between the two columns was full. ``make buffer-crossings`` counts the nets
with cells north and south of the block. On that layout (by the same count,
run before the target was written) 307 nets crossed, 206 of them round the
ends, 466 mm of wire. With the columns 16 gcells apart, 119 nets cross, 38
of them round the ends, 120 mm of wire, and the partial run passes setup
with +0.152 ns. A strap across a column's edge gave 154 cut markers on the
first such layout, so each edge now stands between two straps and the block
starts 30 um further east (design review P-7). Flat timing on the hand-off
views of this layout (``make flat-timing``): setup +0.251 ns, hold
+0.052 ns, insertion 2.46 ns, skew 0.21 ns and 0.42 ns with derates; reg_clk
insertion 0.67 ns and skew 0.04 ns (0.10 ns with derates). ``make
equivalence-top`` proves the netlist (3690 of 3690 points), and the list of
open items is empty.

Whole run of the top
--------------------

A first whole run of the top, started beside the partition's fourth run,
was stopped after 57 minutes, when the two runs had left 4 GiB of memory
free with three DRC processes of the top at 6 to 8 GiB each. The Makefile
runs the two one after the other for that reason. The top's run was started
again after the partition's had passed, on the same layout, with an empty
``signoff/pending``; its last check ended 5,705 s after its start:

::

  PASS  slack        72 of 72 items passed, 3141 s
  PASS  power        4 of 4 items passed, 4806 s
          note: each tfe_pipe counts with the 50.95 mW of its own run
  PASS  ir           2 of 2 items passed, 4986 s
  PASS  mutants      2 of 2 items passed, 5593 s
  FAIL  drc          3 of 4 items passed, 5705 s
          fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (1462.66, 2441.88) in tfe, (1469.34, 2441.88) in tfe
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: bench_probes_per_1000_cycles=4000 bench_hit_latency_cycles=17 synth_cells=27257 die_area_um2=1.401e+07 core_area_um2=1.3829e+07 cell_area_um2=8.0902e+05 wire_length_um=3.2056e+06 power_mw=244.83 period_ns=6.667 setup_slack_ns=0.15201 hold_slack_ns=0.041862 timed_endpoints=62133 exceptions=14 excepted_endpoints=2520 max_delays_ns=46.667
  SIGNOFF FAIL tfe (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, record

Every check but ``drc`` passed, and the run wrote the top's figures to
``runs/signoff.csv``. The two DRC markers lie in the fill buffer's column
gap. The supply straps over that gap, 1451 to 1541 um, are all VSS, and
the floorplan's grid step has drawn a VDD stripe of 2.37 um on TopMetal2 at
x 1466 um, from 2293.5 to 2590.3 um, with via stacks down to the VDD rails
of the rows in the gap. No line of the floorplan script asks for that
stripe, and the grid builder's log names no step that adds it. It stands 4.3 um from the
19 um VSS straps on each side, where TopMetal2 needs 5.0 um beside a line
wider than 2.5 um over more than 50 um of parallel run. The miss stands in
``signoff/pending`` as ``tfe:drc:rule/TM2.bR``. The fix belongs in the
floorplan: the gap's VDD rails have to be fed from a shape that keeps the
spacing, for example the VDD feed spur on TopMetal1 that already crosses
the gap at 1496 um, with no stripe of the grid builder's own; the top then
needs its whole run again.

The project's checks on the two runs' output, each as ``make signoff`` runs
it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make netlist-checks``
     - passed: scan shift of every chain, four-state reset, flat MBIST with
       ``MBIST_FAIL`` 0 and the planted stuck bit read as 0x00008000; each
       planted fault fails
   * - ``make equivalence``
     - passed at both levels; the top compared 3690 of 3690 points
   * - ``make utilization``
     - passed: partition 62.0% of its core, top's strip 60.4%
   * - ``make power-checks LEVEL=tfe_pipe``, ``LEVEL=tfe``
     - passed: at 1.25 times the sustained power (1.613 times the run's)
       the drop is 0.15% on VDD and 0.16% on VSS in the partition and
       0.96% and 0.88% at the top, against 2% per rail; no supply segment is
       over the current density bar
   * - ``make power-breakdown``
     - passed: 50.95 mW and 244.85 mW, within 57.7 mW and 273 mW
   * - ``make flat-timing`` on sign-off's netlists and parasitics
     - passed in every mode: setup +0.151 ns at the slow corner, hold
       +0.044 ns at the fast corner; ``clk`` insertion 2.66 ns and skew
       0.32 ns (0.54 ns with derates); ``reg_clk`` insertion 0.69 ns and
       skew 0.04 ns (0.10 ns with derates)
   * - ``make worst-paths``
     - written for both runs; the top's worst hold is +0.0419 ns

Power of the top
----------------

The whole run's power check counts each partition at the 50.95 mW of the
partition's fourth run:

::

  PASS  power        4 of 4 items passed, 4806 s
  figures: ... power_mw=244.83 ...

That is 244.83 mW against release 1.0's 321.3 mW and the target of 273 mW.
``make power-breakdown`` on the run (release 1.0's figures from the record
Power breakdown of release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.0 (mW)
     - This run (mW)
   * - Partitions, four
     - 271.3
     - 203.80
   * - Fill buffer macros
     - 10.66
     - 10.66
   * - Strip's clock tree buffers
     - 10.87
     - 7.73
   * - Strip's clock gates
     - 2.23
     - 1.93
   * - Strip's flip-flops
     - 19.55
     - 14.43
   * - Strip's other logic
     - 6.60
     - 6.25
   * - Strip's leakage
     - 0.05
     - 0.05

The top's own cells, tree, repair and hold cells draw 15.94 mW of it, the
fill buffer 10.78 mW, the delivery unit 5.81 mW and the miss table 2.86 mW.
A partial run of the power check on the layout before the wider gap read the
same 244.83 mW, with the strip's tree buffers at 7.30 mW.

Second whole run of the top
---------------------------

The floorplan now drops the 77 rows between the fill buffer's columns, so
that no rail in the gap needs VDD and the grid builder draws no stripe there
(design review P-9). On the rebuilt floorplan, the supply shapes over the gap
on TopMetal1 and TopMetal2 are the four 19 um VSS straps and the VDD feed
spur on TopMetal1; the VDD stripe is gone. ``make final-top THREADS=8``
rebuilt the top from its floorplan in 4 min 21 s: the ECO ended with 0
router markers, setup +0.294 ns and hold +0.034 ns past its margin, and
``make buffer-crossings`` reads 347 nets across the block, 61 of them round
its ends, 259 mm of wire. ``make utilization`` reads the strip at 60.9%
(60.4% with the rows). With no cells in the gap, nets that had a cell in
it now count as crossing, so these figures are not comparable with the 119,
38 and 120 mm above.

``signoff run signoff/tfe.toml -j 7 --record`` on that layout (commit
``39e6492``), with an empty ``signoff/pending`` and the partition's fourth
run's report in place, ended SIGNOFF PASS; its last check ended 5,227 s after its
start and the command took 1 h 27 min on this machine, at most 6.7 GB in its
own process:

::

  PASS  slack        72 of 72 items passed, 3336 s
  PASS  lvs          11 of 11 items passed, 3603 s
  PASS  power        4 of 4 items passed, 4931 s
          note: each tfe_pipe counts with the 50.95 mW of its own run
  PASS  ir           2 of 2 items passed, 5045 s
  PASS  drc          3 of 3 items passed, 5169 s
  PASS  mutants      2 of 2 items passed, 5227 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 19 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=8.143e+05 wire_length_um=3.2477e+06 power_mw=245.13 period_ns=6.667 setup_slack_ns=0.187 hold_slack_ns=0.066016 ...
  SIGNOFF PASS tfe: 31 passed; not applicable: frozen, rebuilt, record

The run wrote the top's figures to ``runs/signoff.csv``: 245.13 mW against
244.83 mW in the first whole run, setup +0.187 ns and hold +0.066 ns.

The project's checks on this run's output, each run alone as ``make signoff``
runs it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make utilization``
     - passed: partition 62.0%, strip 60.9%, whole top outside the
       partitions 48.9%
   * - ``make power-checks LEVEL=tfe_pipe``, ``LEVEL=tfe``
     - passed: at 1.613 times the run's power (sustained factor 1.290, so
       395.3 mW) the top's drop is 0.81% on VDD and 0.86% on VSS and the
       partition's 0.16%, 0.96% and 1.03% with the levels added; the worst
       supply segment is at 59.4% of the current density bar (top, VSS
       Metal1), 47.5% in the partition
   * - ``make power-breakdown``
     - passed: 50.95 mW and 245.15 mW by instance sum
   * - ``make flat-timing`` on sign-off's netlists and parasitics
     - passed in every mode: setup +0.186 ns at the slow corner, hold
       +0.054 ns at the fast corner; ``clk`` insertion 2.90 ns and skew
       0.26 ns (0.51 ns with derates), 1.29 ns and 0.19 ns (0.29 ns) at the
       fast corner; ``reg_clk`` insertion 0.70 ns and skew 0.04 ns (0.10 ns
       with derates)

``make netlist-checks`` and ``make equivalence`` were not run alone on this
output; the release run of release 1.1 ran them on the same layouts and they
passed.
