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
