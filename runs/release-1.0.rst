Release 1.0 run
===============

Release 1.0 is commit ``9415e63``. This run built it from a fresh clone of
that commit, with ``build/`` linked to an empty folder and no earlier
results, by two commands, one after the other::

  make signoff THREADS=8 SIGNOFF_JOBS=7
  make handoff THREADS=8

``make signoff`` synthesized and laid out both levels, then ran
``signoff run signoff/tfe_pipe.toml -j 7 --release`` and
``signoff run signoff/tfe.toml -j 7 --release`` one after the other, and then
the project's own checks on sign-off's output. The release bars fail any open
item, and they compare the main figures of each level with
``runs/signoff.csv``, which a release run can't write. ``signoff/pending`` is
empty, so no item of either level was open.

The run started at 05:39 UTC on 2026-12-23. ``make signoff`` ended with
"signoff: both levels and every project check passed" after 9,997 s
(2 h 47 min), and ``make handoff`` after a further 121 s. Its figures equal
those of the closure sign-off, whose recorded figures stand in
``runs/signoff.csv``; this run's figures match them to that file's six
significant digits.

A first attempt from commit ``3dc1dc5`` stopped after 414 s: it passed
``--record`` with ``--release``, and the sign-off command refuses that pair
("CI and releases compare figures with the record; write it in a run of your
own"). ``9415e63`` leaves ``--record`` out under the release bars. Synthesis,
layout and the netlist checks of that attempt passed before it stopped; its
results were not used.

Layout
------

Both levels' final DEF files are byte for byte those of the closure sign-off
(Closure sign-off from a clean checkout): SHA-256 ``587cb6e0559b...`` for
``tfe_pipe.def`` and ``5191b7c3349a...`` for ``tfe.def``. The layout
flow, with its thread counts pinned, repeated both layouts exactly, although
since the closure sign-off its calls of the router's own commands go through
the procedures of the tools folder.

Partition
---------

``signoff run signoff/tfe_pipe.toml -j 7 --release`` ended SIGNOFF PASS in
5,044 s: 30 checks passed, with ``frozen``, ``rebuilt``, ``levels`` and
``faults`` not applicable. ``record`` passed 16 of 16 items, so every main
figure lies within 2% of the record. The extra DRC rules of the kit were not
run, as the release bars leave them out over 10,000 cells; the closure
sign-off ran them on the same layout with no marker.

.. list-table:: Partition, release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, every mode
     - +0.232 ns
   * - Hold slack, fast corner, every mode
     - +0.056 ns
   * - Die
     - 2,846,075 um2 (goal at most 2,850,000)
   * - Utilization of the core
     - 61.5%
   * - Power, workload
     - 67.8 mW
   * - Static drop
     - 0.109%
   * - DRC violations
     - 0
   * - Lines and branches covered
     - 99.8% and 99.5%
   * - Mutants caught
     - 86.7% of 30, 90% of 20 in control

The survivors are those of the closure sign-off, 7, 12, 25 and 29 of the
whole draw and 95 and 97 of the control draw, analysed in the record Mutant
survivors of the first signed-off draws. The draw over all modules is at its
bar, 26 of 30.

The partition's three timing views are written one corner a session, so that
the fast view does not take the slow corner's clock-to-output. In this run's views the least clock-to-output
of the 986 rising-edge arcs (first table entry) is 1.880 ns slow, 1.209 ns
typical and 0.832 ns fast.

Top
---

``signoff run signoff/tfe.toml -j 7 --release`` ended SIGNOFF PASS in
4,415 s: 32 checks passed, with ``frozen`` and ``rebuilt`` not applicable.
``faults`` passed (the planted MBIST stuck bit), ``levels`` passed on the
partition's run above, and ``record`` passed 17 of 17 items. The extra DRC
rules were not run, as at the partition.

.. list-table:: Top, release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, every mode (partitions by their views)
     - +0.193 ns
   * - Hold slack, fast corner, every mode
     - +0.054 ns
   * - Die
     - 14,010,364 um2 (goal at most 14,100,000)
   * - Power, workload, each partition at 67.83 mW
     - 321.3 mW
   * - Static drop
     - 0.636%
   * - DRC violations, LVS
     - 0, clean
   * - Lines and branches covered
     - 99.8% and 99.3%
   * - Mutants caught
     - 100% of 30, 100% of 20 in control
   * - Mean clock arrival at the registers, ``clk``, slow, typical, fast
     - 2.53, 1.60 and 1.07 ns
   * - Port registers' spread from that mean
     - 0.18 ns

The check lines of the top's run, as it printed them (notes left out)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  antenna      1 of 1 items passed, 66 s
  PASS  placement    3 of 3 items passed, 1313 s
  PASS  equiv        6 of 6 items passed, 1424 s
  PASS  grid         7 of 7 items passed, 1632 s
  PASS  lvs          11 of 11 items passed, 1922 s
  PASS  drc          3 of 3 items passed, 2808 s
  PASS  routing      6 of 6 items passed, 3058 s
  PASS  parasitics   3 of 3 items passed, 3099 s
  PASS  electrical   28 of 28 items passed, 3100 s
  PASS  slack        72 of 72 items passed, 3102 s
  PASS  corners      15 of 15 items passed, 3102 s
  PASS  bench        16 of 16 items passed, 3857 s
  PASS  crossings    9 of 9 items passed, 3870 s
  PASS  power        4 of 4 items passed, 3879 s
  PASS  rtl          6 of 6 items passed, 4036 s
  PASS  coverage     3 of 3 items passed, 4040 s
  PASS  macros       11 of 11 items passed, 4043 s
  PASS  clocks       24 of 24 items passed, 4053 s
  PASS  constrained  26 of 26 items passed, 4053 s
  PASS  exceptions   3 of 3 items passed, 4053 s
  PASS  sdc          30 of 30 items passed, 4056 s
  PASS  ir           2 of 2 items passed, 4107 s
  PASS  gatesim      24 of 24 items passed, 4359 s
  PASS  mutants      2 of 2 items passed, 4415 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 14 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tfe: 32 passed; not applicable: frozen, rebuilt

The five worst setup and hold paths of both levels (``make worst-paths``) are
the closure sign-off's, path for path: at the top the fill buffer's macro to
its read register (+0.193 ns) and a clock gate's enable of 33 cells
(+0.210 ns); for hold, removal from ``reg_rst_n`` into its synchronizer
(+0.054 ns). The closure record reads them.

Project checks
--------------

Each ran inside ``make signoff`` on the same checkout, after both whole runs,
and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``netlist-checks``)
     - partition 8 chains; flat top 40 chains, 55,699 flops, longest 1,511,
       each delivers its pattern after its length in cycles
   * - Four-state reset
     - passes, synthesized and final netlists, both levels
   * - Flat MBIST
     - ``MBIST_FAIL`` 0x00000000 on the synthesized and final netlists; a
       stuck bit in pipe 2 macro 3 reads 0x00008000
   * - Equivalence (``equivalence``)
     - ``tfe_pipe`` 1,930 of 1,930 points, ``tfe`` 3,690 of 3,690, both
       EQUIVALENT, exit 0
   * - Utilization
     - partition 61.5% of its core, top 61.2% of its strip; 49.5% over the
       whole top outside the partitions, not judged
   * - Drop at 1.613 times sign-off power
     - partition 0.16% VDD, 0.18% VSS; top 0.99% VDD, 1.03% VSS
   * - Current density at 1.613 times
     - no segment over the bar; partition worst 57.8% (VSS Metal1 rail),
       top worst 74.6% (VDD Metal1 rail at 278.1, 2566.6 um) and 54.4% (VSS)
   * - Supply taps, 1.613 times
     - each net 479.7 mA over its five taps, within 0.00% of the instances'
       current; worst tap 134.1 mA (VSS north 0.3)
   * - Flat timing, sign-off parasitics, every mode
     - slow +0.192 ns setup, +0.151 ns hold; fast +1.931 ns setup,
       +0.039 ns hold
   * - Flat clock, slow corner
     - insertion 2.84 ns, skew 0.36 ns, 0.60 ns with derates
   * - Worst paths
     - both levels listed

Hand-off
--------

``make handoff THREADS=8`` wrote 36 files into ``build/handoff`` and the
manifest, every report ending PASS:

.. list-table::
   :header-rows: 1

   * - Report
     - Result line
   * - ``tfe_ir_drop.rpt``
     - PASS, every rail at most 2%
   * - ``tfe_current_density.rpt``
     - PASS, no segment over the bar
   * - ``tfe_equivalence.rpt``
     - PASS, tfe is equivalent to the RTL, 3690 of 3690 points
   * - ``tfe_mbist.rpt``
     - PASS, 28 macros ran, MBIST_FAIL read 0x00000000 over the register
       port, and the planted stuck bit read as 0x00008000
   * - ``tfe_scan_shift.rpt``
     - PASS, 40 chains, 55699 flops, longest 1511, every chain delivers its
       pattern
   * - ``tfe_pipe_ir_drop.rpt``
     - PASS, every rail at most 2%
   * - ``tfe_pipe_current_density.rpt``
     - PASS, no segment over the bar
   * - ``tfe_pipe_equivalence.rpt``
     - PASS, tfe_pipe is equivalent to the RTL, 1930 of 1930 points

Each report's Build block names commit ``9415e63`` with no file differing
from it, and the sign-off runs of this record. In the MBIST report every one
of the 28 macros had ``BIST_EN`` high from cycle 308 or 309 to 5,431 or
5,432 and took 2,560 BIST writes and 2,560 reads, with 256 words read.

Stricter antenna deck
---------------------

The kit's antenna deck counts a net as protected when a diode joins it
through any metal. A run-time copy of it in which only a diode of over
0.16 um2 on the net itself protects the gate, made by the sed commands of
the sign-off command's notes (``signoff help closing``, section
ihp-sg13g2), ran by hand on this run's top GDS
(``build/tfe/final/tfe.gds``, with the four partitions in it) in 31 minutes
on one core: no marker. A GDS with one ``sg13g2_inv_1`` and a 120 um2 Metal1
plate on its input, and no diode, gave 14 markers in that deck and in the
kit's own, so the deck reads the layers. The same copy had found no marker on
the closure sign-off's GDS. This deck is not part of ``make signoff``.

Review of the hand-off as a new user
------------------------------------

From the release clone, only the README and the hand-off guide were
followed, after the release run:

#. ``make handoff THREADS=3``, as the guide writes it: nothing was rebuilt,
   5 s. The guide now says that ``THREADS`` is no input.
#. ``cd build/handoff && sha256sum -c MANIFEST``: 36 files, each OK. The
   guide did not say how to check the manifest; it now does.
#. The eight reports: each begins with its Build block and ends with its
   Result line, and the tap table of the top's drop report gives the figures
   that the integration notes now quote.
#. ``make flat-timing THREADS=3`` on the hand-off's views, after
   ``make handoff`` as the guide says: passed in 49 s. Slow corner +0.236 ns
   setup, +0.114 ns hold, insertion 2.68 ns, skew 0.40 ns and 0.61 ns with
   derates; fast corner +2.048 ns setup, +0.048 ns hold. The guide's sample
   line was from an older layout and now quotes this run, and it now says
   that skew is judged without derates, as the plan defines it, so that the
   0.61 ns is printed and not judged.
#. ``make flat-timing-test``: fails the wrong instance as the guide says.
#. The integration notes quoted figures of older runs (taps, drop, density,
   clock arrivals, slack, MBIST, scan and flat slack) and a pending row that
   no longer exists; they now quote this run.

Not run
-------

``make ci`` was run on a clean clone of ``9415e63`` with an empty home
folder, by ``THREADS=4 .ci/run`` while this run went on: 22 passed, 0 failed,
in 1,488 s. The protocol models (``make model``) were not run. The kit's
extra DRC rules were not run here (see above).
