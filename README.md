# Uklune-TFE

Uklune-TFE is the texture fetch and decompression front end of a flight
simulator's image generator. Four identical pipes take texture requests,
compute level of detail and anisotropy, step up to eight bilinear probes on two
mip levels, look them up in their own caches of BC1, BC2 and BC3 blocks,
decode the blocks and send eight RGBA8 texels with their weights per probe. A
strip between the pipes merges their misses, sends them to L2 and returns each
fill to each pipe in that pipe's own miss order. The design is built on the
IHP SG13G2 PDK at 150 MHz as one hardened pipe partition, `tfe_pipe`, placed
four times around the top level `tfe`, with 28 SRAM macros in all.

![Routed top level, layout of main with the buffer macro rows apart: the four partitions and the strip](doc/images/tfe.png)

## Results

Release 1.2 is commit `58e00a4` (tag `v1.2`): release 1.1 with seven RTL
repairs and an ECO of the top's clock tree. Every figure of release 1.2
comes from the record Release 1.2 run (`make signoff` and `make handoff` from
a fresh clone of `58e00a4`, with `build/` linked to an empty folder), except
the decode lanes, which synthesis fixes, and the protocol models, which did
not run. The figures
of release 1.1 come from the records Release 1.1 run and Working sign-off of
release 1.1, whose final layouts are byte for byte the same. `main` holds
release 1.2 with, since, one test of the testbench, corrected documents and
a top floorplan that stands the fill buffer's two macro rows apart (see
Status).

| Target | Limit | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Core clock | 150 MHz | met at both levels, slow and fast corners, every mode | met at both levels, slow and fast corners, every mode | met |
| Decode lanes `L` | 2 to 8 | 8 | 8 | 8 |
| Sign-off power, workload, slow corner, top with its four partitions | at most 273 mW from 1.1 on | 245.16 mW | 245.13 mW | 321.3 mW |
| Sign-off power, partition | at most 57.7 mW from 1.1 on | 50.966 mW | 50.945 mW | 67.83 mW |
| Partition cells (synthesized) | 27,000 planned, 54,000 ceiling | 47,807 | 48,175 | 47,172 |
| Top's own cells (synthesized) | 28,000 planned, 56,000 ceiling | 27,312 | 27,257 | 26,736 |
| Partition die | at most 2,850,000 um2 | 2,846,075 um2 | 2,846,075 um2 | 2,846,075 um2 |
| Top die | at most 14,100,000 um2 | 14,010,364 um2 | 14,010,364 um2 | 14,010,364 um2 |
| Sign-off setup and hold slack, partition | 0 ns | +0.163 / +0.050 ns | +0.270 / +0.045 ns | +0.232 / +0.056 ns |
| Sign-off setup and hold slack, top (partitions by their views) | 0 ns | +0.119 / +0.038 ns | +0.187 / +0.066 ns | +0.193 / +0.054 ns |
| Flat setup and hold slack, sign-off parasitics, every mode | 0 ns | +0.111 ns (slow) / +0.038 ns (fast) | +0.186 ns (slow) / +0.054 ns (fast) | +0.192 / +0.039 ns |
| Clock insertion, flat, slow corner | at most 5.1 ns | 3.19 ns | 2.90 ns | 2.84 ns |
| Clock skew, flat, slow corner | at most 0.6 ns, with derates too | 0.30 ns (0.57 ns with derates) | 0.26 ns (0.51 ns with derates) | 0.36 ns (0.60 ns) |
| Register port clock `reg_clk`, flat, slow corner | at most 5.1 ns and 0.6 ns, with derates too | insertion 0.65 ns, skew 0.04 ns (0.10 ns with derates) | insertion 0.70 ns, skew 0.04 ns (0.10 ns with derates) | 0.73 ns, 0.05 ns (0.11 ns) |
| RTL line and branch coverage | 90% | 99.8% and 99.6% (partition), 99.9% and 99.5% (top) | 99.8% and 99.6% (partition), 99.9% and 99.3% (top) | 99.8% and 99.5%, 99.8% and 99.3% |
| Utilization, partition's core | 62% (60% to 64%) | 62.1% | 62.0% | 61.5% |
| Utilization, top's strip | 62% (60% to 64%) | 60.8% | 60.9% | 61.2% |
| Utilization, whole top outside the partitions (not judged) | none | 48.6% | 48.9% | 49.5% |
| Probes per 1,000 cycles, sustained workload | at least 3,960 | 4,000 | 4,000 | 4,000 |
| Hit latency, first probe | at most 18 cycles | 17 | 17 | 17 |
| Static drop, partition, sign-off power | at most 0.4% | 0.121% | 0.101% | 0.109% |
| Static drop, top, sign-off power | at most 1.2% | 0.518% | 0.536% | 0.636% |
| Static drop at 1.25 times sustained power | at most 2% per rail, levels added | partition 0.15% VDD, 0.20% VSS; top 0.84% VDD, 0.75% VSS; added 0.98% and 0.95% | partition 0.15% VDD, 0.16% VSS; top 0.81% VDD, 0.86% VSS; added 0.96% and 1.03% | partition 0.16% and 0.18%, top 0.99% and 1.03%, added 1.15% and 1.21% |
| Current density at 1.25 times sustained power | under 60% of the DC limit | no segment over; worst 61.9% of that bar (top, VDD Metal1), partition 46.2% | no segment over; worst 59.4% of that bar (top, VSS Metal1), partition 47.5% | worst 74.6%, partition 57.8% |
| MBIST on the flat netlist | passes, planted fault fails | `MBIST_FAIL` 0; a stuck bit reads 0x00008000 | `MBIST_FAIL` 0; a stuck bit reads 0x00008000 | the same |
| Scan chains | 8 per pipe, 8 in the strip | 40 chains, 56,561 flops, longest 1,537, each shifts its pattern | 40 chains, each shifts its pattern | 40 chains, 55,699 flops, longest 1,511 |
| Equivalence of the last netlists with the RTL | equivalent | both levels; the top compares 3,690 of 3,690 points | both levels; the top compares 3,690 of 3,690 points | both levels |
| Mutants caught, top's draw | 85% of 30, 70% of 20 more in control | 100% of 30, 100% of 20 | 100% of 30, 100% of 20 | 100%, 100% |
| Mutants caught, partition's draw | 85% of 30, 70% of 20 more in control | 86.7% of 30, 85% of 20 (90% of 30 with the test of `fda230b`) | 86.7% of 30, 85% of 20 | 86.7%, 90% |
| DRC and LVS, both levels | no violation | sign-off: 0 DRC violations (main rules), LVS clean; the kit's decks: 2,076 markers (M2.b, NW.b) between the top's abutted buffer macro rows, which sign-off does not count | sign-off: 0 DRC violations (main rules), LVS clean; the same abutted rows, the kit's decks not run between them | the same as 1.1 |
| Protocol models | pass within 5 minutes each | not run for 1.2 | not run for 1.1 | 87 s and 81 s, six planted faults found |

## Status

Release 1.2, commit `58e00a4`, is signed off at both levels for release.
From a fresh clone of that commit with an empty `build/`, `make signoff`
ended with both levels SIGNOFF PASS under the release bars: the partition
`tfe_pipe` with 30 checks passed and the top `tfe` with 32, the record check
of each holding every main figure within 2% of `runs/signoff.csv`.
`signoff/pending` was empty, and every project check passed on the same run.
`make handoff` then wrote the hand-off from the same clone (record Release
1.2 run). Its top, like those of releases 1.0 and 1.1, breaks the kit's
spacing rules between the fill buffer's macros, which sign-off does not
judge (below).

In every release the fill buffer's two macro rows abut, and each macro's
N-well and edge Metal2 reach its outline. On release 1.2's top the kit's
decks find 1,034 M2.b markers (Metal2 0.06 um apart against 0.21 um)
and 4 NW.b markers (N-wells 0.01 um apart against 0.62 um) along each
column's shared edge, 2,076 in all (record Buffer macro rows apart).
Sign-off's `drc` takes the kit's macros as black boxes and counts no marker
inside their outlines, so it passed these tops. On `main` (`d0aae5a`) the
rows stand 3.36 um apart, and the kit's main and maximal decks find no marker
between any two neighbouring macros of either level (`make macro-drc`). The
floorplan check fails two SRAM macros less than 3.2 um apart, and
`make macro-drc` runs in CI and in `make signoff`; `signoff/pending` lists it
as an open item, since sign-off's own `drc` can't judge it (see Tools).
On `main`'s layouts, rebuilt from committed files, the partition's
whole run under the release bars passed (SIGNOFF PASS, 30 checks) with that
item open, and the top's working run, the kit's extra DRC rules included,
passed 31 checks (SIGNOFF PASS): setup +0.207 ns, hold +0.060 ns, 245.88 mW,
0.500% static drop. The project's checks of `make signoff` all passed on
their output; flat timing gives `clk` 0.19 ns of skew, 0.44 ns with
derates (release 1.2: 0.57 ns). `runs/signoff.csv` now holds those top
figures (record Buffer macro rows apart). No release run of `main` has been
made.

Release 1.2 is release 1.1 with seven RTL repairs, which mend five faults
against the interface guide and the SRAM datasheets, each with a test of the
testbench that fails on release 1.1's RTL. The top's ECO now judges the
clock tree and the outputs' hold on sign-off's own parasitics, because the
flow's extraction reads long clock wires too fast (record RTL repairs after
release 1.1). Power, area and ports are those of release 1.1. The top's
flat skew with derates is 0.57 ns against 0.6 ns, the smallest margin of
the release.

`main` holds release 1.2 with later commits: a test of the testbench,
corrected documents and the top floorplan above, the only change to a
design file. `fda230b` adds a stream of hits behind held texel ports to the
`backpressure` run of the testbench. It catches a mutant that survived the
release run's draw, and the partition's mutation check on it catches 27 of
30. Its bench runs in CI, and the whole sign-off runs of `main` above ran
it too, with the partition's draw at 27 of 30 and 17 of 20 in control. The
interface guide, the integration notes and this README were corrected
after the release: read them at `main`, not at `v1.2`.

Releases 1.1 and 1.2 are at a margin in two more places, none of them a
failed check. The partition's mutation draw of the release run is at its
bar, 26 of 30. The equivalence check gave no answer within 900 s for a
planted AND2 swapped for an OR2 behind the gather stage, which the tools
folder's README lists.

The RTL was frozen at commit `9703bd9`. Three changes after freeze cut
release 1.1's power (`49704a6`, `5bf9313` and `42d5737`), and seven more
after release 1.1 mend faults against the interface guide and the SRAM
datasheets (`5369581`, `7f62acf`, `ab02045`, `15af45b`, `39a8a23`, `2d77f43`
and `d9c864a`). The record RTL freeze gives the reason of each.

## Building, testing, signing off and the hand-off

The test command, which `.ci/run` calls, is

    make ci

It runs a dry run of every make target below on a copy with no build folder,
which holds each rule that reads the partition's views to building them
first, with four planted faults; the testbench's variant builds, the sign-off command's lock, design
and testbench checks at both levels, its mutation check, synthesis, the layout flow at full size at both
levels as far as it goes, the early sign-off of each level on the DEF that
it placed, the floorplan check and its planted faults, the stop of the top's
floorplan on a drop over its budget, the kit's DRC between neighbouring
SRAM macros at both levels and a planted abutment, the netlist checks,
the equivalence of each level's last netlist with the RTL and a planted
fault in each, utilization, the hand-off views, flat timing and its planted
faults, and RTL coverage with its planted misses. It prints `N passed,
N failed` at the end.

To sign off and build the hand-off, as the release run did:

    make signoff THREADS=8 SIGNOFF_JOBS=7
    make handoff THREADS=8

`make signoff` synthesizes and lays out both levels if they are out of date,
runs the whole sign-off of the partition and then of the top under the
release bars, and then the project's own checks on sign-off's output: the
netlist checks, equivalence, utilization, the kit's DRC between
neighbouring SRAM macros, the drop and current density of
both levels, flat timing on sign-off's netlists and parasitics, and the worst
paths of both runs. It ends with one line that says whether everything
passed. `make signoff RELEASE=0` runs the working sign-off instead, which
adds the kit's extra DRC rules and writes its figures to `runs/signoff.csv`.
On a machine with 15 AMD EPYC cores and 48 GiB the whole target took
10,662 s (2 h 58 min) in release 1.1's release run and 9,997 s in release
1.0's, and `make handoff` 121 s after 1.0's; the same 1.0 run took 19,768 s
on another machine of that kind. Run one whole sign-off at a time: two side by side ran this machine out of
memory in a DRC deck (Top sign-off, first whole run).

`make handoff` writes the views and reports of both levels into
`build/handoff/` with a manifest of SHA-256 digests. The hand-off guide
(Hand-off views, reports and flat timing) describes every file and how each
report is made, and the integration notes (Uklune-TFE integration notes)
tell a chip integrator how to place, supply, clock and test `tfe`.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench and runs its twelve runs |
| `make bench-variants` | Builds the testbench with a synchronizer model whose bits take one or two cycles at random, and with two and four decode lanes, and runs the tests that need them |
| `make model` | Runs the two protocol models (needs the `rumur` package; not in CI) |
| `make synth` | Synthesizes both levels into `build/synth/` |
| `make place`, `make final-pipe final-top` | Layout of both levels, to placement or to GDS, into `build/tfe_pipe/` and `build/tfe/` |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets, SRAM macros 3.2 um apart or more among them |
| `make macro-drc`, `make macro-drc-test` | Runs the kit's main and maximal DRC decks on a window round the facing edges of every two SRAM macros less than 10 um apart, at both levels, which sign-off's `drc` does not judge (see Tools); moves one of the top's buffer macros against its neighbour, which must fail |
| `make view-deps`, `make view-deps-test` | Dry runs the targets of this table, `make check-floorplan-test`, `make layout-gate` and `make layout-gate-test` on a copy of the tracked files with no build folder, and fails any rule that reads one of the partition's views (abstract, layout, timing view of a corner) without building it first when asked for alone; `make signoff` is held through its prerequisites, and `make drop-estimate-test` and `make ci` are left out, since their recipes run make or the targets above, as are these two, which read the make files alone. The test removes one such dependency in four ways, each of which must fail it |
| `make drop-estimate-test` | Runs the top's floorplan with its drop budget, which must pass, and with a budget just under its drop estimate, which must stop it |
| `make netlist-checks` | Scan shift, four-state reset and flat MBIST on the netlists |
| `make equivalence`, `make equivalence-test` | Proves each level's last netlist equal to the RTL (`make equivalence-pipe` or `make equivalence-top` for one level); plants an inverter in each level's netlist that must be found |
| `make coverage`, `make coverage-test` | RTL line and branch coverage against 90%; plants misses that must fail it |
| `make utilization`, `make utilization-test` | Utilization of the partition's core and of the top's strip, each within two points of 62%; plants an over-filled and an under-filled top that must fail it |
| `make handoff` | Writes the hand-off of both levels into `build/handoff/`: views, the drop, current density, equivalence, MBIST and scan reports, and the manifest; needs both levels' whole sign-off runs |
| `make handoff-views` | Writes the views alone, as CI does |
| `make flat-timing`, `make flat-timing-test` | Times the top with its four partitions flat in every mode at the slow and fast corners, with the insertion and skew of `clk` and `reg_clk`; plants a missing parasitics read and clock faults that must fail it |
| `make power-checks LEVEL=tfe_pipe` (or `tfe`), `make power-checks-test` | Scaled static drop and supply current density from a whole sign-off run's output |
| `make power-breakdown`, `make power-breakdown-test` | Each level's sign-off power by group and by unit with shares, into `build/power/breakdown/` (`BREAKDOWN_BASE=FOLDER` prints another run's beside it); plants a cut, mislabelled, garbled and missing report that must fail it |
| `make worst-paths` | Lists the five worst setup and hold paths of each level's sign-off run, with depth and floorplan region |
| `make pictures` | Draws the pictures in `doc/images/` from the final layouts |
| `make buffer-crossings` | Counts the nets that cross the top's fill buffer block and those that go round its ends, on the final top layout |
| `make signoff` | Everything above that signs the design off, as described |

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a folder elsewhere.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs a level off. Its `drc` takes the kit's SRAM
macros as black boxes and counts no marker inside their outlines, so it
can't judge two macros that stand too close together. `signoff/pending`
lists that as an open item whose reason starts with 'tool:', and
`make macro-drc` stands in for it: the kit's own main and maximal decks,
run by KLayout on a window round the facing edges of every two macros less
than 10 um apart. Synthesis, layout, simulation and the
equivalence check run on the tools listed in the tools folder's README
(Tools), which is the only place that names them, with their versions and
the steps that each runs. OpenROAD draws the layout pictures, KLayout
merges the GDS, and `rumur` (a Debian package) checks the protocol models. The PDK is IHP SG13G2 as installed under `$PDK_ROOT`.

## Releases

Release 1.2 is commit `58e00a4` (tag `v1.2`), release 1.1 is commit
`ebd6c04` and release 1.0 is commit `9415e63`, all on `main`. To rebuild and
sign off release 1.0, check its commit out into a
clone of its own, link `build/` to an empty folder and run the commands above
(`git checkout 9415e63`, then `make signoff` and `make handoff`). The
hand-off that chip integration takes is what `make handoff` writes from a
release's commit: for each level the GDS, the LEF abstract, Liberty and SPEF
at three corners, the netlists with and without supplies, the constraints of
each mode, and the drop, current density and equivalence reports; for the
top also the MBIST and scan shift reports; and a manifest of SHA-256
digests. Generated files are not committed; the views are rebuilt from the
committed sources, and the layouts repeat exactly (each release's final DEF
files were byte for byte those of its working sign-off or ECO checks). From
release 1.2 on, the top's ECO stage runs the `signoff` command itself, for
the parasitics of the evened layout.

No release includes, or checked:

* The kit's extra DRC rules: the release bars leave them out at either
  level's size. They ran on the same layouts, with no marker, in the
  working sign-off of releases 1.0 and 1.1 and of release 1.2's partition.
  Release 1.2's top ran them before its ECO but not after it.
* Metal density and fill: no fill is drawn and density was not checked; both
  are the chip's.
* A pad ring, seal ring, package or bumps: drop and current stop at the ten
  supply taps, which are taken as ideal sources.
* Corner parasitics in the hand-off: the kit's extraction rules are nominal,
  so the three SPEF files of a level are equal. Sign-off scales capacitance by
  1.12 and 0.88 at its slow and fast corners, and its extraction gives long
  wires two to five times the resistance of the hand-off's.
* Paths inside a partition at the top's level: the top's views see them only
  through the partition's views; flat timing (`make flat-timing`) covers them.
* Test patterns and a scan description: the chains were traced in the
  netlist and only shifting was simulated; capture and ATPG were not run.
* MBIST at speed: the MBIST simulation has no delays, and at-speed operation
  rests on static timing in the `mbist` mode.
* Glitch power: sign-off's activity comes from a run without cell delays.
* The `reg_clk` tree in release 1.0's flat timing, which did not measure
  it then; on 1.0's sign-off outputs it gives 0.73 ns of insertion and
  0.05 ns of skew at the slow corner (Flat timing of both clocks on release
  1.0's outputs). Release 1.1's flat timing measures it.
* The protocol models, which need `rumur` and run in neither CI nor
  `make signoff`; their figures are from their last run.
* A stricter antenna deck, which counts a diode only on the net that it
  protects, was run by hand once on release 1.0's top GDS (with the four
  partitions in it) and found no marker in 31 minutes; a planted 120 um2
  Metal1 plate on an inverter's input gave 14 markers. It is not part of
  `make signoff`.
* Silicon: nothing has been fabricated or measured.

## Layout

The partition `tfe_pipe`, as placed four times in `tfe` (layout of release
1.2, as signed off in the record Release 1.2 run; `main`'s partition is
the same):

![Routed partition, layout of release 1.2](doc/images/tfe_pipe.png)

The strip between `u_pipe1` and `u_pipe2`, with its standard cells in grey
and the fill buffer's four two-port macros in the middle, their columns
16 gcells apart with no rows between them and their rows 3.36 um apart;
the supply grid and the filler cells are left out of this picture. This
picture and the one at the top are drawn by `make pictures` from `main`'s
layout as signed off in the record Buffer macro rows apart; release 1.2's
are in its commit `58e00a4`, and release 1.0's in `9415e63`.

![The top's strip and its fill buffer, layout of main with the buffer macro rows apart](doc/images/tfe_strip.png)

## Documents

The documents are in `doc/`: the plan with its floorplan, clocking, power and
budgets, the interface specification of every port and register, the
integration notes, the hand-off guide, the design review table and the
protocol models. Each run that decided something has a record in `runs/`,
listed in its table of runs.
