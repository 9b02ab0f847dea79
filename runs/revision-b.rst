Revision B through its GDS and the sign-off command: runs 19, 21, 22 and 23
===========================================================================

Run 19 ran ``make revb`` of ``2aa4602`` in the build folder of run 16, whose
base stages were fresh by their keys (the base of run 16 is the base of runs
18 and 20, figure for figure). Revision B's outline stage passed and routed
clean; its repair stage did not finish, and the cause was mended in
``83a062c``. Run 21 ran ``make revb`` of ``83a062c`` in the same folder: the
outline stage was fresh by its key and was taken from run 19, and the repair,
finish and GDS stages ran, followed by the sign-off command and the project's
checks on revision B (the revision B steps of ``scripts/signoff.sh``, run one
by one). Run 22 took the fixes of run 21's misses through the same stages,
and run 23 ran the sign-off command with ``--record`` on run 22's layout.
None of them is a release run. Release 1.0's run, run 20
(``runs/release-1.0.rst``), has no revision B layout; release 1.1's run, run
24 (``runs/release-1.1.rst``), built revision B from a clean checkout and
gave run 22's reports and database byte for byte. The layout picture
``runs/routed_revb.png`` is run 24's, which is the same file as run 22's.

Outline stage (run 19)
----------------------

The stage cut the outline, rebuilt the rows, taps, tracks and grid, moved the
east pins in, placed the strip cells west of the edge with every other cell
locked, and routed every signal net again. It took 52 minutes on eight
threads, beside the release run::

    core_um 214.704 x 133.920
    die_um 219.024 x 138.240
    aspect_die 1.584
    aspect_core 1.603
    utilization 0.5500
    rows_cut 496
    endcaps_moved 496
    taps_removed 85
    east_pins 66
    strip_cells 5637
    strip_area_um2 755.6
    locked_during_legalization 74731
    largest_move_um 87.210
    nets_rerouted 80686
    drc 0
    CHECK PASS straps_west: 1941 strap positions, 0 lost or moved, 0 added
    CHECK PASS clock_west: 422 root and trunk cells, 0 east of the edge
    CHECK PASS strip_cells: 0 fixed cells in the strip
    CHECK PASS placement: no violations
    CHECK PASS grid_VDD: connected
    CHECK PASS grid_VSS: connected
    CHECK PASS macros: 10 macros, 0 misses
    CHECK PASS keepout: 0 misses
    CHECK PASS outline_drc: 0 violations

The detailed router went 20516, 2285, 1631, 59, 11, 11 and 0 violations in
its passes.

Repair stage, first attempt (run 19)
------------------------------------

Against the extracted outline database the repair stage found the slow
corner 27.1 ps short, on 25 endpoints, the worst at
``u_refine/phase[25]``::

    before, extracted
    slow  setup_wns_ps   -27.1 setup_tns_ps    -118.9 hold_wns_ps    22.9 hold_tns_ps      0.0
    fast  setup_wns_ps   233.1 setup_tns_ps       0.0 hold_wns_ps     4.8 hold_tns_ps      0.0
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0051] Resized 25 instances: 1 up, 0 up match, 0 down, 24 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    CHECK PASS added_instances: 5 added to the base's 83918 instances without fillers, at most 2517

The routing of the changed cells' nets did not converge. The router started
from 685 violations, stopped once on a pin without an access point (whose
cell's nets were then routed again), and stood at 303 violations from its
fifth pass to its twelfth::

    [INFO DRT-0199]   Number of violations = 685.
    [INFO DRT-0199]   Number of violations = 304.
    pin u_fft\/u_power0\/square_v_re\[6\]$_DFF_P_/SI without access, wires of u_fft\/u_power0\/square_v_re\[6\]$_DFF_P_ removed
    [INFO DRT-0199]   Number of violations = 1007.
    [INFO DRT-0199]   Number of violations = 608.
    [INFO DRT-0199]   Number of violations = 599.
    [INFO DRT-0199]   Number of violations = 305.
    [INFO DRT-0199]   Number of violations = 303.      (eight more passes at 303)
    round 1: wires of 177 nets at the router's markers removed
    [INFO DRT-0199]   Number of violations = 1382.

Of the 303 markers, 294 name a clock net that carries the tree's
non-default rule (double spacing; 110 nets hold it), mostly against the M1
and M2 rails: 297 are metal spacing, and by layer 208 lie on M2, 86 on M1,
eight on M3 and M4 and one on V3. The
other nine lie between the two new slew buffers' nets and VSS or other nets
near the east edge. The same wires had routed clean in the outline stage, so
the markers come from the router reading the rule back from the database,
not from the repair. The base's own repair stage sees the same kind of
markers (353, then 297 for two passes, then 3, 1 and 0 in run 16), which
there cleared by themselves. The attempt was stopped in its first round at
the markers, after 83 minutes.

The fix (``83a062c``) takes the non-default rule off every net before the
repair's routing, in revision B's repair stage only. The wires keep the
spacing they were routed with, and the nets routed again there get the
technology's default rule. The base's stages are unchanged.

Repair stage, finish and GDS (run 21)
-------------------------------------

With the same repair, the routing of 12 nets went 414, 10, 1 and 0
violations, and the stage took 22 minutes::

    non-default rule taken off 110 nets
    base_instances 83918
    added_instances 5
    added_allowed 2517
    nets rerouted 12
    routing retries 0
    rounds at the markers 0
    drc 0
    after, extracted
    slow  setup_wns_ps     5.0 setup_tns_ps       0.0 hold_wns_ps    22.9 hold_tns_ps      0.0
    fast  setup_wns_ps   233.0 setup_tns_ps       0.0 hold_wns_ps     5.0 hold_tns_ps      0.0

The finish stage wrote the final database with 319,289 fillers, and the GDS
stage streamed it.

Run 22
------

Run 22 ran ``make revb`` of ``1f73058`` in the same folder: the outline stage
with design repair before the routing and revision B's own floorplan-check
settings. Its ``make`` was stopped while the outline stage ran, to take the
repair stage of ``c4284ec`` (design repair on the routed result) into the
same run; the stage's OpenROAD process ran on to its end, its last check
passed, and its done-marker was then written from the stage's key, as the
stage's rule writes it. ``make revb`` of ``c4284ec`` then found the outline
stage fresh and ran the repair, finish and GDS stages, and the revision B
steps of ``scripts/signoff.sh`` ran one by one after it.

The outline stage's design repair found nothing to repair on the placement's
estimate, and the stage's report equals run 19's line for line (``new_cells
0``, an empty ``design_repair`` line). The repair stage made run 21's repair,
routed it the same way (414, 10, 1 and 0 violations), and then repaired
design rules on the extracted routed result: one net was still over the
slew limit, and one more buffer went in and was routed (100, 3 and 0
violations); the next round found nothing. It took 40 minutes::

    added_instances 6
    added_allowed 2517
     design repair rounds on the routed result 1
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
     nets rerouted 14
    drc 0
    after, extracted
    slow  setup_wns_ps     5.0 setup_tns_ps       0.0 hold_wns_ps    22.9 hold_tns_ps      0.0
    fast  setup_wns_ps   233.0 setup_tns_ps       0.0 hold_wns_ps     5.0 hold_tns_ps      0.0

The sign-off command, run with the pending list of ``3ce9490`` (run 21's
misses), passed every check but three, and failed those only on its stale
rows and on the record, which held no revision B figures yet::

    SIGNOFF FAIL magdalena_toa_revb (not signed off): 27 passed; failed: frozen, electrical, record; not applicable: antenna, rebuilt, levels, faults
    fail pending/slew/*: nothing fails under the pending row magdalena_toa_revb:electrical:slew/*: remove the row
    fail pending/listed: nothing fails under the pending row magdalena_toa_revb:frozen:listed: remove the row
    fail listed: 12 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, excepted_endpoints, exceptions and 7 more
    fail pending/run: nothing fails under the pending row magdalena_toa_revb:record:run: remove the row

The project's checks::

    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa_revb/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa_revb/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows (equal to the committed points)
    PASS macros: 10 macros, 0 moved or turned
    PASS west_north_pins: 123 pins, 0 changed
    PASS clock_root: 2 ports, 208 root and trunk buffers, 0 changed
    PASS east_pins: 66 pins moved -12.096 um, 0 misses
    PASS utilization: 0.5500 at the start, core 214.704 x 133.920 um for 214.687 um at 0.55, east margin 2.160 um
    PASS added_instances: 6 added to the base's 83918 instances without fillers, at most 2517
    REVISION COMPARE PASS: 6 checks, build/magdalena_toa_revb/final.odb against build/magdalena_toa/final.odb
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa_revb.part

Run 23
------

Run 23 is ``signoff run signoff/magdalena_toa_revb.toml --record`` of
``d2371bd`` (the pending list emptied) on run 22's layout, in the same
folder, with its own output folder. It wrote revision B's figures to
``runs/signoff.csv``::

    SIGNOFF PASS magdalena_toa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_estimate_cycles=48783 synth_cells=71027 die_area_um2=30278 core_area_um2=28753 cell_area_um2=10385 wire_length_um=4.0668e+05 power_mw=73.502 period_ns=0.8888 setup_slack_ns=0.004968 hold_slack_ns=0.004999 timed_endpoints=29256

The DRC deck ran on 62 of revision B's 308 windows, with no marker in a
judged rule and 31,711 markers in 16 rules that stock blocks break too. Its
figures equal run 22's sign-off run's.
