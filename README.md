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
`runs/routed_revb.png` is revision B of run 33.

## State at `09a8fe4`: release 1.3 (run 32)

The constraints of `cc48e51` time the macros' setup and hold checks with
the 10% derate that their typical-only view takes (55 ps for the view's
50 ps), as their delays already were. Under them, run 26's layout (release
1.2, rebuilt byte for byte in run 31) misses hold at a macro input at the
fast corner: by 0.2 ps in the base and by 0.001 ps in revision B. The block
was laid out again (`runs/macro-check-derate.rst`).

Release 1.3 is commit `09a8fe4`: run 32, `SIGNOFF_RECORD=1 make signoff` on
a clean checkout with an empty build folder, passed all 20 steps and signed
off both revisions (`runs/release-1.3.rst`). Its databases of the base and
of revision B are those of runs 30 and 33 byte for byte, so the figures
below, which name those runs, are run 32's too:

- **Base (`magdalena_toa`): signed off in run 30**, `SIGNOFF_RECORD=1 make
  signoff` on a clean checkout of `cc48e51` with an empty build folder:
  SIGNOFF PASS, every project check passed, and the views were written and
  checked. Every base figure in this README is run 30's. `09a8fe4` changes
  no input of a base stage.
- **Revision B (`magdalena_toa_revb`): signed off in run 33**, `make revb`
  of `09a8fe4` on run 30's base in run 30's build folder, then the sign-off
  command and the project's checks on revision B: SIGNOFF PASS. Run 30's
  own revision B stopped in its repair stage (`RSZ-0074`); `09a8fe4` runs
  each design-repair round of that stage in a session of its own and
  repairs on the extraction the slew that `repair_design` left (16 pins on
  two nets). The revision B table below is run 33's.

Release 1.2 (`ebf03d7`, run 26, `runs/release-1.2.rst`) signed off both
revisions under the constraints before `cc48e51`.

Setup and hold figures of paths that start or end at a macro rest on the
typical-only view and are estimates; each table gives them in a row of
their own, from `scripts/macro_paths.tcl` on the run's database. No worst
path of either revision starts or ends at a macro.

The commits after `09a8fe4` change documents and run records, one
comment in `flow/lib/revb.tcl`, which renews the key of revision B's repair
stage without changing a command of it, and the floorplan check
(`scripts/check_floorplan.tcl`), which loses a procedure that nothing
called; no stage of the flow reads that check. The scripts in `scripts/probes/` (runs 27 to 29) were written for the flow
and layout of `26dc6a3` and run on databases of that commit.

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

## Targets and results, revision B (run 33)

Revision B keeps every target of the base; the rows below are those in which
it differs or that are its own. The base's rows for the macros, clock gating,
signal layers, keep-out, pin edges and the checks of the bench, equivalence
and structure were met by revision B too in run 33.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, func, slow corner | >= 0 at 888.8 ps | +5.4 ps, TNS 0 | met |
| Setup, func, typical and fast corners | >= 0 | +140.3 ps, +201.7 ps, TNS 0 | met |
| Setup, shift, slow, typical and fast corners | >= 0 at 10 ns | +420.9 ps, +579.3 ps, +661.9 ps, TNS 0 | met |
| Hold, func and shift, slow, typical and fast corners | >= 0 | +22.9 ps, +13.0 ps, +3.3 ps in both modes | met |
| Paths into and out of the macros, func (estimates: typical-only macro view) | >= 0 | setup into a macro +443.7, +568.6, +638.5 ps and out of one +520.7, +546.7, +558.4 ps; hold into a macro +73.3, +29.9, +5.2 ps and out of one +165.8 ps or more (slow, typical, fast; `scripts/macro_paths.tcl`) | met, estimate |
| Slew, capacitance, fanout | Liberty and SDC | no pin over; worst slew 0.318 ns of 0.32 ns | met |
| Clocks: tree, slew, port skew | sign-off limits | passed; skew 71.6 ps at the registers, port skew 28.8 ps, clock slew 40.1 ps | met |
| Starting utilization | 55% of the frozen netlist's area | 55.00% | met |
| Outline | east edge moved west, height and other edges the base's; die at most 30,278 um2 | die 219.024 x 138.240 um (1.58, 30,278 um2), core 214.704 x 133.920 um (1.60); the height is frozen with the macros and the west and north pins, so the aspect falls (difference note) | met |
| Final utilization | recorded | 60.95% | |
| Macros, clock root, west and north pins | frozen | unchanged: the sign-off command's frozen check and the comparison with the base passed | met |
| East pins | on the new edge, in the base's order and y | 66 pins moved by -12.096 um to the edge at x = 218.928 um, in order (frozen check's pin order; comparison as above) | met |
| Logic | the frozen netlist | equivalence with the base's synthesized netlist passes | met |
| Strip cells | placed west of the edge | 5,634 cells moved, legal; every signal net routed again without a router violation | met |
| Added instances | at most 3% of the base's instances without fillers | 6: the sign-off goal allows 2,517 (3% of run 16's 83,918), the comparison 2,525 (3% of run 30's 84,172) | met |
| SLVT share | <= 35% of cells | 22.4% (18,051 of 80,628 standard cells) | met |
| Scan | the base's chains | shift simulation through all eight chains passes on revision B's netlist | met |
| Static IR drop per rail | <= 3% | VDD 1.45% (10.1 mV), VSS 1.49% (10.4 mV) | met |
| Power, workload at the typical corner | recorded | 73.6 mW, 56.7 mW of it in the macros (an estimate, as for the base) | |
| DRC | no class beyond a stock block's | no marker in a judged rule in the 62 of 308 windows that the deck ran on | met in the windows run |
| LVS, routing, antennas | clean | LVS and routing pass, no router violation | met |
| Views | as for the base, named `magdalena_toa_revb.*` with the cell `magdalena_toa` | written and checked (`make views VIEW_DESIGN=magdalena_toa_revb` on run 33's sign-off output) | met |

## RTL freeze

The RTL was frozen at `3699be1`, and the outline derived from its netlist at
the 51% starting utilization, a die of 231.120 x 138.240 um around a core of
226.800 x 133.920 um, is held by the limits and the floorplan. Routed timing
then called for one change after freeze (`runs/first-full-pass.rst`): the
refine unit's taper product is split over two stages, and the chirp unit's
over its two existing stages. The RTL is frozen again at `59bf112`; its
71,027 synthesized cells fill 52.06% of the frozen core at the start.

## Status

Closed for both revisions in release 1.3 (run 32, `09a8fe4`), under the
constraints of `cc48e51`, as in runs 30 (base) and 33 (revision B): every check of the sign-off command in both modes
at all corners, with the routed repair stage in the chain to the GDS; the
project's checks (scan shift through all eight chains of the final
netlist, four-state reset, targets, clock report, bump sites, revision B
readiness for the base, the comparison with the base for revision B); and
the hand-off views (`make views`, `doc/integration.rst`). The pending list
is empty.

Open:

- Setup and hold of the paths that start or end at a macro are estimates,
  because the macros have a typical timing view only; the constraints widen
  the macros' delays and checks by 10% for it. The sign-off command notes
  the same of every path that touches a macro.
- The DRC deck runs on 68 of 336 windows of the base and on 62 of 308 of
  revision B, as the sign-off command samples a die of this size; the other
  windows were not run.
- The setup and hold margins are small: the worst setup slack is +4.9 ps
  (base) and +5.4 ps (revision B) at the slow corner, and the worst hold
  slack +2.2 ps and +3.3 ps at the fast corner. The repair stages work to a
  5 ps margin and stopped short of it for hold (`runs/macro-check-derate.rst`).
- Revision B's worst slew is 0.318 ns against the 0.32 ns limit, at a
  register input of `u_sc1` that the base has at 0.312 ns.
- Revision B's slew repair on the extraction (`flow/lib/revb.tcl`) has no
  case of its own: its stop on a slew report line that it cannot read has
  not been seen to fail, and it was tried only on run 30's database (two
  nets, `runs/macro-check-derate.rst`).
- Not every flow script is a plain sequence of tool commands: the clock
  tree, scan, repair and revision B stages hold loops and procedures of
  their own (the chapters Clock tree, routing and finishing and Revision B
  describe what the clock tree, repair and revision B stages do).
  `sink_arrivals` in `flow/stages/corners.tcl` is called nowhere, and 15
  procedures of the flow are each called once (in `flow/lib/checks.tcl`,
  `eco.tcl`, `revb.tcl` and `scan.tcl`, and in `flow/stages/corners.tcl`,
  `cts.tcl` and `global_route.tcl`), as are five in the project's check
  scripts. The flow's stay as they are: changing those files renews the key
  of every stage that reads them, and the build of `main` would then no
  longer be release 1.3's without a new release run.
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
