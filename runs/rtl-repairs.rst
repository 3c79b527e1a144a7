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
       release, so ``reqP_ready`` still rises at the 261st edge.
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
to 3.12 ns. The flat hold miss and the sinks that arrive last were not
traced in this record. The three misses stand in ``signoff/pending``, and
the figures of both runs in ``runs/signoff.csv``.

Not run
-------

* The release run under the release bars, and ``make handoff``.
* The new tests in the sign-off's bench, gate-level and mutation checks.
  CI on a clean clone of ``3a4e3b2`` ran the sign-off's ``lock``, ``design``
  and ``bench`` checks and its mutation check with them, and passed all 24
  steps.
