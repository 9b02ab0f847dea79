Release run: run 20
===================

Run 20 is ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of
``7d27e4d`` with an empty build folder, on eight threads. It built the base
from the RTL to its GDS, ran the sign-off command and the project's checks on
it and wrote its views, then built revision B on the base's final database
and ran the same on it. The base was complete, views included, after 2 h 34
min (04:18 to 06:52); revision B's outline stage then took 57 minutes, and its
repair stage was stopped after 30 minutes, before it ended (see below). The run ended
at 08:30 with::

    MAKE SIGNOFF FAIL: 8 of 20 steps

every one of the eight in revision B. Its record of the sign-off figures is
``runs/signoff.csv`` as committed with the release; for revision B it held
only the two figures that a run without a layout gives, which run 23's
recorded revision B figures have since replaced.

Base
----

Every stage gave run 16's figures exactly: the stage reports of placement,
the tree, global and detailed routing, the repair stage, finish and the clock
report are byte for byte those of run 16, the final database has the same
SHA-256 (``bb5536fd...``) as in run 18, and every figure of the sign-off
report but the bench's simulation time equals run 18's. The views equal run
18's file for file, but for the GDS and SPEF headers' dates.

::

    SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FOURSTATE PASS no control output unknown after reset
    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa/final.odb
    REVISION B READINESS PASS: 4 checks on build/magdalena_toa/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa.part

=========================  ============  ==========  ============
Mode, corner               Setup WNS     Setup TNS   Hold WNS
=========================  ============  ==========  ============
func SS                    +21.4 ps      0           +23.2 ps
func TT                    +155.0 ps     0           +10.8 ps
func FF                    +219.4 ps     0           +4.7 ps
shift SS                   +422.7 ps     0           +23.2 ps
shift TT                   +580.3 ps     0           +10.8 ps
shift FF                   +662.9 ps     0           +4.7 ps
=========================  ============  ==========  ============

=================================  ==========================================
Figure                             Run 20, base
=================================  ==========================================
static drop                        VDD 1.45% (10.1 mV), VSS 1.48% (10.4 mV)
DRC                                no marker in a judged rule in the 68 of
                                   336 windows that the deck ran on; 30,335
                                   markers in 17 rules that stock blocks
                                   break too
router violations                  0
utilization, start / end           52.06% / 57.65%
placed standard cells              80,368 (SLVT 23.0%, 18,456)
cell area                          10,383.6 um2
wire length                        385,723 um
power, workload, typical corner    73.44 mW (56.70 mW in the macros)
clock skew at the registers        70.8 ps; port skew 20.9 ps; clock slew
                                   32.5 ps
=================================  ==========================================

The worst path of each mode, corner and check is run 18's, listed in the
closure record (``runs/closure.rst``), since every figure is the same.

Revision B
----------

Revision B's outline stage gave run 19's report line for line (core
214.704 x 133.920 um, utilization 0.5500, 5,637 strip cells, largest move
87.2 um, 80,686 nets routed again, no router violation), and its repair stage
repeated run 19's first attempt: the same extracted slack (-27.1 ps at the
slow corner), the same repair (two slew buffers, 25 threshold swaps, three
hold buffers, five instances added) and 685 router violations after the first
routing pass. Run 19 had shown where that stage goes: 303 markers at the
clock nets' non-default rule that no pass clears (``runs/revision-b.rst``),
fixed in ``83a062c``. Run 21, with the fix, then showed that the same repair
leaves 49 scan-enable pins over the slew limit at sign-off, so revision B
could not pass in run 20 whatever its routing did. The repair stage's
OpenROAD process was therefore stopped at 08:19, in its second routing pass,
to give its threads to run 22, which has all the fixes. ``make revb`` then
failed, and ``scripts/signoff.sh`` went on as written::

    FAIL  revb_backend     exit 2, log in build/checks/signoff/revb_backend.log
    FAIL  revb_signoff     SIGNOFF FAIL magdalena_toa_revb (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals; not applicable: rebuilt, levels, faults, record, exit 1
    PASS  revb_reset_x     log in build/checks/signoff/revb_reset_x.log
    FAIL  revb_scan_shift  not run, because revision B's layout was not built
    FAIL  revb_targets     not run, because revision B's layout was not built
    FAIL  revb_clock_report not run, because revision B's layout was not built
    FAIL  revb_bump_sites  not run, because revision B's layout was not built
    FAIL  revb_compare     not run, because revision B's layout was not built
    FAIL  revb_views       not run, because revision B's layout was not built

Revision B is therefore not signed off in release 1.0, and its misses stand
in ``signoff/pending``. Its figures in the difference note come from runs 21
and 22, which are not release runs.
