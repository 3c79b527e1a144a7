Partition views as prerequisites
================================

The README gives ``make final-pipe final-top`` as the command that lays out
both levels to GDS. On a fresh checkout of ``ed5a7e8`` it stopped at the
top's parasitics step, since that rule reads a partition view that it did not
depend on. This record gives that run, the dependency check that now finds
such rules, and the fresh run after the mend, whose layouts are those of the
record Buffer macro rows apart.

The fault on a fresh checkout
-----------------------------

A clone of ``ed5a7e8`` with no build folder and an empty ``HOME``, on
2026-12-26::

  make final-pipe final-top THREADS=8

laid out the partition to GDS and placed, clocked, routed and evened the
top, then ended with exit status 2 after 493 s:

.. code-block:: text

   layout: sign-off's parasitics of build/tfe/even/tfe.def
   ERROR parasitics   0 of 1 items passed, 0 s
           error run: corner typ_1p20V_25C: there is no file build/tfe_pipe/abstract/tfe_pipe_typ.lib
   make: *** [flow/top.mk:116: build/tfe/even/signoff/parasitics/slow_1p08V_125C.spef] Error 1

The rule runs ``signoff run signoff/tfe.toml -D layout=even --only
parasitics``. That configuration names five files of the partition: its
abstract, its GDS and its timing view of the slow, typical and fast corners.
The rule's stamp depended on the evened DEF, the configuration and the
abstract only. The top's stage rules bring in the slow and fast views, and
only ``place-top``, ``abstract-pipe`` and ``make signoff`` bring in the
typical one, so CI and ``make signoff`` built it in time and this command
did not.

In the same clone, with the typical view then built and the partition's GDS
moved away, the same parasitics run passed (3 of 3 items, 128 s): the step
does not read the GDS. The rule now depends on it all the same, as on every
file that the configuration names, since sign-off does not say which files
each of its checks reads. The GDS changes only with the partition's layout,
which changes the abstract and the views as well, so this costs no run.

The mend
--------

``eb233d8`` makes the parasitics stamp depend on, and hash, all five files
that the configuration names. Rules that reached a view only through another
prerequisite now name it too: the evened stage (fast view), the top's
placement stamp (abstract), the top's GDS, pictures and floorplan check
(abstract), utilization and its test (abstract), and the top's hand-off
netlist session (slow and fast views). The power checks and their test now
depend on the macro abstracts that they read, the partition's at the top.

The dependency check
--------------------

``make view-deps`` (``scripts/view_deps.py``, ``1ba9266``) copies the
tracked files into a folder with no build folder and asks make for a dry
run of each target of the README's table and of ``check-floorplan-test``,
``layout-gate`` and ``layout-gate-test``. A rule in those runs reads a
partition view when its recipe names the file, runs sign-off on a
configuration that names it, or starts a router session with
``PIPE_LIB_DIR``, which reads the view of ``CORNER`` and of each of
``EXTRA_CORNERS``. Each such rule, asked for alone, must build every view
that it reads first. ``make signoff``, whose recipe runs make and so would
run in a dry run, is held through its prerequisites. ``make
drop-estimate-test`` and ``make ci`` are left out: their recipes run make or
the targets above. The check's own targets are left out too.

With ``main``'s check on ``ed5a7e8``'s make files, it ended with exit status
1:

.. code-block:: text

   FAIL view-deps: build/tfe/even/signoff/parasitics/slow_1p08V_125C.spef (flow/top.mk:115) reads build/tfe_pipe/abstract/tfe_pipe_typ.lib but does not depend on it
   FAIL view-deps: build/tfe/even/signoff/parasitics/slow_1p08V_125C.spef (flow/top.mk:115) reads build/tfe_pipe/final/tfe_pipe.gds but does not depend on it
   FAIL view-deps: power-checks (flow/checks.mk:17) reads build/tfe_pipe/abstract/tfe_pipe.lef but does not depend on it
   view-deps: FAIL, 3 faults in 49 rules that read the partition's views

On ``1ba9266``:

.. code-block:: text

   view-deps: PASS, 49 rules read the partition's views, and each builds them first from an empty build folder (34 targets dry run, 1 held through their prerequisites)

``make view-deps-test`` removes one dependency in each way that a rule can
read a view. Each case must fail with its own line, and did in CI on
``1ba9266``:

.. code-block:: text

   view-deps-test: parasitics fails: FAIL view-deps: build/tfe/even/signoff/parasitics/slow_1p08V_125C.spef (flow/top.mk:119) reads build/tfe_pipe/abstract/tfe_pipe_typ.lib but does not depend on it
   view-deps-test: session fails: FAIL view-deps: build/tfe/clock/tfe.odb (flow/top.mk:104) reads build/tfe_pipe/abstract/tfe_pipe_fast.lib but does not depend on it
   view-deps-test: named fails: FAIL view-deps: power-checks (flow/checks.mk:17) reads build/tfe_pipe/abstract/tfe_pipe.lef but does not depend on it
   view-deps-test: recipe fails: FAIL view-deps: signoff reads build/tfe_pipe/abstract/tfe_pipe_typ.lib but its prerequisites (final-pipe) do not write it
   view-deps-test: every case failed as expected

The check reads recipes as text. It counts a view as read wherever a recipe
names it, so a router session that names the partition's abstract in
``PIPE_LEF`` counts as reading it even where it starts from a database and
does not. It does not see a file that a script opens without the recipe
naming it or passing ``PIPE_LIB_DIR``.

The fresh run after the mend
----------------------------

A clone of ``1ba9266`` with no build folder and an empty ``HOME``, on
2026-12-26::

  make final-pipe final-top THREADS=8

ended with exit status 0 after 600 s. It wrote the typical view just ahead
of the parasitics step. The layout gate on its logs read 0 router markers, 0
wiring faults and 0 antenna violations at both levels, and at the top
``func`` setup +0.313 ns at the slow corner and hold +0.060 ns at the fast
corner.

Its final DEF and database of both levels are byte for byte those of the
working build of ``main`` that the record Buffer macro rows apart measured
and signed off (built from the committed files of ``2b30157``, whose design,
constraint and flow files are those of ``ed5a7e8``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 on both
   * - ``build/tfe_pipe/final/tfe_pipe.def``
     - ``dcf045db...``
   * - ``build/tfe_pipe/final/tfe_pipe.odb``
     - ``3cb763fa...``
   * - ``build/tfe/final/tfe.def``
     - ``798305de...``
   * - ``build/tfe/final/tfe.odb``
     - ``4d972082...``

The GDS files differ in their bytes, since the GDS writer stamps the time of
writing into the library and each cell. A one-off comparison, not in the
tree, read every record of both and compared them with the dates of the
library and cell headers set to zero: the partition's 6,934,819 records and
the top's 11,947,847 are the same. The same comparison gave a difference on
a copy of the partition's GDS with one bit of one coordinate changed.

No layout changed, so sign-off was not run again. Its figures stand as the
record Buffer macro rows apart gives them.

CI on a clean clone of ``1ba9266`` (``THREADS=4``, empty ``HOME``) passed
28 steps and failed none; its last steps ended 2,160 s after it began.
``view-deps`` (17 s) and ``view-deps-faults`` were among them.
