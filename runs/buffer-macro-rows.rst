Buffer macro rows apart
=======================

The top's fill buffer has four two-port macros (RM_IHPSG13_2P_256x32,
702.83 um by 136.97 um) in two columns of two. Up to release 1.2 the
floorplan abutted the two rows: the lower row, orientation N, at
y = 2306.64 um and the upper row, FS, at y = 2443.61 um, in columns at
x = 734.88 um and 1552.91 um. Each macro's N-well and its edge Metal2 reach
its outline, so along the shared edge the wells stood 0.01 um apart against
0.62 um (NW.b) and the Metal2 shapes 0.06 um against 0.21 um (M2.b).

Sign-off's ``drc`` takes the kit's macros as black boxes and counts no
marker inside their outlines, and the markers of a shared edge lie inside
both, so release 1.2's top passed it. This record gives the kit's decks on
that layout and on the layout of ``main`` with the rows apart.

The kit's decks on release 1.2's top
------------------------------------

Release 1.2's top was rebuilt from commit ``2bb7621`` (no design file
changed since ``58e00a4``) in a clone of its own; its final DEF is byte for
byte the release's (SHA-256 ``d0b2b12c...``). ``scripts/macro_drc.py`` of
``main`` then cut a window of 20 um round the facing edges of each
neighbouring pair, flattened it and ran the kit's main and maximal decks on
it with 6 processes, counting the markers at least 1 um inside the window
(markers at the cut edges are not judged), on 2026-12-26::

  python3 scripts/macro_drc.py --threads 6 --level tfe OLD/tfe.gds --out OUT

It ended with exit status 1 after 500 s:

.. code-block:: text

   macro-drc: tfe has 4 macros and 2 neighbouring pairs within 10.0 um
   macro-drc: tfe RM_IHPSG13_2P_256x32_c2_bm_bist at (734.88, 2443.61) and RM_IHPSG13_2P_256x32_c2_bm_bist at (734.88, 2306.64), 0.00 um apart, window (724.88, 2433.61) to (1447.71, 2453.61) um: 1038 markers, 0 more that a macro gives alone, 4996 at the cut edges not judged, 263 s
   macro-drc:   M2.b: 1034 markers, at (1261.970, 2443.610); (1393.420, 2443.610); (1397.350, 2443.610) um
   macro-drc:   NW.b: 4 markers, at (1151.770, 2443.610); (1437.320, 2443.610); (1020.820, 2443.610) um
   macro-drc: tfe RM_IHPSG13_2P_256x32_c2_bm_bist at (1552.91, 2306.64) and RM_IHPSG13_2P_256x32_c2_bm_bist at (1552.91, 2443.61), 0.00 um apart, window (1542.91, 2433.61) to (2265.74, 2453.61) um: 1038 markers, 0 more that a macro gives alone, 5320 at the cut edges not judged, 237 s
   macro-drc:   M2.b: 1034 markers, at (2080.000, 2443.610); (2211.450, 2443.610); (2219.145, 2443.610) um
   macro-drc:   NW.b: 4 markers, at (1969.800, 2443.610); (1838.850, 2443.610); (2255.350, 2443.610) um
   FAIL macro-drc: 2076 markers between neighbouring macros

Each column's shared edge gives 1,034 M2.b and 4 NW.b markers, all at
y = 2443.61 um, 2,076 in all. Each macro alone gives no marker in the same
window.

Among them, read from the two windows' marker databases, are NW.b markers
centred at x = 735.27, 1151.77 and 1838.85 um and M2.b markers centred at
x = 735.29, 1152.62 and 1838.01 um, all on the shared edge.

Sign-off's drc on release 1.2's top
-----------------------------------

In the same clone, with ``decks.extra_rules = false`` added to its copy of
the top's configuration (as a release run does at this size) and the
partition's run of ``main`` beside it (the partition's layout is the
same), sign-off 1.6d ran its ``drc`` alone::

  signoff run signoff/tfe.toml --only drc -j 3 --out OUT

.. code-block:: text

   PASS  drc          3 of 3 items passed, 747 s
           note: black boxes, not checked inside: tfe_pipe (passed in build/signoff/tfe_pipe/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

Its deck did mark the faults: ``back.lyrdb`` holds 2,069 M2.b markers and
``wells.lyrdb`` 8 NW.b1 markers, all at y = 2443.6 um. The check counts no
marker inside a kit macro's outline, so it passed with 0 violations. This is
why ``signoff/pending`` keeps the 'tool:' row and ``make macro-drc`` stands
in for it.

The fix
-------

The floorplan leaves eight Metal3 pitches (3.36 um) between the two rows
and centres the block on the strip as before: the lower row now stands at
y = 2304.96 um and the upper at 2445.29 um, and the block is 1,521 um by
277.3 um. 3.36 um also clears the kit's widest well spacing (NBL.c,
3.2 um). The partition's macros already stood 3.84 um apart or more.

Two checks now hold this:

* The floorplan check (``make check-floorplan``) fails when two SRAM macros
  stand less than 3.2 um apart (``macro_gap``), at both levels. It passes
  the placed partition (3.84 um) and top (3.36 um), and fails release 1.2's
  placement (0.00 um) and the planted fault ``macro_abutted``, which moves
  one buffer macro against its neighbour.
* ``make macro-drc`` runs the kit's main and maximal decks on a window round
  the facing edges of every two SRAM macros less than 10 um apart, at both
  levels, and fails on any marker that the macros do not give alone.
  ``make macro-drc-test`` moves one of the top's buffer macros against its
  neighbour in the GDS, which must fail.

Both run in CI, and ``make macro-drc`` runs in ``make signoff``.
``signoff/pending`` lists the check as an open item whose reason starts
with 'tool:', since sign-off's own ``drc`` can't judge it.

The layout of ``main``
----------------------

``make macro-drc THREADS=6`` on ``main``'s layouts (commit ``2b30157``,
final top DEF SHA-256 ``798305de...``), rebuilt from committed files on
2026-12-26, passed:

.. code-block:: text

   macro-drc: tfe_pipe has 6 macros and 4 neighbouring pairs within 10.0 um
   macro-drc: tfe_pipe RM_IHPSG13_1P_256x64_c2_bm_bist at (873.36, 890.48) and RM_IHPSG13_1P_256x64_c2_bm_bist at (1661.68, 890.48), 3.84 um apart, window (1647.84, 880.48) to (1671.68, 1019.26) um: 0 markers, 24 more that a macro gives alone, 2365 at the cut edges not judged, 86 s
   ...
   macro-drc: tfe RM_IHPSG13_2P_256x32_c2_bm_bist at (734.88, 2445.29) and RM_IHPSG13_2P_256x32_c2_bm_bist at (734.88, 2304.96), 3.36 um apart, window (724.88, 2431.93) to (1447.71, 2455.29) um: 0 markers, 0 more that a macro gives alone, 5088 at the cut edges not judged, 112 s
   macro-drc: tfe RM_IHPSG13_2P_256x32_c2_bm_bist at (1552.91, 2304.96) and RM_IHPSG13_2P_256x32_c2_bm_bist at (1552.91, 2445.29), 3.36 um apart, window (1542.91, 2431.93) to (2265.74, 2455.29) um: 0 markers, 0 more that a macro gives alone, 5315 at the cut edges not judged, 110 s
   macro-drc: PASS, no marker between neighbouring macros

The 24 markers that each partition window holds with a 256 x 64 macro alone
are the kit's own: Metal1 pins of that macro off the grid
(``metal1_pin_Offgrid``), which the macro gives in the same window with no
neighbour.

.. list-table::
   :header-rows: 1

   * - Top
     - Buffer rows
     - Kit's decks between the rows
   * - Release 1.2 (``2bb7621``)
     - abutted
     - 2,076 markers (1,034 M2.b and 4 NW.b at each column)
   * - ``main`` (``2b30157``)
     - 3.36 um apart
     - 0 markers

Sign-off of ``main``
--------------------

On the same build, on 2026-12-26, the partition's run under the release
bars and then the top's working run (the kit's extra DRC rules included;
it wrote the top's figures to ``runs/signoff.csv``)::

  signoff run signoff/tfe_pipe.toml --release -j 7
  signoff run signoff/tfe.toml --record -j 7

.. code-block:: text

   SIGNOFF PASS tfe_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 5766 s
   figures: ... cell_area_um2=8.1599e+05 wire_length_um=3.1717e+06 power_mw=245.88 period_ns=6.667 setup_slack_ns=0.20684 hold_slack_ns=0.06009 ...
   SIGNOFF PASS tfe: 31 passed; not applicable: frozen, rebuilt, record

The partition's run took 95 minutes, and its record check held 16 of 16
figures within 2% of ``runs/signoff.csv``. The open 'tool:' row in
``signoff/pending`` did not stop the release bars. The top's run took about
112 minutes.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Release 1.2 run
     - ``main``, working run
   * - Setup slack, slow corner
     - +0.119 ns
     - +0.207 ns
   * - Hold slack, fast corner
     - +0.038 ns
     - +0.060 ns
   * - Power
     - 245.16 mW
     - 245.88 mW
   * - Cell area, without macros
     - 805,917 um2 (``runs/signoff.csv`` until now, from the working
       sign-off in the record RTL repairs after release 1.1)
     - 815,994 um2
   * - Static drop
     - 0.518%
     - 0.500%
   * - DRC violations
     - 0 (main rules)
     - 0 (main and extra rules)

The top's ``clk`` tree has 0.184 ns of skew and 2.59 ns of latency at the
slow corner in this run. With the rows apart the flow's tree is shorter
(2.69 ns of insertion against 3.02 ns on release 1.2's floorplan), and the
ECO's output hold repair puts delay gates at 903 outputs, against 11 on
release 1.2's floorplan, which accounts for most of the cell area added.

The project's checks that ``make signoff`` runs after the two runs then
ran on their output, each with THREADS=8, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make netlist-checks``
     - scan shift of 40 chains, longest 1,537; four-state reset at both
       levels; flat MBIST reads 0, and 0x00008000 with the planted stuck bit
   * - ``make equivalence``
     - both levels equivalent; the top compares 3,690 of 3,690 points
   * - ``make utilization``
     - partition core 62.1%, top strip 60.7% (release 1.2: 60.8%)
   * - ``make power-checks``
     - top drop 0.50% VDD and 0.49% VSS at sign-off power, 0.81% and 0.79%
       at 1.613 times it; 0 failed at either level
   * - ``make macro-drc``
     - 0 markers between neighbouring macros (above)
   * - ``make flat-timing``
     - slow corner: setup +0.206 ns, ``clk`` insertion 2.81 ns, skew
       0.19 ns (0.44 ns with derates; release 1.2: 0.57 ns); ``reg_clk``
       insertion 0.69 ns, skew 0.04 ns (0.10 ns); fast corner: hold
       +0.050 ns
   * - ``make worst-paths``
     - worst hold at the fast corner +0.0601 ns

.. code-block:: text

   flat: func slow setup 0.206 ns (0 failing) hold 0.227 ns (0 failing) insertion 2.81 ns skew 0.19 ns (0.44 ns with derates)
   flat: func slow reg_clk insertion 0.69 ns skew 0.04 ns (0.10 ns with derates)
   flat: func fast setup 1.982 ns (0 failing) hold 0.050 ns (0 failing) insertion 1.27 ns skew 0.16 ns (0.26 ns with derates)

Not run on ``main``: the release run (``make signoff`` from a fresh clone,
under the release bars), the hand-off, and the kit's decks on the whole
flattened top (sign-off's ``drc`` runs them, but leaves out what lies
inside the kit's macros).
