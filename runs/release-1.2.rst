Release 1.2 run
===============

Release 1.2 is commit ``58e00a4`` (tag ``v1.2``): release 1.1 with the
seven RTL repairs and the top's ECO on sign-off's parasitics (record RTL
repairs after release 1.1). This run built it from a fresh clone of that
commit, placed beside the project so that the lock check compares, with
``build/`` linked to an empty folder and no earlier results, by::

  make signoff THREADS=8 SIGNOFF_JOBS=7

on this machine (15 cores, 48 GiB). It started at 05:19 UTC on 2026-12-25
and ended at 08:07 UTC after 168 min with "signoff: both levels and every
project check passed". A clean-clone CI (``.ci/run``, THREADS=4) and a
mutation check of the partition ran beside parts of it.
``make handoff THREADS=8`` then ran on the same clone in 2 min and wrote
36 files.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - ``record``
     - Power
     - Setup, slow corner
     - Hold, fast corner
   * - ``tfe_pipe``
     - SIGNOFF PASS, 30 checks passed (not applicable: ``frozen``,
       ``rebuilt``, ``levels``, ``faults``)
     - 16 of 16
     - 50.966 mW (1.1: 50.945 mW)
     - +0.16303 ns
     - +0.049594 ns
   * - ``tfe``
     - SIGNOFF PASS, 32 checks passed (not applicable: ``frozen``,
       ``rebuilt``)
     - 17 of 17
     - 245.16 mW (1.1: 245.13 mW)
     - +0.11905 ns
     - +0.037683 ns

::

  SIGNOFF PASS tfe_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 2448 s
  PASS  gatesim      24 of 24 items passed, 3820 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tfe: 32 passed; not applicable: frozen, rebuilt

``signoff/pending`` was empty, so no item was open. The partition's run
ended at about 06:58 UTC, and the top's started then. Both final
DEF files are byte for byte those of the layout checked in the record RTL
repairs after release 1.1: SHA-256 ``dcf045db...`` for ``tfe_pipe.def`` and
``d0b2b12c...`` for ``tfe.def``.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``tfe_pipe``
     - 99.8% (865 of 867)
     - 99.6% (472 of 474)
     - 86.7% (26 of 30)
     - 85% (17 of 20)
   * - ``tfe``
     - 99.9% (1,397 of 1,399)
     - 99.5% (749 of 753)
     - 100% (30 of 30)
     - 100% (20 of 20)

Of the partition's seven survivors, six were drawn in earlier runs and are
described in the records Mutant survivors of the first signed-off draws and
Power recovery for release 1.1 (their line numbers moved with the repairs).
Survivor 26 is new to the draw::

  survivor 26 (all): rtl/tfe_data_stage.sv:579: u_back.u_data_stage.speculation_taken
  stuck at 0 in '(speculation_taken || bypass || direct_taken) && push_beat.first'

With it, a hit that is taken straight from the tag stage no longer takes a
credit of the texel output, though its transfer returns one. Behind a held
texel port the pipe then starts more hits than its output holds, and
probes are overwritten. The bench held texel ports only behind misses,
which take the counted path. Commit ``fda230b``, after the release, adds a
stream of 32 hits per pipe behind held texel ports at the end of the
``backpressure`` run. On the mutant that run fails (``BENCH FAIL cycle
17140: pipe 0 probe 507 differs``), and all twelve runs pass on the RTL.
``signoff run signoff/tfe_pipe.toml --only mutants`` on ``fda230b`` then
caught 27 of 30 (90%) and 17 of 20 in control. The test's own limits are
that the 2- and 4-lane paths were checked by hand only, and that the
pipe's hang once its credit count wraps to 0 is caught only when a later
drain runs into it.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Figures
   * - ``make netlist-checks``
     - passed: 40 chains, 56,561 flops, longest 1,537, each delivers its
       pattern; four-state reset; flat MBIST with ``MBIST_FAIL`` 0 and the
       planted stuck bit read as 0x00008000
   * - ``make equivalence``
     - passed: 1,930 of 1,930 points (partition), 3,690 of 3,690 (top)
   * - ``make utilization``
     - partition 62.1% of its core, strip 60.8%, whole top outside the
       partitions 48.6%
   * - ``make power-checks``
     - at 1.613 times the run's power: top 0.84% on VDD and 0.75% on VSS,
       partition 0.15% and 0.20%; no supply segment over the current
       density bar (top worst 61.9% of it, VDD Metal1; partition 46.2%,
       VSS Metal1)
   * - ``make power-breakdown``
     - 50.97 mW and 245.18 mW by instance sum, tables below
   * - ``make flat-timing``
     - every mode passed: setup +0.111 ns at the slow corner, hold
       +0.038 ns at the fast corner; ``clk`` insertion 3.19 ns, skew
       0.30 ns (0.57 ns with derates); ``reg_clk`` insertion 0.65 ns, skew
       0.04 ns (0.10 ns with derates)
   * - ``make worst-paths``
     - written: partition setup +0.1630 ns, hold +0.0496 ns; top setup
       +0.1190 ns, hold +0.0377 ns

Flat timing, slow corner::

  flat: func slow tree: strip 2.89 to 3.19 ns, u_pipe0 2.95 to 3.10 ns, u_pipe1 2.95 to 3.10 ns,
        u_pipe2 2.97 to 3.12 ns, u_pipe3 2.97 to 3.12 ns, 56103 sinks, 56 not reached
  flat: func slow setup 0.111 ns (0 failing) hold 0.261 ns (0 failing) insertion 3.19 ns skew 0.30 ns (0.57 ns with derates)
  flat: func fast setup 1.938 ns (0 failing) hold 0.038 ns (0 failing) insertion 1.42 ns skew 0.25 ns (0.36 ns with derates)

The skew with derates has 0.03 ns in hand. 56 sinks are not reached in
``func`` and ``mbist``, and none in ``shift``.

Power by group, 1.1 and 1.2
---------------------------

Sign-off's power on the workload run, mode ``func``, slow corner.

.. list-table::
   :header-rows: 1

   * - Group
     - ``tfe_pipe`` 1.1
     - ``tfe_pipe`` 1.2
     - ``tfe`` 1.1
     - ``tfe`` 1.2
   * - Macros
     - 6.517 mW
     - 6.502 mW
     - 10.655 mW
     - 10.655 mW
   * - Partitions
     -
     -
     - 203.800 mW
     - 203.880 mW
   * - Clock tree buffers
     - 11.992 mW
     - 12.050 mW
     - 7.786 mW
     - 7.367 mW
   * - Clock gates
     - 4.928 mW
     - 4.916 mW
     - 1.950 mW
     - 1.940 mW
   * - Flip-flops
     - 21.092 mW
     - 21.038 mW
     - 14.521 mW
     - 14.573 mW
   * - Other logic
     - 6.341 mW
     - 6.383 mW
     - 6.392 mW
     - 6.712 mW
   * - Leakage
     - 0.077 mW
     - 0.077 mW
     - 0.050 mW
     - 0.049 mW
   * - Total
     - 50.947 mW
     - 50.966 mW
     - 245.154 mW
     - 245.176 mW

Both levels are within 0.1% of release 1.1. The top's tree buffers fell by
0.42 mW and its other logic rose by 0.32 mW, with the rebuilt tree and the
ECO's buffers and delay cells.

Hand-off
--------

``make handoff`` wrote every level's layout, abstract, netlists, timing views
and parasitics of each corner, constraints and reports, 36 files with
digests in ``MANIFEST``; every report passed. ``make flat-timing`` on the
hand-off's own netlists and parasitics also passed: setup +0.237 ns, hold
+0.071 ns, insertion 3.02 ns, skew 0.27 ns and 0.53 ns with derates. Those
parasitics are the flow's extraction, which reads long wires faster than
sign-off's does (integration notes, section What the hand-off views do not
cover). The hand-off is a build output and is not committed.

Not run
-------

* The kit's extra DRC rules, which the release bars leave out at either
  level's size. The partition's working sign-off ran them with no marker on
  the same partition layout, and the top's working sign-off ran them with
  no marker on the top's layout before the ECO. The top's layout after the
  ECO has not run them.
* The stricter antenna deck, which ran by hand on release 1.0 only.
* The protocol models, which run in neither CI nor ``make signoff``.
* A whole sign-off of commit ``fda230b``, whose only change is the new
  hit stream in the testbench. CI runs its bench and mutation checks.
