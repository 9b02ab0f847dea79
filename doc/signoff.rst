Sign-off
========

``magdalena_toa`` is signed off by one ``make signoff`` run from a clean
checkout. The run builds the block to GDS, runs the installed ``signoff``
command over every group, and then runs the project's own checks of what the
command does not measure. The block is signed off only when the command's
verdict is SIGNOFF PASS and every project check passes. A verdict of SIGNOFF
OPEN lets the run finish with exit status 0, but the items on the pending list
are still open and the block is not signed off.

Running
-------

::

  make signoff

``scripts/signoff.sh`` runs the steps below in order and prints one line per
step at the end, followed by ``MAKE SIGNOFF PASS`` or ``MAKE SIGNOFF FAIL``.
The logs are kept in ``build/checks/signoff/``. A step that cannot run counts
as failed, and a failed build leaves the checks on the layout marked as not
run, which also fails the run. The exit status is non-zero unless every step
passed.

=================  ==================================================================  ===================================
Step               Does                                                                Passes when
=================  ==================================================================  ===================================
checkout           records the commit                                                  the working tree equals the commit
place              ``make place``: synthesis, floorplan, power grid, scan, placement   make succeeds
backend            ``make backend`` from ``flow/backend.mk``: clock tree, routing,     make succeeds and leaves
                   finish, GDS and the clock report                                    ``final.odb`` and ``final.gds``
signoff            ``signoff run signoff/magdalena_toa.toml --out                      the last line is SIGNOFF PASS or
                   build/signoff/magdalena_toa``                                       SIGNOFF OPEN, with exit status 0
reset_x            ``scripts/check_reset_x.sh`` on the RTL                             FOURSTATE PASS
scan_shift         ``scripts/scan_shift_sim.sh`` on the final netlist                  SCAN SHIFT PASS
targets            ``scripts/check_targets.tcl`` on ``final.odb``                      TARGETS CHECK PASS
revb_readiness     ``scripts/revb_readiness.tcl`` on ``final.odb``                     REVISION B READINESS PASS
clock_report       ``scripts/clock_report.tcl`` on ``final.odb``                       CLOCK REPORT PASS
bump_sites         ``scripts/bump_sites.tcl`` on ``final.odb``, compared with          the points equal the committed
                   ``signoff/magdalena_toa.bumps.toml``                                file
views              ``make views``: the hand-off views of the base                      make succeeds; its own check of
                                                                                       the views passes
revb_backend       ``make revb``: revision B's outline, repair, finish and GDS stages  make succeeds and leaves
                   on the base's ``final.odb``                                         ``final.odb`` and ``final.gds``
revb_signoff       ``signoff run signoff/magdalena_toa_revb.toml --out                 the last line is SIGNOFF PASS or
                   build/signoff/magdalena_toa_revb``                                  SIGNOFF OPEN, with exit status 0
revb_reset_x       ``scripts/check_reset_x.sh``; revision B keeps the base's RTL       FOURSTATE PASS
revb_scan_shift    ``scripts/scan_shift_sim.sh`` on revision B's final netlist         SCAN SHIFT PASS
revb_targets       ``scripts/check_targets.tcl`` with revision B's setup               TARGETS CHECK PASS
revb_clock_report  ``scripts/clock_report.tcl`` on revision B's ``final.odb``          CLOCK REPORT PASS
revb_bump_sites    ``scripts/bump_sites.tcl`` on revision B's ``final.odb``,           the points equal the committed
                   compared with ``signoff/magdalena_toa_revb.bumps.toml``             file
revb_compare       ``scripts/compare_revisions.tcl`` on both final databases           REVISION COMPARE PASS
revb_views         ``make views VIEW_DESIGN=magdalena_toa_revb``                       as for views
=================  ==================================================================  ===================================

The revision B steps run after the base's, and fail as not run when the
base's layout or revision B's was not built. The difference note describes
revision B's stages, its sign-off configuration and the comparison.

The final netlist is ``build/magdalena_toa/final.v`` where the back end
writes one, and otherwise the netlist of ``final.odb``. The database scripts
take their database from ``CHECK_DB``, as the floorplan check does::

  CHECK_DB=build/magdalena_toa/final.odb openroad -no_init -exit scripts/check_targets.tcl
  CHECK_DB=build/magdalena_toa/final.odb openroad -no_init -exit scripts/revb_readiness.tcl
  scripts/scan_shift_sim.sh build/magdalena_toa/final.v

Every project check prints one line per item with its figure and PASS or
FAIL, and ends with a verdict line. A missing file, tool or report, a crash
or a time-out fails the check.

The sign-off command
--------------------

The command judges the bench on the RTL and the netlists, coverage and
mutants, equivalence, crossings, timing in every mode at the slow and fast
corners, electrical limits, placement, routing (with no signal above M7),
the power grid and static IR drop, and DRC and LVS. Its configuration is
``signoff/magdalena_toa.toml``, which includes the locked limits. The project
adds no copy or wrapper of these checks. Its report is
``build/signoff/magdalena_toa/report.json``.

The configuration adds to the locked limits what the implementation needs.

- The two modes, ``func`` and ``shift``, each with its own SDC.
- ``[[inserted]]`` names the scan ports and holds ``scan_en`` and
  ``scan_mode`` low in functional mode, since scan is stitched after the
  floorplan.
- ``[[allow]]`` lists the lockup latch of scan chain 7 and the five flag bits
  of ``rpt_data`` that the interface defines as zero.
- ``[[crossing]]`` gives every crossing between ``core_clk`` and ``reg_clk``
  its scheme. The two resets are asserted asynchronously and released through
  two-stage synchronizers in each domain. The Gray pointers of the table FIFO,
  the request and acknowledge of the configuration copy, ``ENABLE`` and the
  two ``STATUS`` flags are single-bit synchronizers. The configuration
  registers, the FIFO words and the held counts are qualified data, loaded
  only under a synchronized enable from their own domain.
- ``signoff/magdalena_toa.bumps.toml`` holds the supply feed points of the
  drop analysis, written by ``scripts/bump_sites.tcl`` (see the floorplan
  chapter, Bumps).

``SIGNOFF_RECORD=1 make signoff`` also writes the run's main figures to
``runs/signoff.csv``, against which the ``record`` check of later runs
compares.

Release 1.3's run, run 32 (``SIGNOFF_RECORD=1 make signoff`` of
``09a8fe4``, a clean checkout with an empty build folder), passed all 20
steps and gave both revisions SIGNOFF PASS with an empty pending list; its
databases are those of run 30 (base) and run 33 (revision B) byte for byte
(``runs/release-1.3.rst``), and the README gives their figures. Revision
B's sign-off configuration is ``signoff/magdalena_toa_revb.toml``; the
difference note describes it. The run index (``runs/index.rst``) and the
release records give the earlier runs and releases 1.0 to 1.2.

Project checks
--------------

Scan shift
~~~~~~~~~~

``scripts/scan_shift_sim.sh`` simulates scan shift in Icarus Verilog on the
gate-level netlist. Both clocks run at 10 ns in phase, as one tester clock,
with ``scan_mode`` and ``scan_en`` at 1. Every ``scan_in`` port receives the
pattern 0011 with a 16-bit marker of its own, and every ``scan_out`` must show
that pattern, exactly the chain's length of cycles later. The chain is traced
from its ``scan_in`` port through buffers, inverters, scan flip-flops and the
lockup latch, and each chain must reach its own ``scan_out`` without a fork.
Each QN output and each inverter inverts the data, so the pattern arrives
inverted for an odd count. The traced lengths must equal the flow's chain
report (``reports/scan_chains.txt``). The simulation is four-state, so a
chain's first known bit must also arrive after exactly its length, the
initial unknowns having left.

The cell models are written by Yosys from the slow-corner Liberty of the three
flavours. Liberty gives the clock gate ``ICGx1`` as a state table, which
Yosys does not model, so ``tests/scan/clock_gates.v`` holds it. The macros use
the behavioural ``fakeram_256x64`` of the unit tests, and cells without
signal pins (taps, fillers) get empty models.

Targets
~~~~~~~

``scripts/check_targets.tcl`` runs the floorplan check
(``scripts/check_floorplan.tcl``) and prints its lines, then checks the
targets of the statement of work that neither the floorplan check nor the
sign-off command measures.

=====================  ===================================================================  ==========================
Item                   Measures                                                             Limit
=====================  ===================================================================  ==========================
floorplan check        utilization at the start, core outline, keep-out blockages and       as in that script
                       cells, pin edges and spans, pin order, macro columns, fixed cells
                       east of the revision B edge, routing-layer settings, scan chains
``die_outline``        die aspect, long edges north and south, core inside the die          1.7 within 0.03
``utilization_final``  standard cells and taps (no fillers or decaps) plus macros over      not below the start
                       the core
``slvt_share``         SLVT cells among the standard cells, taps left out                   at most 35%
``clock_gating``       per unit, registers whose clock comes from an ``ICG`` output         at least one in each of
                       through buffers                                                      u_fft, u_chirp, u_profile,
                                                                                            u_refine, u_zoom, u_ingest,
                                                                                            u_report, u_ring
``supply_straps``      VDD and VSS stripes on M8 and M9, and supply pins on M9              at least one of each
``keepout_wires``      routed signal wires and vias within the 24 x 24 um keep-out at the   none, and the database
                       die's south-west corner                                              must be routed
=====================  ===================================================================  ==========================

The statement of work sets only the starting utilization (51%), so the final
figure is recorded and fails only when it cannot be formed or falls below the
start. In u_zoom only the window arithmetic runs on a gated clock, and the
sequencer's control stays on the free clock. In u_ring the synchronizers and
the table FIFO's pointers, among others, stay on the free clocks of both
domains.

Revision B readiness
~~~~~~~~~~~~~~~~~~~~

Revision B gives the strip east of 51/55 of the core width, measured from the
core's west edge, to the neighbouring block. ``scripts/revb_readiness.tcl``
prints a table of what lies in that strip on the routed (or placed)
database: standard cells and their area, physical cells, nets with every pin
in the strip and nets that cross the edge, routed nets with wires there, the
east pins and their span, and the utilization of the revision B core at the
start and with the cells as placed. It fails when a macro, a north pin, a
clock root or a clock trunk buffer lies in the strip, because those stay
frozen in revision B. A clock root is a clock port or the buffer that it
drives. A trunk buffer is a buffer on a clock tree ahead of the clock gates
that drives another clock buffer, so the leaf buffers are left out. A
database without clock buffers fails the trunk item.

Paths at the macros
~~~~~~~~~~~~~~~~~~~

The macros have a typical timing view only, so the slack of every path that
ends at a macro input or starts at a macro is an estimate. The constraints
widen the macros' delays and their setup and hold checks by 10% for it.
``scripts/macro_paths.tcl`` prints the worst setup and hold slack of those
two path classes beside the worst of all paths, for each mode and corner,
and the full report of the worst hold and setup path into a macro at the
fast corner, whose ``library hold time`` and ``library setup time`` lines
show the derated 55 ps. Each corner is timed in a session of its own. With
``MACRO_CHECK_DERATE=0`` it sets the check derate back to 1.0, to show what
the derate costs. It is a report, not a step of ``make signoff``, and it
fails when a session fails, a figure is missing or a driver with a load has
no parasitics::

  CHECK_DB=build/magdalena_toa/final.odb MACRO_SPEF=build/magdalena_toa/final.spef \
      openroad -no_init -exit scripts/macro_paths.tcl

On the final databases of runs 30 and 31, its worst slack over all paths
equalled the sign-off command's for setup at the slow corner and for hold at
every corner. At the typical and fast corners, where the worst setup paths
start or end at a port, its setup slack differed from the command's by 5 to
8 ps either way, a difference whose cause was not traced, so only the macro
classes are taken from it.

Failure tests
-------------

Each project check has been seen to fail on a database or netlist with the
fault it looks for. The cases plant the fault in a copy of a good database
given as argument.

=======================================  ===========================================================  ===========================
Case                                     Fault                                                        Expected failure
=======================================  ===========================================================  ===========================
``tests/cases/scan_broken_chain``        head of chain 3 fed from the head of chain 2                 ``scan_shift chain 3``
``tests/cases/targets_faults``           square die, doubled synthesized area, two of three logic     one item each, as listed in
                                         cells in SLVT, u_report on the free clock, VDD without M9,   the case
                                         a signal wire in the keep-out
``tests/cases/revb_faults``              north pin, macro, clock root buffer and trunk buffer in the  one item each, as listed in
                                         strip                                                        the case
``tests/cases/bump_sites_faults``        a committed bump point moved by 10 um, and VDD without its   a changed point, and
                                         M9 straps                                                    BUMP SITES FAIL
``tests/cases/grid_trial_faults``        bump points between the M9 straps, no VSS points, a power    no drop figure, and
                                         table of other instance names                                GRID TRIAL FAIL
``tests/cases/revision_compare_faults``  a moved macro, a moved north pin, a moved root buffer,       one item each, as listed in
                                         swapped east pins, a widened core, 3.1% new instances        the case
``tests/cases/views_faults``             no sign-off output, no database, another database's report;  eleven failures, as listed
                                         a renamed model pin, renamed hold arcs, a pin on M8, a       in the integration notes
                                         driving cell in the models' SDC, a renamed model cell, the
                                         slow model as the fast one, a missing timing report
``tests/cases/unannotated_spef``         a SPEF with one net for the path class, clock branch and     PATH CLASSES FAIL, CLOCK
                                         macro path scripts                                           BRANCHES FAIL and MACRO
                                                                                                      PATHS FAIL
``tests/cases/floorplan_south_pin``      a pin on the south edge                                      the floorplan check's pin
                                                                                                      edges item
=======================================  ===========================================================  ===========================

::

  bash tests/cases/scan_broken_chain/run.sh build/magdalena_toa/3_place.odb
  bash tests/cases/targets_faults/run.sh build/magdalena_toa/3_place.odb
  bash tests/cases/revb_faults/run.sh build/magdalena_toa/3_place.odb
  bash tests/cases/bump_sites_faults/run.sh build/magdalena_toa/final.odb
  bash tests/cases/grid_trial_faults/run.sh build/magdalena_toa/4_cts.odb build/signoff/magdalena_toa/power/instances.tsv

  bash tests/cases/revision_compare_faults/run.sh build/magdalena_toa/final.odb build/magdalena_toa_revb/final.odb
  bash tests/cases/views_faults/run.sh build/views/magdalena_toa
  bash tests/cases/views_faults/run.sh build/views/magdalena_toa_revb \
      build/magdalena_toa_revb build/signoff/magdalena_toa_revb magdalena_toa_revb
  bash tests/cases/unannotated_spef/run.sh build/magdalena_toa/final.odb
  bash tests/cases/floorplan_south_pin/run.sh build/magdalena_toa/3_3_place_gp.odb

The first four cases passed on the databases of run 8 (``3_place.odb`` for
the first three, ``final.odb`` for the bump sites). The grid trial case
passed on run 8's ``4_cts.odb`` with the power table of run 12. The
comparison case passed on run 21's revision B against run 16's base, each of
its six faults failing its own item; the views case passed on run 10's views
(and, with its eleventh fault, on run 24's views of both revisions),
and the SPEF case on run 10's database (the routed timing loss record) and,
with the macro path script, on run 30's routed base before its repair stage
(``5_route.odb``). The
south pin case (also ``make test_floorplan_check``) passed on run 20's
``3_3_place_gp.odb``.
