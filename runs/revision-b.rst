Revision B through its GDS and the sign-off command: runs 19 and 21
===================================================================

Run 19 ran ``make revb`` of ``2aa4602`` in the build folder of run 16, whose
base stages were fresh by their keys (the base of run 16 is the base of runs
18 and 20, figure for figure). Revision B's outline stage passed and routed
clean; its repair stage did not finish, and the cause was mended in
``83a062c``. Run 21 ran ``make revb`` of ``83a062c`` in the same folder: the
outline stage was fresh by its key and was taken from run 19, and the repair,
finish and GDS stages ran, followed by the sign-off command and the project's
checks on revision B (the revision B steps of ``scripts/signoff.sh``, run one
by one). Neither run is a release run; the release run is run 20
(``runs/release-1.0.rst``).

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
