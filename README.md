# Uklune-TFE

Uklune-TFE is the texture fetch and decompression front end of a flight
simulator's image generator. Four identical pipes take texture requests,
compute level of detail and anisotropy, step up to eight bilinear probes on two
mip levels, look them up in their own caches of BC1, BC2 and BC3 blocks,
decode the blocks and send eight RGBA8 texels with their weights per probe. A
strip between the pipes merges their misses, sends them to L2 and returns each
fill to each pipe in that pipe's own miss order. The design is built on the
IHP SG13G2 PDK at 150 MHz as one hardened pipe partition, `tfe_pipe`, placed
four times around the top level `tfe`.

![Routed top level](doc/images/tfe.png)

![Routed partition](doc/images/tfe_pipe.png)

The documents are in `doc/`: the plan with its floorplan, clocking, power and
budgets, the interface specification of every port and register, the
integration notes, the design review table and the protocol models. Each run
that decided something has a record in `runs/`, listed in its table of runs,
and the last column below gives the record's title.

## Status

Neither level is signed off. Both levels run from RTL to a routed database
and GDS at full size in CI, with no router violation, and the testbench
passes at both levels with the mutation check. The partition's last whole
sign-off run (Partition sign-off, fourth whole run) failed only on pending
rows under which nothing failed any more; those rows are removed, and the run
has not been repeated. The top has had no whole sign-off run. What is open
stands in `signoff/pending`, each row with its figure and cause. The main open
items:

* the top's whole sign-off run, and with it the top's static drop, which the
  flow estimates at 1.45% against 1.2%;
* the partition's utilization, 63.2% against 62%;
* the power checks (scaled drop and current density), which have not run
  against a sign-off output yet.

RTL is not frozen. The figures below come from the commit that this README
was last written with, through the runs that each row names.

## Results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 150 MHz | met at both levels placed and routed | First run of CI from a clean clone |
| Decode lanes `L` | 2 to 8 | 8 | First synthesis |
| Partition cells (synthesized) | 27,000 planned, 54,000 ceiling | 46,906 | First run of CI from a clean clone |
| Top's own cells (synthesized) | 28,000 planned, 56,000 ceiling | 26,780 | First run of CI from a clean clone |
| Placed setup slack, `func` and `mbist`, slow corner | at least -0.33 ns | +0.122 ns partition, +0.376 ns top | First run of CI from a clean clone |
| Routed setup and hold slack, flow's extraction | 0 ns | partition +0.31 / +0.08 ns, top +0.005 / +0.057 ns | First run of CI from a clean clone |
| Sign-off setup and hold slack, partition | 0 ns | +0.132 / +0.094 ns | Partition sign-off, fourth whole run |
| RTL line and branch coverage | 90% | 99.6% lines, 99.0% branches | `make coverage` at this commit |
| Utilization, final layouts | 62% | 63.2% partition (open), 49.7% top | Partition sign-off, fourth whole run |
| Channels between rows | at most 30 um | 28.6 um and less | First run of CI from a clean clone |
| Clock insertion, flat, slow corner | at most 5.1 ns | 2.67 ns | First run of CI from a clean clone |
| Clock skew, flat, slow corner | at most 0.6 ns | 0.33 ns (0.56 ns with 5% derates) | First run of CI from a clean clone |
| Probes per 1,000 cycles, sustained workload | at least 3,960 | 4,000 | First testbench runs |
| Hit latency, first probe | at most 18 cycles | 17 | First testbench runs |
| Static drop, partition, sustained power | at most 0.4% | 0.084% VDD, 0.117% VSS | Partition sign-off, fourth whole run |
| Static drop, top, estimated power 595 mW | at most 1.2% | 1.45% VDD, 1.39% VSS | Top supply grid and static drop |
| Current density at 1.25 times power | under 60% of the DC limit | not measured yet | |
| MBIST on the flat netlist | passes, planted fault fails | passes, `MBIST_FAIL` 0x00008000 with one stuck bit | First netlist checks |
| Scan chains | 8 per pipe, 8 in the strip | 40 chains, 52,199 flops, each shifts its pattern | First netlist checks |
| Mutants caught, top's draw | 85% of 30, 70% of 20 more in control | both bars passed; four of five survivors killed since | First mutation run |
| Mutants caught, partition's draw | 85% of 30, 70% of 20 more in control | 86.7% of 30, 80% of 20 | Partition sign-off, fourth whole run |
| Protocol models | pass within 5 minutes each | 87 s and 81 s, six planted faults found | Uklune-TFE protocol models, last run |

The partition's routed hold figure is past the flow's own hold margin of
0.03 ns, and its setup figure past the 0.3 ns that the flow keeps for the
difference to sign-off's extraction.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design and testbench checks at both
levels, its mutation check, synthesis, the layout flow at full size at both
levels as far as it goes, the early sign-off of each level on the DEF that
it placed, the floorplan check and its planted faults, the netlist checks,
the equivalence of each level's last netlist with the RTL and its planted
fault, utilization, the hand-off views, flat timing and its planted fault,
and RTL coverage with its planted misses.
It prints `N passed, N failed` at the end.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench and runs its twelve runs |
| `make model` | Runs the two protocol models (needs the `rumur` package; not in CI) |
| `make synth` | Synthesizes both levels into `build/synth/` |
| `make place`, `make final-pipe final-top` | Layout of both levels, to placement or to GDS, into `build/tfe_pipe/` and `build/tfe/` |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make netlist-checks` | Scan shift, four-state reset and flat MBIST on the netlists |
| `make signoff` | Rebuilds both levels to GDS, runs the whole sign-off of each, then the netlist checks |

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a folder elsewhere.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs a level off. Synthesis, layout, simulation and the
equivalence check run on the tools listed in the tools folder's README, which
is the only place that names them. OpenROAD draws the layout pictures, KLayout merges
the GDS, and `rumur` (a Debian package) checks the protocol models. The PDK is
IHP SG13G2 as installed under `$PDK_ROOT`.
