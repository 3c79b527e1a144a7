RTL repairs after release 1.1
=============================

Five faults of release 1.1's RTL broke rules of the interface guide and of
the SRAM datasheets. Each was mended at its cause, and each has a test in
the project's testbench that fails on release 1.1's RTL and passes on the
mended RTL. The record RTL freeze gives the commits with their reasons.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - First access after ``reg_rst_n`` alone reads reset values
     - ``reg_rst_n`` reset the status synchronizers and cleared the
       counters' copy, and the register block answered from them before
       they had refilled.
     - The acknowledge waits until the status has been sampled after the
       release and a new copy has arrived. While the core is in reset it
       does not wait for the copy, because ``clk`` may be stopped.
   * - An MBIST request is lost by ``rst_n`` during the drain
     - The register side dropped its request once the core took it, and
       ``rst_n`` cleared the core's copy.
     - The register side holds the request until the run is seen running,
       and the core takes it again after the release.
   * - ``rst_n`` during a March run breaks the rule around ``A_BIST_EN``
     - The engines reset ``A_BIST_EN`` asynchronously with the access
       enables, and the tag caches wrote their macro in every cycle of the
       reset.
     - ``A_BIST_EN`` and the BIST clock enable clear at the first edge
       after the reset, which has no access. The tag clear's writes are
       gated with ``rst_n`` and still start at the first edge after the
       release, so ``reqP_ready`` is still raised by the 260th edge.
   * - ``MBIST_CTRL`` can read 0, 1, 5 or 6 for a cycle at a run's start or
       end
     - Three status bits crossed to ``reg_clk`` one by one and were
       recombined.
     - The five status bits are taken into one register once two successive
       samples agree, and ``MBIST_CTRL`` gives one state at a time. The
       crossing waivers' reasons were rewritten to match.
   * - With two lanes a two-beat probe leaves a cycle late after an empty
       probe queue
     - Such a beat could not take the speculative read and went through the
       queue, issue and access stages.
     - With fewer than eight lanes, a hit that finds the queue empty goes
       straight into the issue stage in its push cycle, or, when the lanes
       are free two cycles later, reads its banks in its push cycle and
       goes to the access stage. Four lanes had the same cause. Neither path
       is built with eight lanes, and both levels' synthesized netlists are
       byte for byte those without them.

Tests
-----

The sign-off's bench allows twelve runs, so the three reset tests run inside
existing runs, after both resets, and keep every earlier check: ``reset_reg``
then tests the register values after ``reg_rst_n``, ``mbist`` seven resets
during March runs at random clock phases, and ``mbist_traffic`` ``rst_n`` at
five distances from a pending request's acknowledge. The two other tests need
builds of their own (``make bench-variants``): one replaces the synchronizer
with a model in which each bit takes one or two cycles at random, and reads
``MBIST_CTRL`` across sixteen runs; the other builds the design with two and
with four lanes and checks the spacing of probes that all hit.

``make bench`` on release 1.1's RTL (commit ``f8ba2cc``), with the tests of
this record::

  FAIL reset_reg: BENCH FAIL cycle 9119: PROBES_2 read 1 after a reg_rst_n of 6 cycles gives 0, before the reset 34
  FAIL mbist: ... u_buffer.g_macro[0].u_sram.u_macro.u_rule_a: access next to a change of BIST_EN (BIST_EN 100, MEN or BIST_MEN 100 over the last three edges, oldest first)
  FAIL mbist_traffic: BENCH FAIL cycle 13726: MBIST_CTRL reads 0 12 cycles after the release of rst_n, asserted 4 reg_clk cycles after the request's acknowledge

and ``make bench-variants`` on the same RTL::

  FAIL bench-jitter mbist_status: BENCH FAIL cycle 10859: run 2: MBIST_CTRL reads 0x00000005, read 1 after the request
  FAIL bench-lanes2 probe_spacing: BENCH FAIL cycle 540: two-beat BC1: probe 1 of 2 beats left 5 cycles after the one before, max(beats, 8 / 2) gives 4
  FAIL bench-lanes4 probe_spacing: BENCH FAIL cycle 5286: mixed: probe 1 of 1 beats left 4 cycles after the one before, max(beats, 8 / 4) gives 2

On the mended RTL every one of the twelve runs passes, and so do the
variant builds' tests and the four-state run of ``reset_core``.

Weaknesses of these tests that are known:

* The synchronizer model shows a bad value in about one run in three of the
  unmended RTL, so its sixteen runs leave a small chance of a miss on a new
  seed.
* With four lanes the path that reads the banks in the push cycle is taken
  a few times in the runs, and never by a beat that then misses, so that
  branch rests on the design's reasoning alone. A two-beat probe whose beats
  both need that path can't be served in time by it; no run or seed showed
  such a probe.
* The ``misses`` run's full-rate check assumes eight lanes, so it is not run
  in the two- and four-lane builds.
* The counters' values after ``reg_rst_n`` while ``rst_n`` is low are not
  checked, because the interface guide gives none beyond their clearing by
  ``rst_n``.

Layout
------

``make final-pipe final-top THREADS=8`` laid both levels out again from the
repaired RTL (commit ``d9c864a``) in 7 min. The partition's netlist has
47,807 cells (48,175 in release 1.1) and the top's own 27,312 (27,257). Both
levels ended with 0 router markers, 0 wiring faults and 0 antenna
violations, and ``make layout-gate`` passed. The partition's ECO ended at
setup +0.241 ns in ``func`` at the slow corner, and the top's at +0.278 ns
with hold +0.011 ns past its margin. ``make utilization`` reads 62.1% of the
partition's core and 60.7% of the strip. ``make equivalence`` proved both
levels (1,930 of 1,930 points and 3,690 of 3,690), and ``signoff run
signoff/tfe.toml --only crossings`` passed 10 of 10 items. The later
four-lane commit ``15af45b`` leaves both synthesized netlists byte for byte
the same, so these layouts are also those of ``main``.

Working sign-off
----------------

``make signoff RELEASE=0 THREADS=8 SIGNOFF_JOBS=7`` ran on a clone of
``d9c864a`` with the layouts above, from 00:35 to 03:35 UTC (3 h 3 min, CI
and helper builds beside it). That commit has the RTL repairs but not yet
the new tests, so its bench, gate-level and mutation checks ran the twelve
runs of release 1.1. The clone stood outside the project's parent folder, so
``lock`` had nothing to compare.

* ``signoff run signoff/tfe_pipe.toml -j 7 --record``: SIGNOFF PASS, 28
  checks passed, in 5,644 s: 50.966 mW, setup +0.163 ns, hold +0.0496 ns,
  62.1% utilization, coverage 99.8% of lines and 99.6% of branches,
  mutants 86.7% and 85%.
* ``signoff run signoff/tfe.toml -j 7 --record``: SIGNOFF FAIL, 29 checks
  passed, failed ``electrical``: 244.96 mW, setup +0.122 ns, hold
  +0.041 ns.

::

  FAIL  electrical   22 of 28 items passed, 3004 s
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_strip.u_buffer.g_macro[0].u_sram.u_macro/A_BIST_CLK 0.6905 ns (at most 0.5952)
          fail slew/func/typ_1p20V_25C: 1 pins over; worst u_strip.u_buffer.g_macro[0].u_sram.u_macro/A_BIST_CLK 0.4798 ns (at most 0.476)

The same pin fails in ``shift`` and ``mbist``. The tree builder drives the
fill buffer's macro 0 ``A_BIST_CLK`` alone from ``clkbuf_leaf_1__01071_``, an
``sg13g2_buf_4`` placed at (1087.2, 2589.3) um beside macro 2, while macro 0
stands at (734.9, 2306.6) um, so the pin sees that buffer through a long
wire. The fix is an ECO on the routed top that puts a buffer at the pin,
followed by the top's whole sign-off again.

The project's checks on this run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make netlist-checks``
     - passed: 40 chains, 56,561 flops, longest 1,537, each shifts its
       pattern; four-state reset; flat MBIST with ``MBIST_FAIL`` 0 and the
       planted stuck bit read as 0x00008000
   * - ``make equivalence``
     - passed at both levels
   * - ``make utilization``
     - passed: 62.1% and 60.7%
   * - ``make power-checks``
     - passed: at 1.613 times the run's power the top's drop is 0.82% on
       VDD and 0.75% on VSS and the partition's 0.15% and 0.20%; no supply
       segment is over the current density bar (top worst 61.9% of it on a
       VDD Metal1 rail)
   * - ``make power-breakdown``
     - passed: 50.97 mW and 244.98 mW, within 57.7 mW and 273 mW
   * - ``make flat-timing``
     - failed: setup +0.114 ns at the slow corner; ``clk`` insertion
       3.23 ns, skew 0.41 ns and 0.674 ns with derates against 0.6 ns;
       hold -0.020 ns at one end at the fast corner in every mode;
       ``reg_clk`` insertion 0.65 ns, skew 0.04 ns (0.10 ns with derates),
       466 registers
   * - ``make worst-paths``
     - written; the top's worst setup +0.122 ns and hold +0.041 ns

In release 1.1 the strip's ``clk`` sinks arrived at 2.64 to 2.90 ns and the
partitions' at 2.68 to 2.89 ns; here they arrive at 2.82 to 3.23 ns and 2.95
to 3.12 ns. The next section traces the three misses. The figures of both
runs are in ``runs/signoff.csv``.

ECO on the routed top
---------------------

Trace. A copy of the flat timing session on this run's netlists and
parasitics listed every ``clk`` sink's arrival at the slow corner in
``func``:

* Latest: macro 0's ``A_BIST_CLK`` at 3.227 ns, then 56 strip registers at
  3.15 to 3.19 ns (``g_order_queue[3]``, the deliver stage's ``valid_1``,
  the fill buffer's ``read_data``, the miss table's ``result_*``). They
  hang below four buffers in series after the tree's tenth level
  (``clkbuf_leaf_7_clk`` to ``clkbuf_leaf_168_clk``).
* Earliest early: counter snapshot and deliver registers at 2.552 ns early
  (2.82 ns late), behind clock gates on short branches.
* The spread with derates, 3.227 - 2.552 = 0.674 ns, is set by the strip
  alone. The partitions' registers lie between, at 2.95 to 3.12 ns.

Macro 0's ``A_BIST_CLK`` sits on the macro's lower edge. The tree builder
gave it a buffer of its own above macro 2, so its wire ran 1,544 um round
the macro rows. ``B_BIST_CLK``, 26 um away on the same edge, has a 19 um
wire. That long wire is both the slew miss and the latest sink.

The flat hold miss is the path from ``u_strip.u_counters.counter_high[256]``
to ``scan_out[32]``, -0.020 ns at the fast corner. Flat timing measures the
port budget from the mean arrival of all registers, partitions included,
and takes as reference a partition register at 1.30 ns. The top's own
timing takes a strip register at 1.20 ns, and its shared clock path
removes 0.07 ns more pessimism. There the same path reads +0.127 ns on
sign-off's parasitics.

Why the flow did not see it. Read with the flow's extraction, the same
layout gave the latest strip register 2.92 ns, macro 0's ``A_BIST_CLK``
3.04 ns and the earliest register 2.49 ns early (2.75 ns late): a spread
with derates of 0.56 ns. With sign-off's SPEF read into the same session,
the flow's timer gave sign-off's figures exactly (3.19 ns and 2.82 ns at
those registers). On four clock nets, wire capacitance agrees within 12%.
Resistance does not: the 0.22 pF net ``clknet_5_1_0_clk`` has 523 ohm in
the flow's extraction and 2,490 ohm in sign-off's, so the flow read its
wire delays as 0.01 to 0.02 ns where sign-off reads 0.04 to 0.08 ns. The
kit's and the platform's rules files gave the same resistance, with and
without merged vias.

Mend (commit ``e8b3e6b``). The top's ECO stage now first reads sign-off's
own parasitics of the evened layout. ``signoff run signoff/tfe.toml -D
layout=even --only parasitics`` writes them in about 2 min. The stage then:

* moves a macro clock pin whose net has no other load and runs more than
  400 um onto its twin pin's net, if that net is under 400 um, and takes
  the idle buffer out. This applied to macro 0's ``A_BIST_CLK`` only;
* puts an ``sg13g2_buf_8`` on the driver of each strip leaf net whose
  earliest early arrival lies more than 0.55 ns before the latest arrival.
  This took 41 nets in one round;
* puts an ``sg13g2_dlygate4sd1_1`` ahead of the port buffer of each ``clk``
  output whose hold slack is under 0.2 ns and whose setup slack is over
  1 ns. This took 11 outputs: ``scan_out[32]`` to ``scan_out[37]``,
  ``l2_fill_ready`` and four ``l2_miss_addr`` bits.

Only the new cells are legalized, and only the touched nets are routed
again. The stage's setup and hold repair then runs as before, on the
flow's extraction. The stage read the strip's spread with derates as
0.670 ns before the edits and 0.550 ns after them, on unrouted new wires.
It ended with 0 router markers, setup +0.237 ns and hold +0.011 ns past its
margin. ``make final-top`` rebuilt the same final DEF byte for byte.

Checks on the new layout:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - ``signoff run signoff/tfe.toml --only slack,electrical,clocks``
     - slack passed 72 of 72 items: setup +0.119 ns, hold +0.038 ns.
       clocks passed 24 of 24. electrical found no pin over its limit;
       its only two failures were the two pending rows, which no longer
       matched anything
   * - ``make flat-timing`` on that run's netlist and parasitics, with the
       partition's from the working sign-off (unchanged)
     - passed in every mode: ``clk`` insertion 3.19 ns, skew 0.30 ns,
       0.57 ns with derates; setup +0.111 ns; hold +0.261 ns at the slow
       corner and +0.038 ns at the fast one (1.42 ns insertion, 0.36 ns
       with derates); ``reg_clk`` unchanged
   * - ``make netlist-checks``
     - passed: 40 chains, 56,561 flops, longest 1,537; reset and flat MBIST
       as before
   * - ``make equivalence-top``
     - passed, 3,690 of 3,690 points
   * - ``make utilization``
     - strip 60.8%

The four rows of ``signoff/pending`` are removed.

Release
-------

Release 1.2 is commit ``58e00a4``, which holds these repairs and the ECO
above. Its release run from a fresh clone signed off both levels under the
release bars with every project check passed, and ran the new tests in the
sign-off's bench, gate-level and mutation checks (record Release 1.2 run).
