Hand-off views, reports and flat timing
=======================================

The hand-off gives chip integration everything it needs to place ``tfe``
with its four ``tfe_pipe`` instances, to time it, and to accept it: the views
of both levels, the reports on supply, test and equivalence that the
specification asks for, and a manifest of digests. Every view is written from
the final database of its level, so the GDS, the netlists, the parasitics and
the timing views all describe one layout. Every report is written by the same
target from the runs that judged that layout, and none is edited by hand.

Building the hand-off
---------------------

Run ``make handoff THREADS=3`` from the top of the checkout. It builds the
layout of both levels first if that is out of date, then writes the views and
reports into ``build/handoff/tfe_pipe`` and ``build/handoff/tfe``, and the
SHA-256 digest of every file into ``build/handoff/MANIFEST``. Each router
session, simulation and report script keeps its log and stamp in
``build/handoff/work``, which is not part of the hand-off.

The drop, density and equivalence reports read runs that ``make handoff``
does not start itself:

* the last whole sign-off run of each level, in ``build/signoff/tfe_pipe``
  and ``build/signoff/tfe`` (``make signoff``);
* the last equivalence run of each level, in ``build/equivalence/tfe_pipe``
  and ``build/equivalence/tfe`` (``make equivalence``).

Both sign-off runs must have read the final layout as it stands now. When the
final database of a level has been rebuilt since its sign-off run, the drop
and density reports of that level fail and name the file that changed. Run
sign-off on that level again before you build the hand-off.

A view or report is written again only when the content of one of its inputs
changes (the database, the constraints, the extraction rules, the runs that a
report reads, or the scripts), so a second call with nothing changed runs no
session. ``THREADS`` sets only the router's threads and is no input: in the
release run, ``make handoff THREADS=8`` took 121 s with the layouts and both
sign-off runs standing, and a second call with ``THREADS=3`` wrote nothing
and took 5 s.

To check that the files are the ones that the manifest lists, run::

  cd build/handoff && sha256sum -c MANIFEST

Each of the 36 files should read ``OK``.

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
   * - ``LEVEL_ir_drop.rpt``
     - Static IR drop of each rail at 1.25 times the sustained run's power.
       The top's report adds the partition's drop to its own.
   * - ``LEVEL_current_density.rpt``
     - The worst supply segment of each rail and layer against the derated
       DC current limit, at the same power.
   * - ``LEVEL_equivalence.rpt``
     - The proof that the hand-off netlist is equivalent to the RTL.

.. list-table:: Files of the top alone
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tfe_mbist.rpt``
     - MBIST on the flat netlist: every macro's BIST run and its fail bit as
       read over the register port, with and without a planted stuck bit.
   * - ``tfe_mbist.log``, ``tfe_mbist_stuck.log``
     - The logs of the two MBIST runs.
   * - ``tfe_scan_shift.rpt``
     - Scan shift through every chain of the flat netlist.

Every report begins with a ``Build`` block. It gives the commit of the
checkout and the files that differ from it or are not tracked, the ``report.json`` of
each sign-off run that it read with its verdict, the time it was written and
its digest, and the SHA-256 digest of every file that the report read. You
can therefore match each report to the runs and files that it came from.
Every report ends with a ``Result`` line (``PASS``, ``OPEN`` for a miss that
``signoff/pending`` lists, or ``FAIL``).

A report whose input is missing is not written. The target stops with a line
that names the input and removes any older copy of the report and the
manifest. A report whose check fails is kept beside the hand-off as
``REPORT.failed`` for you to read, and the target removes the manifest and
stops. A manifest therefore stands only beside a hand-off in which every
report was written from its own inputs and ends ``PASS`` or ``OPEN``.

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
parasitics differ. Its slow-corner SPEF scales every capacitance by 1.12 and
its fast-corner SPEF by 0.88, and its extraction gives long wires two to
five times the resistance of these files (record RTL repairs after release
1.1, section ECO on the routed top).

Constraints
~~~~~~~~~~~

The SDC files are written from the final database with all three modes read
against the built tree and with the slow and fast corners loaded, as every
layout stage from the clock tree on reads them. Port budgets that count from
the registers' mean clock arrival are therefore written with the reference pin
that the layout used, and the files read no other script.

Reports
-------

Sustained power
~~~~~~~~~~~~~~~

The specification asks for drop and current density at 1.25 times the power
of the sustained run (all pipes at full BC1 trilinear rate, the fill port busy
every cycle). Sign-off computes each level's power over the testbench's whole
workload run, or over the window that its configuration sets, and the run
also holds the reset, the tag clear, the drain and the counter reads. The
reports bound the sustained power from above by charging the whole run's
energy to its busy cycles alone. The busy cycles are the probes that the
workload checked divided by the measured probes per cycle, both from the
run's ``SUMMARY`` and ``FIGURE`` lines. Sign-off's drop and segment currents
are then scaled by 1.25 times the run's cycles over its busy cycles.

Each report lists the sign-off power, the run's cycles and busy cycles, the
sustained power and the report power. The scaling is linear, because the
static drop and the segment currents are linear in the cells' power.

Static IR drop
~~~~~~~~~~~~~~

The drop report takes sign-off's static solution of each rail (``VDD`` and
``VSS``), with ideal supplies at the level's own supply pins. For each rail it
gives the worst drop at sign-off power and at the report power, as a voltage
and as a share of the 1.08 V supply, with the instance where it occurs and
that instance's location in um. The limit is 2% of the supply.

The report also gives the current that each supply tap delivers at both
powers, which is the current of the solver's segments that leave the tap's pin
rectangles (the partition's TopMetal1 pin straps are taken in runs along x).
It fails when a rail's taps together differ from its instances' current by
more than 1%, or when a pin rectangle carries no segment.

The drops of the two levels add, because a partition sees the top's drop at
its supply pins. The top's report therefore also lists the partition's worst
drop at the partition's own report power, and their sum for each rail against
the same 2%. The two worst points need not lie on one path, so the sum is an
upper bound. The sign-off limit of each level is its share of the 2%, 1.5%
for the top and 0.5% for the partition, which the limits files restate at the
sustained run's power as 1.2% and 0.4%.

Current density
~~~~~~~~~~~~~~~

The density report reads sign-off's current in every segment of the supply
grid, from the cells' rails up to the top layer, and the technology LEF's
``DCCURRENTDENSITY AVERAGE`` of each layer. The bar is 60% of that value, per
um of width for a wire and per cut for a via. For each rail and layer the
report gives the number of segments, the bar, the worst segment's current at
the report power as a share of the bar, the current itself, the width or the
cuts it was judged at, its location, and the number of segments over the bar.

A wire is judged at the width of the supply shape in the final layout that
holds both its nodes, and a via at the cuts placed there. The solver also ties
cell and macro supply pins into the grid. Their shapes come from the cells'
and macros' LEFs, and a segment that lies in no shape is judged at the
layer's least width.

The target passes when no segment is over the bar. When segments are over
the bar and ``signoff/pending`` lists the level under ``power-checks-LEVEL``,
the report quotes that row and ends ``OPEN``, and the hand-off goes on. When
no row lists them, the report fails. A row under which nothing is over the bar
fails the report too, so that the list stays true.

Equivalence
~~~~~~~~~~~

The equivalence report reads the last run of ``make equivalence`` for the
level. That run proves a copy of the layout netlist without its fill, decap
and antenna cells and with ``scan_out`` made a wire, with ``scan_en`` and
``test_mode`` held at 0. The report takes the same lines out of the proven
copy and out of the hand-off netlist and fails unless the rest is identical,
so a proof of an older netlist is never handed off. It lists the verdict, the
exit status, the points compared, the outputs and macro or partition pins
compared, the state bits on each side, and the proof's assumptions. The
report passes only on the verdict ``EQUIVALENT`` with exit 0 and every point
compared.

MBIST
~~~~~

The MBIST report comes from two simulations of the flat hand-off netlist
(``tfe.v`` with four instances of ``tfe_pipe.v``), run by the hand-off target
with the testbench of ``make netlist-checks``. The bench resets both domains,
reads ``ID``, writes 1 to ``MBIST_CTRL``, polls ``MBIST_CTRL`` until ``done``
and reads ``MBIST_FAIL``, every access over the register port. A monitor
(``flow/handoff/mbist_macro_log.sv``) is bound to every macro port and logs
when its ``BIST_EN`` rises and falls, with the BIST writes and reads that the
port took and the words it read.

The first run uses the netlist as written and must read ``MBIST_FAIL`` as 0.
The second gives pipe 2's even bank 1 (macro 3) a stuck output bit and must
read bit 15 alone. The report has one row for each of the 28 macros in bit
order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Macros
   * - 6P + 0, 6P + 1
     - Pipe P's even and odd tag macros (1P 256x32)
   * - 6P + 2 to 6P + 5
     - Pipe P's even banks 0 and 1 and odd banks 0 and 1 (1P 256x64)
   * - 24 to 27
     - The fill buffer's macros (2P 256x32), written on port A and read on
       port B

Each row gives the cycles during which ``BIST_EN`` was high, the BIST writes
and reads, the words read, and the macro's bit of ``MBIST_FAIL`` in each run.
The report fails when a macro did not start after the request, took no write
or read, left a word unread, or when either run read another ``MBIST_FAIL``
than it expected.

Scan shift
~~~~~~~~~~

The scan shift report comes from a simulation of the same flat netlist. Each
of the 40 chains (eight in the strip and eight in each partition) is traced in
the netlist from ``scan_in`` to ``scan_out``. The simulator then shifts a
pattern into every chain at once with ``scan_en`` and ``test_mode`` high and
counts the cycles until each pattern appears. The report lists every chain
with its length and the cycles to its pattern, and it fails unless the two
agree for every chain and the chains hold every scan flop.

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
#. reports the worst setup and hold slack and the number of failing ends;
#. reports the arrival of the rising edge of each clock (``clk`` and
   ``reg_clk``) at every register clock pin and macro clock pin of that
   clock, inside the partitions too.

For each clock, insertion delay is the latest arrival. Skew is the spread of
the latest arrivals, and the spread from the earliest early arrival is the
skew with derates. Each session prints one line with the slack and the
figures of ``clk``, and one line with the figures of ``reg_clk``, which
``build/flat/summary.txt`` collects. On the hand-off of release 1.2
(Release 1.2 run) the slow corner's ``func`` session printed these lines::

  flat: func slow setup 0.237 ns (0 failing) hold 0.261 ns (0 failing) insertion 3.02 ns skew 0.27 ns (0.53 ns with derates)
  flat: func slow reg_clk insertion 0.64 ns skew 0.04 ns (0.10 ns with derates)

A line that begins ``flat: MODE CORNER tree:`` gives the range of arrivals of
``clk`` in the strip and in each partition, and one that begins ``flat: MODE
CORNER reg_clk tree:`` those of ``reg_clk``, which clocks only the strip's
register block. In ``func`` and ``mbist`` the 56 relay registers of the two
outer partitions are not reached, because their clock gate's enable is tied
off there. They are counted as not reached and left out.

The check fails when any setup or hold slack is negative, or when a clock's
insertion exceeds 5.1 ns or its skew or skew with derates exceeds 0.6 ns (the
specification's limits, set in ``flow/handoff.mk`` because the sign-off
limits file has no key for them). The same limits hold for ``clk`` and
``reg_clk``. A failure of ``reg_clk`` names the clock, as in ``flat: func
slow FAIL reg_clk skew: ...``. Note that the hand-off's files read the tree faster than sign-off's: on
release 1.2 the skew with derates of ``clk`` is 0.53 ns on the hand-off and
0.57 ns on sign-off's outputs. The check also fails when it can't judge:

* an input file is missing or the design does not link;
* a read of a SPEF file annotates no driver of its own instance, or a part of
  the design keeps more than one driver in a hundred without parasitics;
* the mode's constraints fail to load or don't define both ``clk`` and
  ``reg_clk``;
* a clock reaches no register, or none of its sinks is reached (a clock held
  at a constant, for example), or ``clk`` reaches no sink in the strip or in
  one of the partitions;
* a report can't be read.

``make flat-timing-test`` shows the check failing. It first reads the
partition's parasitics for ``u_pipe1`` where ``u_pipe3`` should be, and
passes only if the session stops with ``u_pipe3`` named as left without
parasitics. It then runs the slow corner's ``func`` session untouched and
three times with a planted fault:

* the skew limit 0.01 ns below the skew with derates of ``clk``, which must
  fail on ``skew with derates`` and not on ``skew``;
* both limits 0.01 ns below the figures of ``reg_clk``, which must fail on
  ``reg_clk insertion`` and ``reg_clk skew``;
* ``reg_clk`` held at 0 by case analysis, which must fail because
  ``reg_clk`` reaches none of its sinks.

Each expected line must be missing from the untouched session. The test
needs at least 0.02 ns between the skew of ``clk`` and its skew with derates,
and stops if it finds less.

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

Because sign-off's parasitics carry more capacitance at the slow corner and
more resistance on long wires than the hand-off's files, its setup slack and
its clock figures are worse than on the hand-off's files.
