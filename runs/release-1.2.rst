Release run: run 26
===================

Run 26 is ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of
``ebf03d7`` with an empty build folder, on eight threads. It built the base
from the RTL to its GDS, ran the sign-off command and the project's checks on
it and wrote its views, then built revision B on the base's final database
and ran the same on it, with the comparison of the two revisions. The base
was complete, views included, at 18:56, after 2 h 34 min (start 16:22); revision B's
outline stage took 3,098 s, its repair stage 2,078 s, and its finish
and GDS stages 169 s. The run ended at 20:44 with::

    PASS  revb_compare     log in build/checks/signoff/revb_compare.log
    PASS  revb_views       log in build/checks/signoff/revb_views.log
    MAKE SIGNOFF PASS: SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; revision B SIGNOFF PASS magdalena_toa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 20 steps passed, the comparison of the two revisions among them.

Beside it, on four threads, ran the routed-hold trials of runs 27 to 29
(``runs/routed-hold-probe.rst``); they wrote only into folders of their own.

Every figure of run 24 again
----------------------------

Run 26 built what run 24 (release 1.1, ``fb7a493``) built. The commits
between the two change the comparison step of ``make signoff``, the views'
fault case and the documents, and no input of a flow stage.

- Base: every stage report but the run-time table equals run 24's byte for
  byte; ``synth.v``, ``5_route.odb``, ``6_final.odb``, ``final.odb``,
  ``final.def`` and ``final.v`` are the same files (``final.odb`` SHA-256
  ``bb5536fd...``, as in runs 16, 20 and 24); ``final.gds`` and
  ``final.spef`` differ only in their dates.
- Revision B: every stage report but the run-time table equals run 24's
  byte for byte; ``final.odb`` (SHA-256 ``decfaa59...``, as in runs 22 and
  24), ``final.def`` and ``final.v`` are the same files, and ``final.gds``
  and ``final.spef`` differ only in their dates.
- Both sign-off reports give every figure of run 24 but the bench's
  simulation time, and the record that the run wrote, ``runs/signoff.csv``,
  is the committed one byte for byte.

So the tables of figures, and the worst path of each mode, corner and check,
are those given for run 24 in ``runs/release-1.1.rst`` (base: as run 20's in
``runs/release-1.0.rst``).

::

    SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FOURSTATE PASS no control output unknown after reset
    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa/final.odb
    REVISION B READINESS PASS: 4 checks on build/magdalena_toa/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa.part

Revision B::

    SIGNOFF PASS magdalena_toa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FOURSTATE PASS no control output unknown after reset
    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa_revb/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa_revb/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows
    PASS macros: 10 macros, 0 moved or turned
    PASS west_north_pins: 123 pins, 0 changed
    PASS clock_root: 2 ports, 208 root and trunk buffers, 0 changed
    PASS east_pins: 66 pins moved -12.096 um, 0 misses
    PASS utilization: 0.5500 at the start, core 214.704 x 133.920 um for 214.687 um at 0.55, east margin 2.160 um
    PASS added_instances: 6 added to the base's 83918 instances without fillers, at most 2517
    REVISION COMPARE PASS: 6 checks, build/magdalena_toa_revb/final.odb against build/magdalena_toa/final.odb
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa_revb.part

The DRC deck ran, as in run 24, on 68 of the base's 336 windows and on 62
of revision B's 308 (30,335 and 31,711 markers in rules that stock blocks
break too, not judged); the other windows were not run.

Stage run times
---------------

====================  ============  ============
Stage                 Run 24 (s)    Run 26 (s)
====================  ============  ============
synth                           95            79
floorplan                       13             9
pdn                             67            55
scan                            10            10
place_global                   523           466
place                           53            43
report                          38            27
cts                            732           607
global_route                 1,149         1,025
route                        3,219         3,190
eco                          2,095         2,200
finish                         190           191
gds                             10             9
revision B outline           3,259         3,098
revision B eco               2,019         2,078
revision B finish              177           160
revision B gds                   9             9
====================  ============  ============

Views check after the release
-----------------------------

The check that ``c6ed5bc`` adds to ``make views`` (each model's
clock-to-output below the slower corner's at every output) was run on run
26's views of both revisions, in copies, after the run. Both passed (the
folder names of the copies are left out of the lines below)::

    VIEWS PASS: 189 pins, 3 models, 32 files checked (base)
    model SS: clock-to-output 365.6 to 724.9 ps at the smallest load, 85 pins
    model TT: clock-to-output 268.7 to 540.5 ps at the smallest load, 85 pins
    model FF: clock-to-output 214.1 to 434.8 ps at the smallest load, 85 pins
    VIEWS PASS: 189 pins, 3 models, 32 files checked (revision B)
    model SS: clock-to-output 363.6 to 722.5 ps at the smallest load, 85 pins
    model TT: clock-to-output 266.8 to 538.1 ps at the smallest load, 85 pins
    model FF: clock-to-output 212.3 to 432.5 ps at the smallest load, 85 pins
