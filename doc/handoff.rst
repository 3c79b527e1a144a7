Hand-off views and flat timing
==============================

The hand-off gives chip integration everything it needs to place ``tfe`` and
to time it with its four ``tfe_pipe`` instances. Every file is written from
the final database of its level, so the GDS, the netlists, the parasitics and
the timing views all describe one layout.

Building the hand-off
---------------------

Run ``make handoff THREADS=3`` from the top of the checkout. It builds the
layout of both levels first if that is out of date, then writes the views into
``build/handoff/tfe_pipe`` and ``build/handoff/tfe``, and the SHA-256 digest of
every file into ``build/handoff/MANIFEST``. Each router session keeps its log
and stamp in ``build/handoff/work``, which is not part of the hand-off.

A view is written again only when the content of one of its inputs changes
(the database, the constraints, the extraction rules or the scripts), so a
second call with nothing changed runs no session. The whole hand-off takes
about half a minute once the layouts stand.

.. list-table:: Files of each level (``LEVEL`` is ``tfe_pipe`` or ``tfe``)
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The layout with the kit's cell and macro layouts merged in. The top's
       holds the four placed partitions.
   * - ``LEVEL.lef``
     - The abstract. Wires within 30 um of the edge are shown and the rest of
       each routing layer is closed.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing views of the slow (1.08 V, 125 C), typical and fast corners.
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed wires for each corner.
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - The netlist, and the same netlist with its supply connections.
   * - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as the layout timed them.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a router session of its own, from the
functional constraints without their ``set_driving_cell`` lines. With several
corners loaded in one session, every view would get the slow corner's
clock-to-output, and the driving cell would be counted into every arc. The
partition's views are the ones that the top was laid out with. The top's views
time the strip's own paths and take the partitions' arcs from those views, so
paths inside a partition are seen only in flat timing. The router leaves the
exceptions with ``-to`` (the bounds between ``clk`` and ``reg_clk``) out of
the top's view, which makes the view tighter than the design.

Parasitics
~~~~~~~~~~

The parasitics are extracted with the kit's reference rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``). These rules are
nominal only, so the kit's rules do not differ by corner and the three files
of a level hold the same values. Each corner is still extracted in a session
of its own, and the rules of each corner are set in ``flow/handoff.mk``, so
that a kit with corner rules needs no other change. Note that sign-off's own
parasitics are not nominal. Its slow-corner SPEF scales every capacitance by
1.12 and its fast-corner SPEF by 0.88.

Constraints
~~~~~~~~~~~

The SDC files are written from the final database with all three modes read
against the built tree and with the slow and fast corners loaded, as every
layout stage from the clock tree on reads them. Port budgets that count from
the registers' mean clock arrival are therefore written with the reference pin
that the layout used, and the files read no other script.

Flat timing
-----------

The top's sign-off times each partition through its Liberty view, so it sees
no path inside a partition and counts none of the partitions' registers in
its clock figures. Flat timing closes that gap. Run
``make flat-timing THREADS=3`` after ``make handoff``.

The check runs one router session for each mode (``func``, ``mbist`` and
``shift``) at each of the slow and fast corners. Several corners in one
session would mix the generated clocks' latencies. Each session:

#. reads the kit's technology, cell and SRAM LEFs and the Liberty of its
   corner;
#. reads the top's and the partition's netlists and links ``tfe`` with its
   hierarchy kept;
#. reads the top's SPEF, then the partition's SPEF once for each of
   ``u_pipe0`` to ``u_pipe3`` with ``read_spef -path``;
#. sources the mode's constraints from ``constraints/`` against the built
   tree and propagates every clock;
#. reports the worst setup and hold slack and the number of failing ends,
   and the arrival of the rising edge of ``clk`` at every register clock pin
   and every macro clock pin, inside the partitions too.

Insertion delay is the latest arrival. Skew is the spread of the latest
arrivals, and the spread from the earliest early arrival is printed beside it
as the skew with derates. Each session prints one line, which
``build/flat/summary.txt`` collects::

  flat: func slow setup 0.275 ns (0 failing) hold 0.203 ns (0 failing) insertion 2.18 ns skew 0.37 ns (0.54 ns with derates)

A line that begins ``flat: MODE CORNER tree:`` gives the range of arrivals in
the strip and in each partition. In ``func`` and ``mbist`` the 56 relay
registers of the two outer partitions are not reached, because their clock
gate's enable is tied off there. They are counted as not reached and left
out.

The check fails when any setup or hold slack is negative, when insertion
exceeds 5.1 ns or skew exceeds 0.6 ns (the specification's limits, set in
``flow/handoff.mk`` because the sign-off limits file has no key for them), or
when it can't judge:

* an input file is missing or the design does not link;
* a read of a SPEF file annotates no driver of its own instance, or a part of
  the design keeps more than one driver in a hundred without parasitics;
* the mode's constraints fail to load or define no clock ``clk``, or a clock
  reaches no register;
* a report can't be read.

``make flat-timing-test`` shows the check failing. It reads the partition's
parasitics for ``u_pipe1`` where ``u_pipe3`` should be, and passes only if
the session stops with ``u_pipe3`` named as left without parasitics.

Timing sign-off's output
~~~~~~~~~~~~~~~~~~~~~~~~

The inputs default to the hand-off's netlists and parasitics. To time the
netlists and parasitics that sign-off wrote for each level, point the
variables at its output folders, for example::

  make flat-timing THREADS=3 \
    FLAT_TOP_NETLIST=build/signoff/tfe/layout/final.v \
    FLAT_PIPE_NETLIST=build/signoff/tfe_pipe/layout/final.v \
    FLAT_TOP_SPEF_slow=build/signoff/tfe/parasitics/slow_1p08V_125C.spef \
    FLAT_TOP_SPEF_fast=build/signoff/tfe/parasitics/fast_1p32V_m40C.spef \
    FLAT_PIPE_SPEF_slow=build/signoff/tfe_pipe/parasitics/slow_1p08V_125C.spef \
    FLAT_PIPE_SPEF_fast=build/signoff/tfe_pipe/parasitics/fast_1p32V_m40C.spef

Because sign-off's slow-corner parasitics carry 12% more capacitance than the
nominal ones, setup slack there is lower than on the hand-off's files.
