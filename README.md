# Magdalena-TOA

Magdalena-TOA is the uplink SRS arrival-time estimator of a 5G base-station
baseband SoC, one instance per 100 MHz carrier. It takes up to 816 comb-4
channel estimates, forms a coarse delay profile with a 1,024-point transform,
finds the first-path region against the noise floor, zooms twice into it with
a Bluestein chirp-z transform and refines the delay with Newton iterations.
One 64-bit report (delay, power, quality, flags) leaves the block per
estimate. It is implemented flat in ASAP7 at 1.125 GHz (888.8 ps, slow
corner) with ten 256x64 SRAM macros, in two revisions of one netlist: the
base (`magdalena_toa`) and revision B (`magdalena_toa_revb`), an ECO on the
base's routed database that gives the east neighbour a strip along the east
edge.

<img src="runs/routed.png" alt="routed layout of the base" width="480">

The picture is the routed base of run 20: the five macro columns, the pins on
the west, north and east edges and the keep-out at the south-west corner.
`runs/routed_revb.png` is revision B, from a later run (see the difference note).

## Release 1.0

Release 1.0 is commit `7d27e4d`. Its figures come from run 20,
`SIGNOFF_RECORD=1 make signoff` on a clean checkout of `7d27e4d` with an
empty build folder (`runs/release-1.0.rst`); every figure in this README is
that run's.

- **Base (`magdalena_toa`): signed off.** SIGNOFF PASS, every project check
  passed, and the views were written and checked.
- **Revision B (`magdalena_toa_revb`): not signed off.** Run 20 built its outline (the 55% core, rows, grid, east pins, strip cells
  placed and every net routed again without a router violation), but its
  repair stage was stopped by hand after it had repeated run 19's stage,
  whose routing does not converge; the sign-off command and six of the
  project's checks therefore failed for want of a layout. The causes are
  fixed in later commits (see Status).

Commits after the release change revision B's stages and sign-off settings
(`83a062c`, `1f73058`, `c4284ec`), the views' file names for revision B and
their check (`b27a6a8`, which leave the base's views as they were), the
pending list, two scripts that print the documents' tables
(`scripts/integration_tables.py`, `scripts/revision_figures.py`) and the
records; the base's stages are the release's. Their revision B runs (21 and 22) are trials on the
base of run 16, which equals run 20's, and their figures stand in the
revision B difference note and `runs/revision-b.rst`, not here.

## Targets and results, base (run 20)

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, func, slow corner | >= 0 at 888.8 ps | +21.4 ps, TNS 0 | met |
| Setup, func, typical and fast corners | >= 0 | +155.0 ps, +219.4 ps, TNS 0 | met |
| Setup, shift, slow, typical and fast corners | >= 0 at 10 ns | +422.7 ps, +580.3 ps, +662.9 ps, TNS 0 | met |
| Hold, func and shift, slow, typical and fast corners | >= 0 | +23.2 ps, +10.8 ps, +4.7 ps in both modes | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over; worst slew 0.311 ns of 0.32 ns | met |
| Clocks: tree, slew, port skew | sign-off limits | passed; skew 70.8 ps at the registers, port skew 20.9 ps, clock slew 32.5 ps | met |
| Estimate cycles (816 subcarriers, 2 zooms, 6 iterations) | <= 50,000 | 48,783 | met |
| Starting utilization | 51% at RTL freeze | 52.06% in the outline frozen at 51%, after the report-driven RTL change | met at freeze |
| Outline, long edges north and south | about 1.7:1, die at most 31,951 um2 | die 231.120 x 138.240 um (1.67, 31,950 um2), core 226.800 x 133.920 um (1.69) | met |
| Final utilization | recorded | 57.65% | |
| South-west keep-out | 24 x 24 um | no cell and no signal wire in it | met |
| Pin edges, revision B line | chest west, ring north, rpt east, none south | 56 north, 67 west, 66 east, none south; no north pin east of 212.465 um | met |
| Signals on M1 to M7, power on M8 and M9 | | no signal above M7 | met |
| SLVT share | <= 35% of cells | 23.0% (18,456 of 80,368 standard cells) | met |
| Scan | 8 chains, equal within 2% | 7 of 860 and 1 of 854 flip-flops, lockup latch on chain 7, shift simulation passes on the final netlist | met |
| Clock gating in every unit | every unit | every unit | met |
| Static IR drop per rail | <= 3%, 2.5 mW per macro, bumps on M9 | VDD 1.45% (10.1 mV), VSS 1.48% (10.4 mV) | met |
| Power, workload at the typical corner | recorded | 73.4 mW, 56.7 mW of it in the macros (an estimate: the macros have a typical view only) | |
| DRC | no class beyond a stock block's | no marker in a judged rule in the 68 of 336 windows that the deck ran on | met in the windows run |
| LVS, routing, antennas | clean | LVS and routing pass, no router violation; the kit has no antenna rules | met |
| Bench, coverage, mutants, gate-level simulation | sign-off bars | 12 of 12 runs; lines 99.6%, branches 98.1%; mutants 27 of 30 and 17 of 20; both netlists from four starts | met |
| Equivalence, RTL comparison, crossings, structure | sign-off checks | all pass | met |
| Views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, pins, reports | written and checked (`make views`) | met |

## Targets and results, revision B (run 20)

Revision B is not signed off in the release run, so this table gives what
run 20 measured before its repair stage was stopped; everything after the
outline stage was not measured in that run.

| Target | Limit | Measured in run 20 | Status |
|---|---|---|---|
| Starting utilization | 55% of the frozen netlist's area | 55.00% | met |
| Outline | east edge moved west, height and other edges the base's; die at most 30,278 um2 | die 219.024 x 138.240 um (1.58, 30,278 um2), core 214.704 x 133.920 um (1.60) | met |
| Macros, clock root, west and north pins | frozen | the outline stage's checks passed (no strap west of the edge moved, no root or trunk cell east of it, no fixed cell in the strip); the comparison did not run | not judged |
| East pins | on the new edge, in order | 66 pins moved in with the edge; the comparison did not run | not judged |
| Strip cells | placed west of the edge | 5,637 cells, largest move 87.2 um, legal; every signal net routed again without a router violation | met |
| Timing, drop, DRC, LVS and every other sign-off check | the base's limits | not measured: the repair stage was stopped, and the sign-off command failed for want of a layout | open |
| Added instances | at most 3% of the base's 83,918 | 5 at the repair stage | not judged at the end |
| Views | as for the base | not written | open |

## RTL freeze

The RTL was frozen at `3699be1`, and the outline derived from its netlist at
the 51% starting utilization, a die of 231.120 x 138.240 um around a core of
226.800 x 133.920 um, is held by the limits and the floorplan. Routed timing
then called for one change after freeze (`runs/first-full-pass.rst`): the
refine unit's taper product is split over two stages, and the chirp unit's
over its two existing stages. The RTL is frozen again at `59bf112`; its
71,027 synthesized cells fill 52.06% of the frozen core at the start.

## Status

Closed for the base, in the release run: every check of the sign-off command
in both modes at all corners, with the routed repair stage in the chain to
the GDS; the project's checks (scan shift through all eight chains of the
final netlist, four-state reset, targets, clock report, bump sites, revision
B readiness); and the hand-off views (`make views`, `doc/integration.rst`).

Open:

- Revision B is not signed off in the release: run 20 has no revision B
  layout (its repair stage was stopped, see above). The causes, found in
  later trial runs on the same base, are fixed in `83a062c`, `1f73058`,
  `c4284ec` and `b27a6a8`: the router's markers at the clock tree's
  non-default rule, a slew miss on scan-enable nets that the repair stage
  split without parasitics, two settings of revision B's own checks, and the
  names of its views. With them, revision B reached its GDS and passed every
  check of the sign-off command but the record, and every project check
  in runs 22 and 23 (SIGNOFF PASS with its record written, on a trial run's
  layout). The difference note (`doc/revision_b.rst`) and
  `runs/revision-b.rst` give those runs' figures; they are not this README's,
  which come from the release run only.
- Release 1.0 holds the base only: a release with both revisions needs one
  `make signoff` of a commit with revision B's fixes, on a clean checkout with
  an empty build folder (about four hours on eight threads).
- The DRC deck runs on 68 of the die's 336 windows, as the sign-off command
  samples a die of this size; the other windows were not run.
- The routed base has one fast-corner hold endpoint slightly negative before
  the repair stage, which mends it (+4.7 ps at sign-off); the aim that routed
  hold be positive at every corner before that stage is missed there
  (`runs/closure.rst`).
- Six mutants survive the bench; `doc/verification.rst` names them and shows
  why no port can tell them from the design (two by argument only).
- The power and the drop are estimates: the macros have a typical timing view
  only and their power is the specification's 2.5 mW each.

The block is flat, so flat timing across a hierarchy does not arise.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its SIGNOFF PASS counts as signed off. It also
needs Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, jemalloc (`libjemalloc.so.2`, for detailed routing) and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | Does |
|---|---|
| `make test` | the landing test: unit tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through detailed placement, `signoff run --early` on the placed database, and the floorplan check |
| `make unit` | unit tests of the datapath modules against the reference model |
| `make place` | synthesis, floorplan, power grid, scan and placement, each stage saved as a database |
| `make signoff` | the whole flow to GDS for the base and then revision B, the full sign-off run and the project's own checks on each, and the views; `SIGNOFF_RECORD=1` also renews `runs/signoff.csv` |
| `make revb` | revision B, an ECO on the base's final database, to its GDS in `build/magdalena_toa_revb/` |
| `make views` | the hand-off views of the finished run and its sign-off output, in `build/views/magdalena_toa/`; `VIEW_DESIGN=magdalena_toa_revb` for revision B |

## Documents

`doc/` holds the specification, the interface, the micro-architecture with a
chapter per unit, the design review, the verification plan, the sign-off
checks, the integration notes and the revision B difference note. `runs/` holds the table of runs and a
record of each run that decided something.
