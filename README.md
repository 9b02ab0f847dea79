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

The picture is the routed base of run 30: the five macro columns, the pins
on the west, north and east edges and the keep-out at the south-west corner.
`runs/routed_revb.png` is revision B of run 26.

## State at `cc48e51` (run 30)

The constraints of `cc48e51` time the macros' setup and hold checks with
the 10% derate that their typical-only view takes (55 ps for the view's
50 ps), as their delays already were. Under them, run 26's layout (release
1.2, rebuilt byte for byte in run 31) misses hold at a macro input at the
fast corner: by 0.2 ps in the base and by 0.001 ps in revision B. Run 30,
`SIGNOFF_RECORD=1 make signoff` on a clean checkout of `cc48e51` with an
empty build folder, laid the block out again (`runs/macro-check-derate.rst`).
It ended with `MAKE SIGNOFF FAIL: 8 of 20 steps`:

- **Base (`magdalena_toa`): signed off.** SIGNOFF PASS, every project check
  passed, and the views were written and checked. Every base figure in this
  README is run 30's.
- **Revision B (`magdalena_toa_revb`): not signed off under these
  constraints.** Its repair stage repaired setup and hold and routed the
  change, and then stopped in its design-repair round on the routed result
  with an OpenROAD error (`RSZ-0074`, a global route that reaches one of a
  net's pins only), so no revision B layout was built and its sign-off and
  checks failed as not run. The revision B table below is release 1.2's
  (run 26), made under the earlier constraints.

Setup and hold figures of paths that start or end at a macro rest on the
typical-only view and are estimates; the base's table gives them in a row
of their own, from `scripts/macro_paths.tcl` on run 30's database. No worst
path of the base starts or ends at a macro.

Release 1.2 is commit `ebf03d7` (run 26, `runs/release-1.2.rst`): both
revisions signed off under the constraints before `cc48e51`. The commits
after `cc48e51` add the macro path report, correct the documents and add the
refine step check, and change no input of a flow stage. The scripts in
`scripts/probes/` (runs 27 to 29) were written for the flow and layout of
`26dc6a3` and run on databases of that commit.

## Targets and results, base (run 30)

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, func, slow corner | >= 0 at 888.8 ps | +4.9 ps, TNS 0 | met |
| Setup, func, typical and fast corners | >= 0 | +137.0 ps, +200.1 ps, TNS 0 | met |
| Setup, shift, slow, typical and fast corners | >= 0 at 10 ns | +421.6 ps, +579.0 ps, +661.8 ps, TNS 0 | met |
| Hold, func and shift, slow, typical and fast corners | >= 0 | +24.3 ps, +12.1 ps, +2.2 ps in both modes | met |
| Paths into and out of the macros, func (estimates: typical-only macro view) | >= 0 | setup into a macro +443.4, +569.6, +639.2 ps and out of one +520.2, +547.1, +558.5 ps; hold into a macro +72.8, +29.7, +5.2 ps and out of one +165.4 ps or more (slow, typical, fast; `scripts/macro_paths.tcl`) | met, estimate |
| Slew, capacitance, fanout | Liberty and SDC | no pin over; worst slew 0.312 ns of 0.32 ns | met |
| Clocks: tree, slew, port skew | sign-off limits | passed; skew 73.2 ps at the registers, port skew 24.3 ps, clock slew 34.9 ps | met |
| Estimate cycles (816 subcarriers, 2 zooms, 6 iterations) | <= 50,000 | 48,783 | met |
| Starting utilization | 51% at RTL freeze | 52.06% in the outline frozen at 51%, after the report-driven RTL change | met at freeze |
| Outline, long edges north and south | about 1.7:1, die at most 31,951 um2 | die 231.120 x 138.240 um (1.67, 31,950 um2), core 226.800 x 133.920 um (1.69) | met |
| Final utilization | recorded | 57.70% | |
| South-west keep-out | 24 x 24 um | no cell and no signal wire in it | met |
| Pin edges, revision B line | chest west, ring north, rpt east, none south | 56 north, 67 west, 66 east, none south; no north pin east of 212.465 um | met |
| Signals on M1 to M7, power on M8 and M9 | | no signal above M7 | met |
| SLVT share | <= 35% of cells | 22.4% (18,041 of 80,622 standard cells) | met |
| Scan | 8 chains, equal within 2% | 7 of 860 and 1 of 854 flip-flops, lockup latch on chain 7, shift simulation passes on the final netlist | met |
| Clock gating in every unit | every unit | every unit | met |
| Static IR drop per rail | <= 3%, 2.5 mW per macro, bumps on M9 | VDD 1.45% (10.1 mV), VSS 1.49% (10.4 mV) | met |
| Power, workload at the typical corner | recorded | 73.5 mW, 56.7 mW of it in the macros (an estimate: the macros have a typical view only) | |
| DRC | no class beyond a stock block's | no marker in a judged rule in the 68 of 336 windows that the deck ran on | met in the windows run |
| LVS, routing, antennas | clean | LVS and routing pass, no router violation; the kit has no antenna rules | met |
| Bench, coverage, mutants, gate-level simulation | sign-off bars | 12 of 12 runs; lines 99.6%, branches 98.1%; mutants 27 of 30 and 17 of 20; both netlists from four starts | met |
| Equivalence, RTL comparison, crossings, structure | sign-off checks | all pass | met |
| Views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, pins, reports | written and checked (`make views`) | met |

## Targets and results, revision B (run 26, release 1.2)

These are release 1.2's figures, made without the macros' check derate;
revision B has no layout under the constraints of `cc48e51` (see above).
Revision B keeps every target of the base; the rows below are those in which
it differs or that are its own. Every other row of the base's table was met
by revision B too in run 26.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, func, slow corner | >= 0 at 888.8 ps | +5.0 ps, TNS 0 | met |
| Setup, func, typical and fast corners | >= 0 | +182.1 ps, +240.6 ps, TNS 0 | met |
| Setup, shift, slow, typical and fast corners | >= 0 at 10 ns | +421.3 ps, +580.3 ps, +662.8 ps, TNS 0 | met |
| Hold, func and shift, slow, typical and fast corners | >= 0 | +22.9 ps, +12.8 ps, +5.0 ps in both modes | met |
| Slew, capacitance, fanout | Liberty and SDC | no pin over; worst slew 0.315 ns of 0.32 ns | met |
| Clocks: tree, slew, port skew | sign-off limits | passed; skew 70.5 ps at the registers, port skew 21.0 ps, clock slew 39.5 ps | met |
| Starting utilization | 55% of the frozen netlist's area | 55.00% | met |
| Outline | east edge moved west, height and other edges the base's; die at most 30,278 um2 | die 219.024 x 138.240 um (1.58, 30,278 um2), core 214.704 x 133.920 um (1.60); the height is frozen with the macros and the west and north pins, so the aspect falls (difference note) | met |
| Final utilization | recorded | 60.89% | |
| Macros, clock root, west and north pins | frozen | unchanged: the sign-off command's frozen check and the comparison with the base passed | met |
| East pins | on the new edge, in the base's order and y | 66 pins moved by -12.096 um to the edge at x = 218.928 um, in order (frozen check's pin order; comparison as above) | met |
| Logic | the frozen netlist | equivalence with the base's synthesized netlist passes | met |
| Strip cells | placed west of the edge | 5,637 cells, largest move 87.2 um, legal; every signal net routed again without a router violation | met |
| Added instances | at most 3% of the base's 83,918 (2,517) | 6 of the allowed 2,517 | met |
| SLVT share | <= 35% of cells | 23.0% (18,479 of 80,374 standard cells) | met |
| Scan | the base's chains | shift simulation through all eight chains passes on revision B's netlist | met |
| Static IR drop per rail | <= 3% | VDD 1.45% (10.1 mV), VSS 1.49% (10.4 mV) | met |
| Power, workload at the typical corner | recorded | 73.5 mW, 56.7 mW of it in the macros (an estimate, as for the base) | |
| DRC | no class beyond a stock block's | no marker in a judged rule in the 62 of 308 windows that the deck ran on | met in the windows run |
| LVS, routing, antennas | clean | LVS and routing pass, no router violation | met |
| Views | as for the base, named `magdalena_toa_revb.*` with the cell `magdalena_toa` | written and checked | met |

## RTL freeze

The RTL was frozen at `3699be1`, and the outline derived from its netlist at
the 51% starting utilization, a die of 231.120 x 138.240 um around a core of
226.800 x 133.920 um, is held by the limits and the floorplan. Routed timing
then called for one change after freeze (`runs/first-full-pass.rst`): the
refine unit's taper product is split over two stages, and the chirp unit's
over its two existing stages. The RTL is frozen again at `59bf112`; its
71,027 synthesized cells fill 52.06% of the frozen core at the start.

## Status

Closed for the base in run 30, under the constraints of `cc48e51`: every
check of the sign-off command in both modes at all corners, with the routed
repair stage in the chain to the GDS; the project's checks (scan shift
through all eight chains of the final netlist, four-state reset, targets,
clock report, bump sites, revision B readiness); and the hand-off views
(`make views`, `doc/integration.rst`). The pending list is empty: revision
B's miss is a layout that was not built, for which no pending row can stand.

Open:

- Setup and hold of the paths that start or end at a macro are estimates,
  because the macros have a typical timing view only; the constraints widen
  the macros' delays and checks by 10% for it. The sign-off command notes
  the same of every path that touches a macro.
- Revision B is not signed off under the constraints of `cc48e51`: run 30's
  repair stage for it stopped with `RSZ-0074` in its design-repair round on
  the routed result (`runs/macro-check-derate.rst`), so it has no layout.
  Under those constraints release 1.2's revision B misses hold at a macro
  input by 0.001 ps (run 31).
- The DRC deck runs on 68 of 336 windows of the base, as the sign-off
  command samples a die of this size; the other windows were not run.
- The setup and hold margins are small: the base's worst setup slack is
  +4.9 ps at the slow corner and its worst hold slack +2.2 ps at the fast
  corner. The repair stage works to a 5 ps margin and stopped short of it
  for hold (`runs/macro-check-derate.rst`).
- Routed hold before the repair stage is negative at the fast corner
  (-1.2 ps in the base, at a register input), and the repair stage mends it;
  the aim that routed hold be positive at every corner before that stage is
  missed (`runs/closure.rst`). Runs 27 to 29 traced an earlier case to the
  global-route estimate of a macro address net; a trial with hold buffers on
  the macro inputs at global route (`runs/routed-hold-probe.rst`) is not in
  the flow.
- Six mutants survive the bench; `doc/verification.rst` names them and shows
  why no port can tell them from the design (two by argument only).
- The power and the drop are estimates: the macros have a typical timing view
  only and their power is the specification's 2.5 mW each.
- The refine unit's steps keep within 8 units or 1% of the floating-point
  step at N = 400 and 816 for the input levels that its step check runs, but
  not at N = 48, nor at N = 400 and 816 at an amplitude of 100 (refine unit
  chapter, Accuracy).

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
| `CHECK_DB=build/magdalena_toa/final.odb MACRO_SPEF=build/magdalena_toa/final.spef openroad -no_init -exit scripts/macro_paths.tcl` | the worst setup and hold slack into and out of the macros in each mode and corner, beside that of all paths (estimates; `doc/signoff.rst`, Paths at the macros) |
| `make views` | the hand-off views of the finished run and its sign-off output, in `build/views/magdalena_toa/`; `VIEW_DESIGN=magdalena_toa_revb` for revision B |

## Documents

`doc/` holds the specification, the interface, the micro-architecture with a
chapter per unit, the design review, the verification plan, the sign-off
checks, the integration notes and the revision B difference note. `runs/` holds the table of runs and a
record of each run that decided something.
