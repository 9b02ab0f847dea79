Release run: run 24
===================

Run 24 is ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of
``fb7a493`` with an empty build folder, on eight threads. It built the base
from the RTL to its GDS, ran the sign-off command and the project's checks on
it and wrote its views, then built revision B on the base's final database
and ran the same on it. The base was complete, views included, after 2 h 39
min (10:31 to 13:10). Revision B's outline stage then took 3,259 s, its
repair stage 2,019 s, and its finish and GDS stages 186 s; its sign-off run,
checks and views ended at 14:59. The run ended with::

    MAKE SIGNOFF FAIL: 1 of 20 steps

The one failed step is revision B's comparison with the base, which stopped
without a verdict (see below); every other step, both sign-off runs among
them, passed. The record of the sign-off figures that the run wrote,
``runs/signoff.csv``, is byte for byte the one committed before it (run 20's
base rows and run 23's revision B rows), so the figures of both revisions are
those of the earlier runs to the last digit.

The layout pictures ``runs/routed.png`` (the base), ``runs/congestion.png``
(the base's global route) and ``runs/routed_revb.png`` (revision B) are this
run's; they are the same files as those of runs 20 and 22.

Base
----

Every stage gave run 20's figures exactly: the stage reports of synthesis,
placement, the tree, global and detailed routing, the repair stage, finish
and the clock report are byte for byte those of run 20 (the stage
run-time table alone differs), the final database
has the same SHA-256 (``bb5536fd...``), and every figure of the sign-off
report but the bench's simulation time equals run 20's. The views equal run
20's file for file, but for the dates in the GDS and SPEF headers and the
manifest's hashes of those files.

::

    SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FOURSTATE PASS no control output unknown after reset
    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa/final.odb
    REVISION B READINESS PASS: 4 checks on build/magdalena_toa/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa.part
            note: the deck ran on 68 of the die's 336 windows; --seed draws others
            note: 30335 markers lie in 17 rules that stock blocks break too, and are not judged

The base's table of figures is run 20's (``runs/release-1.0.rst``), and the
worst path of each mode, corner and check is run 18's, listed in the closure
record (``runs/closure.rst``), since every figure is the same.

Revision B
----------

Every revision B stage gave run 22's reports byte for byte (the outline
stage's and its router check, the repair stage's and its router check), its
final database has run 22's SHA-256 (``decfaa59...``), and every figure of its
sign-off report but the bench's simulation time equals run 23's, which was
made on run 22's layout. Its views equal run 22's file for file, but for the
dates in the GDS and SPEF headers and the manifest's hashes of those files.

::

    SIGNOFF PASS magdalena_toa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FOURSTATE PASS no control output unknown after reset
    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa_revb/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa_revb/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa_revb.part
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 31711 markers lie in 16 rules that stock blocks break too, and are not judged

The comparison with the base stopped after its second item::

    PASS macros: 10 macros, 0 moved or turned
    PASS west_north_pins: 123 pins, 0 changed
    Error: compare_revisions.tcl, 171 can't read "clock_roots": no such variable

The script reads the flow settings of the revision named by ``DESIGN``, and
``make`` exports the base's name, whose settings hold no clock root list. In
run 22 the revision B steps ran one by one outside ``make``, so the fault did
not show. ``a6ad7db`` passes ``DESIGN=magdalena_toa_revb`` to the step (and
the fault case names it too). Run on run 24's two final databases with that
commit, the comparison passed::

    PASS macros: 10 macros, 0 moved or turned
    PASS west_north_pins: 123 pins, 0 changed
    PASS clock_root: 2 ports, 208 root and trunk buffers, 0 changed
    PASS east_pins: 66 pins moved -12.096 um, 0 misses
    PASS utilization: 0.5500 at the start, core 214.704 x 133.920 um for 214.687 um at 0.55, east margin 2.160 um
    PASS added_instances: 6 added to the base's 83918 instances without fillers, at most 2517
    REVISION COMPARE PASS: 6 checks

=========================  ============  ==========  ============
Mode, corner               Setup WNS     Setup TNS   Hold WNS
=========================  ============  ==========  ============
func SS                    +5.0 ps       0           +22.9 ps
func TT                    +182.1 ps     0           +12.8 ps
func FF                    +240.6 ps     0           +5.0 ps
shift SS                   +421.3 ps     0           +22.9 ps
shift TT                   +580.3 ps     0           +12.8 ps
shift FF                   +662.8 ps     0           +5.0 ps
=========================  ============  ==========  ============

=================================  ==========================================
Figure                             Run 24, revision B
=================================  ==========================================
static drop                        VDD 1.45% (10.1 mV), VSS 1.49% (10.4 mV)
DRC                                no marker in a judged rule in the 62 of
                                   308 windows that the deck ran on; 31,711
                                   markers in 16 rules that stock blocks
                                   break too
router violations                  0
utilization, start / end           55.00% / 60.89%
placed standard cells              80,374 (SLVT 23.0%, 18,479)
added instances                    6 of at most 2,517 (3% of 83,918)
cell area                          10,384.8 um2
wire length                        406,679 um
power, workload, typical corner    73.50 mW (56.70 mW in the macros)
clock skew at the registers        70.5 ps; port skew 21.0 ps; clock slew
                                   39.5 ps
=================================  ==========================================

The worst path of each mode, corner and check of revision B, as the sign-off
command's slack check gives it::

    setup/func/SS  0.004968 ns (at least 0), u_refine/centre_low$_SDFF_PP0_/QN to u_refine/sum1_real[38]$_SDFFE_PP0P_/D
    output_setup/func/SS  0.06963 ns (at least 0), u_report/rpt_data[20]$_DFFE_PP_/QN to rpt_data[20]
    hold/func/SS  0.022904 ns (at least 0), u_fft/u_lane0/out_v[14]$_DFF_P_/QN to u_fft/u_lane0/first_v[8]$_DFFE_PP_/SI
    output_hold/func/SS  0.10899 ns (at least 0), u_refine/scaled[9]$_SDFFE_PP0P_/QN to scan_out[7]
    setup/func/TT  0.18687 ns (at least 0), rpt_ready to u_report/full$_SDFF_PP0_/D
    output_setup/func/TT  0.18211 ns (at least 0), u_core_reset/sync_stage2_q$_DFF_PN0_/QN to chest_ready
    hold/func/TT  0.012785 ns (at least 0), u_pp1/wdata_q[17]$_DFF_P_/QN to u_fft/u_lane0/a_b[8]$_DFF_P_/SI
    output_hold/func/TT  0.071956 ns (at least 0), u_refine/scaled[9]$_SDFFE_PP0P_/QN to scan_out[7]
    setup/func/FF  0.24592 ns (at least 0), rpt_ready to u_report/full$_SDFF_PP0_/D
    output_setup/func/FF  0.24056 ns (at least 0), u_core_reset/sync_stage2_q$_DFF_PN0_/QN to chest_ready
    hold/func/FF  0.004999 ns (at least 0), u_sc1/wdata_q[32]$_DFF_P_/QN to u_sc1/u_macro/wd_in[32]
    output_hold/func/FF  0.050424 ns (at least 0), u_refine/scaled[9]$_SDFFE_PP0P_/QN to scan_out[7]
    setup/shift/SS  0.42129 ns (at least 0), u_ring/u_regfile/u_subcarriers/value[2]$_SDFF_PP0_/QN to u_zoom/span[9]$_DFFE_PP_/D
    output_setup/shift/SS  5.6839 ns (at least 0), u_chirp/a_re[10]$_DFF_P_/QN to scan_out[0]
    hold/shift/SS  0.022904 ns (at least 0), u_fft/u_lane0/out_v[14]$_DFF_P_/QN to u_fft/u_lane0/first_v[8]$_DFFE_PP_/SI
    output_hold/shift/SS  0.10899 ns (at least 0), u_refine/scaled[9]$_SDFFE_PP0P_/QN to scan_out[7]
    setup/shift/TT  0.58029 ns (at least 0), u_ring/u_regfile/u_subcarriers/value[2]$_SDFF_PP0_/QN to u_zoom/span[9]$_DFFE_PP_/D
    output_setup/shift/TT  5.7623 ns (at least 0), u_chirp/a_re[10]$_DFF_P_/QN to scan_out[0]
    hold/shift/TT  0.012785 ns (at least 0), u_pp1/wdata_q[17]$_DFF_P_/QN to u_fft/u_lane0/a_b[8]$_DFF_P_/SI
    output_hold/shift/TT  0.071956 ns (at least 0), u_refine/scaled[9]$_SDFFE_PP0P_/QN to scan_out[7]
    setup/shift/FF  0.66278 ns (at least 0), u_ring/u_regfile/u_subcarriers/value[2]$_SDFF_PP0_/QN to u_zoom/span[9]$_DFFE_PP_/D
    output_setup/shift/FF  5.8058 ns (at least 0), u_chirp/a_re[10]$_DFF_P_/QN to scan_out[0]
    hold/shift/FF  0.004999 ns (at least 0), u_sc1/wdata_q[32]$_DFF_P_/QN to u_sc1/u_macro/wd_in[32]
    output_hold/shift/FF  0.050424 ns (at least 0), u_refine/scaled[9]$_SDFFE_PP0P_/QN to scan_out[7]

Run 25
------

Run 25 is ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of
``a6ad7db`` in a copy of run 24's build folder, on eight threads, from 15:02
to 15:42. No stage input differs from ``fb7a493``'s, so every flow stage of
both revisions was fresh by its key and none ran again (every stage's
done-marker kept run 24's time); the clock report, the sign-off command, the
project's checks and the views of both revisions ran again. Every step
passed::

    PASS  revb_compare     log in build/checks/signoff/revb_compare.log
    PASS  revb_views       log in build/checks/signoff/revb_views.log
    MAKE SIGNOFF PASS: SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; revision B SIGNOFF PASS magdalena_toa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``REVISION COMPARE PASS: 6 checks``. Every figure of both sign-off
reports equals run 24's but the bench's simulation time, and the record that
it wrote is again the committed ``runs/signoff.csv`` byte for byte. Run 25 is
not a release run: it started from run 24's build folder, not an empty one.
