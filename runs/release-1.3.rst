Release run: run 32
===================

Run 32 is ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of
``09a8fe4`` with an empty build folder, on eight threads. It built the base
from the RTL to its GDS, ran the sign-off command and the project's checks on
it and wrote its views, then built revision B on the base's final database
and ran the same on it, with the comparison of the two revisions. The base
was complete, views included, at 18:37, after 2 h 36 min (start 16:01);
revision B's outline stage took 3,495 s, its repair stage 2,711 s, and its
finish and GDS stages 214 s. The run ended at 20:44 with::

    PASS  revb_compare     log in build/checks/signoff/revb_compare.log
    PASS  revb_views       log in build/checks/signoff/revb_views.log
    MAKE SIGNOFF PASS: SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; revision B SIGNOFF PASS magdalena_toa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 20 steps passed, the comparison of the two revisions among them.

Beside it ran run 33 (``runs/macro-check-derate.rst``) at a lower priority
in run 30's build folder, and two dry runs of ``.ci/run`` on fresh clones
with an empty HOME (``09a8fe4``: 5 passed in 27 min; ``22beaa5``: 5 passed
in 28 min), which wrote only into folders of their own. A third dry run, on
``68d6ac6`` after run 32 had ended, passed 5 of 5 in 23 min.

The databases of runs 30 and 33
-------------------------------

Release 1.3 builds what runs 30 and 33 built: ``09a8fe4`` changes no input
of a base stage against ``cc48e51``, and run 33 ran ``09a8fe4``'s revision B
stages on run 30's base.

- Base: every stage report but the run-time table equals run 30's byte for
  byte; ``synth.v``, ``5_route.odb``, ``5_eco.odb``, ``6_final.odb``,
  ``final.odb`` (SHA-256 ``6328d223...``), ``final.def`` and ``final.v``
  are run 30's files; ``final.gds`` equals run 30's once the date fields
  of its library and cell headers are set aside, and ``final.spef`` once
  its date line is.
- Revision B: every stage report but the run-time table equals run 33's
  byte for byte; ``5_outline.odb`` (run 30's), ``5_eco.odb``,
  ``final.odb`` (SHA-256 ``80a8d78d...``), ``final.def`` and ``final.v``
  are run 33's files, and ``final.gds`` and ``final.spef`` differ from run
  33's only as above.
- Both sign-off reports give every figure of runs 30 and 33 but the
  bench's simulation time. The record that the run wrote,
  ``runs/signoff.csv``, keeps run 30's base rows and takes revision B's
  rows from run 32 in place of run 26's (setup +5.42 ps, hold +3.29 ps,
  cell area 10,401.6 um2, wire 408,680 um, power 73.56 mW).

So the figures and worst paths given for run 30 (base) and run 33
(revision B) in ``runs/macro-check-derate.rst`` are run 32's too, and the
macro path estimates there hold for its databases.

::

    SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FOURSTATE PASS no control output unknown after reset
    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa/final.odb
    REVISION B READINESS PASS: 4 checks on build/magdalena_toa/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows, ...
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa.part

Revision B::

    SIGNOFF PASS magdalena_toa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FOURSTATE PASS no control output unknown after reset
    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa_revb/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa_revb/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows, ...
    REVISION COMPARE PASS: 6 checks, build/magdalena_toa_revb/final.odb against build/magdalena_toa/final.odb
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa_revb.part

The DRC deck ran, as in runs 30 and 33, on 68 of the base's 336 windows and
on 62 of revision B's 308 (30,625 and 31,552 markers in rules that stock
blocks break too, not judged); the other windows were not run.

Stage run times
---------------

====================  ============  ============
Stage                 Run 30 (s)    Run 32 (s)
====================  ============  ============
synth                           79            86
floorplan                        8             9
pdn                             53            57
scan                             7             9
place_global                   465           543
place                           55            59
report                          34            37
cts                            741           691
global_route                 1,083         1,082
route                        3,088         2,963
eco                          2,201         2,183
finish                         223           231
gds                             13            11
revision B outline           3,568         3,495
revision B eco          1,209, stopped     2,711
revision B finish                           204
revision B gds                               10
====================  ============  ============

Run 33's revision B repair stage took 2,495 s beside run 32.
