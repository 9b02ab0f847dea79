Macro check derate: runs 30, 31 and 33
======================================

The macros have a typical timing view only, and the constraints widened
their delays by 10% for it. A ``-cell_delay`` derate acts on delay arcs
only, so the setup and hold checks at the macro inputs (50 ps each in the
view) entered every corner unchanged. ``cc48e51`` adds ``-cell_check``
derates of 1.10, early and late, so both checks are timed as 55 ps. The
constraints feed every stage from the clock tree on, so the block was laid
out again. Run 33 took revision B through sign-off on run 30's base, once
its repair stage had been changed (``09a8fe4``, below).

Run 30 is ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of
``cc48e51`` with an empty build folder, on eight threads, from 10:15 to
14:22. The base passed every step. Revision B's repair stage stopped with
an OpenROAD error, so revision B has no layout, and its sign-off and checks
failed as not run::

    PASS  signoff          SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ...
    FAIL  revb_backend     exit 2, log in build/checks/signoff/revb_backend.log
    FAIL  revb_signoff     SIGNOFF FAIL magdalena_toa_revb (not signed off): 6 passed; failed: gatesim, equiv, ...
    MAKE SIGNOFF FAIL: 8 of 20 steps

Run 31 rebuilt run 26's databases from ``26dc6a3``, whose flow inputs are
those of release 1.2, beside run 30 at a lower priority, for the figures
before the change (``make revb_finish``, no sign-off run). Both final
databases are run 26's byte for byte (SHA-256 ``bb5536fd...`` for the base
and ``decfaa59...`` for revision B). Run 31's synthesis, floorplan and
placement equal run 30's byte for byte, since the macro checks do not bind
before the clock tree.

Paths at the macros
-------------------

``scripts/macro_paths.tcl`` timed each final database with the flow's
extracted parasitics (``final.spef``), one corner a session. Each cell gives
the worst slack into a macro input (setup, hold) and out of a macro
(setup), in ps, in the functional mode. Run 31 is shown with the check
derate set back to 1.0, the constraints of release 1.2, and with the
derate. The shift mode gives the same hold figures and setup figures
exactly 9,111.2 ps larger (its 10 ns period against 888.8 ps) in every
column, and the hold slack out of a macro is at least +165.4 ps everywhere
(run 33's revision B: at least +165.8 ps).

=======  ========  ==========================  ==========================  ==========================
Design   Corner    Run 31, release 1.2 SDC     Run 31, derated checks      Runs 30 (base) and 33 (rev
                   setup in / out, hold in     setup in / out, hold in     B), derated checks: setup
                                                                           in / out, hold in
=======  ========  ==========================  ==========================  ==========================
base     SS        +479.3 / +520.2, +69.3      +474.3 / +520.2, +64.3      +443.4 / +520.2, +72.8
base     TT        +596.3 / +545.8, +29.8      +591.3 / +545.8, +24.8      +569.6 / +547.1, +29.7
base     FF        +660.0 / +559.0, +4.8       +655.0 / +559.0, -0.2       +639.2 / +558.5, +5.2
rev B    SS        +485.9 / +520.1, +69.9      +480.9 / +520.1, +64.9      +443.7 / +520.7, +73.3
rev B    TT        +601.1 / +545.8, +29.7      +596.1 / +545.8, +24.7      +568.6 / +546.7, +29.9
rev B    FF        +663.8 / +559.0, +5.0       +658.8 / +559.0, -0.0       +638.5 / +558.4, +5.2
=======  ========  ==========================  ==========================  ==========================

The derate moves the setup and hold slack of every macro input by exactly
5 ps. It leaves run 26's base 0.2 ps short of hold at the fast corner, at
``u_sc1/u_macro/wd_in[58]``, and run 26's revision B 0.001 ps short, at
``u_sc1/u_macro/wd_in[32]`` (+4.999 ps in its sign-off). Run 30's base has
+5.2 ps of hold into a macro at the fast corner.

The worst hold path into a macro of run 30's base at the fast corner, as
the report prints it, shows the derated requirement::

    Startpoint: u_prof/wdata_q[60]$_DFF_P_
    Endpoint: u_prof/u_macro (rising edge-triggered flip-flop clocked by core_clk)
       0.00  246.03 ^ u_prof/wdata_q[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      34.50  280.53 ^ u_prof/wdata_q[60]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      14.99  295.52 v _105940_/Y (INVx1_ASAP7_75t_R)
      24.24  319.75 v place5215/Y (BUFx2_ASAP7_75t_L)
       6.73  326.48 v u_prof/u_macro/wd_in[60] (fakeram_256x64)
             266.31 ^ u_prof/u_macro/clk (fakeram_256x64)
      55.00  321.31   library hold time
               5.17   slack (MET)

Its worst setup path into a macro at the fast corner ends with
``-55.00 1073.39 library setup time``.

The report's first trial, on run 30's ``5_route.odb`` with the repair
stage's own extraction, failed its annotation test on 420 drivers, all of
them the tree builder's dummy loads (``clkload*``), which drive no net; it
now fails only on a driver that has a load. Its second trial printed slack
scaled by 1e12, since slack comes in ps; it now prints it as given. The
report refuses parasitics that leave loaded drivers out. The
unannotated-SPEF case, run on run 30's routed base before its repair stage
(``5_route.odb``), gave::

    TEST PASS path_classes: PATH CLASSES FAIL: 73253 drivers without parasitics from tests/cases/unannotated_spef/one_net.spef, ...
    TEST PASS clock_branches: CLOCK BRANCHES FAIL: 73253 drivers without parasitics from tests/cases/unannotated_spef/one_net.spef, ...
    TEST PASS macro_paths: ANNOTATION FAIL: 1 partly annotated drivers, 80908 unannotated drivers with loads or unknown: ...

The script's worst slack over all paths equalled the sign-off command's for
setup at the slow corner and for hold at every corner, on both bases. At
the typical and fast corners, where the worst setup paths start or end at
a port, it differed from the command's by 5 to 8 ps either way, a
difference whose cause was not traced. Only the macro classes are taken
from it.

Base
----

::

    SIGNOFF PASS magdalena_toa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FOURSTATE PASS no control output unknown after reset
    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa/final.odb
    REVISION B READINESS PASS: 4 checks on build/magdalena_toa/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows, written to build/checks/signoff/bumps.toml
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa.part
            note: the deck ran on 68 of the die's 336 windows; --seed draws others
            note: 30625 markers lie in 16 rules that stock blocks break too, and are not judged
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only

Synthesis, floorplan and placement are run 26's. The tree stage's hold
repair had 3.6 ns more negative hold slack to mend at the fast corner
(-41.25 ns against -37.68 ns before repair), and from there the layout
differs. The repair stage's own extracted timing, before and after it::

    before, extracted
    slow  setup_wns_ps     5.9 setup_tns_ps       0.0 hold_wns_ps    21.2 hold_tns_ps      0.0
    fast  setup_wns_ps   195.6 setup_tns_ps       0.0 hold_wns_ps    -1.2 hold_tns_ps     -2.1
    after, extracted
    slow  setup_wns_ps     4.9 setup_tns_ps       0.0 hold_wns_ps    24.3 hold_tns_ps      0.0
    fast  setup_wns_ps   194.6 setup_tns_ps       0.0 hold_wns_ps     2.2 hold_tns_ps      0.0

The stage inserted 24 hold buffers and changed 33 cells (run 26: 17). Its
hold repair stopped at +2.2 ps of its 5 ps margin, and its setup repair at
+4.9 ps. Before the stage, fast-corner hold is -1.2 ps at
``u_prof/wdata_q[28]$_DFF_P_/D``, a register input (run 26: -0.5 ps at a
macro address input).

=========================  ============  ============  ==========  ============
Mode, corner               Run 26 setup  Run 30 setup  Setup TNS   Run 30 hold
=========================  ============  ============  ==========  ============
func SS                    +21.4 ps      +4.9 ps       0           +24.3 ps
func TT                    +155.0 ps     +137.0 ps     0           +12.1 ps
func FF                    +219.4 ps     +200.1 ps     0           +2.2 ps
shift SS                   +422.7 ps     +421.6 ps     0           +24.3 ps
shift TT                   +580.3 ps     +579.0 ps     0           +12.1 ps
shift FF                   +662.9 ps     +661.8 ps     0           +2.2 ps
=========================  ============  ============  ==========  ============

Run 26's hold was +23.2, +10.8 and +4.7 ps at SS, TT and FF. The worst
paths of run 30, as the sign-off command's slack check gives them::

    setup/func/SS          0.004898 ns (at least 0), u_zoom/chirp_start$_SDFF_PP0_/QN to u_zoom/report_delay[24]$_DFFE_PP_/D
    output_setup/func/SS   0.0311 ns (at least 0), u_core_reset/sync_stage2_q$_DFF_PN0_/QN to chest_ready
    hold/func/SS           0.024317 ns (at least 0), u_chirp/product_ii[1]$_DFF_P_/QN to u_chirp/w_im[0]$_DFF_P_/SI
    setup/func/TT          0.15043 ns (at least 0), rpt_ready to u_report/full$_SDFF_PP0_/D
    output_setup/func/TT   0.13703 ns (at least 0), u_core_reset/sync_stage2_q$_DFF_PN0_/QN to chest_ready
    hold/func/TT           0.012103 ns (at least 0), u_fft/u_lane0/write_data[49]$_DFF_P_/QN to u_pp2/rdata_q[34]$_DFFE_PP_/SI
    setup/func/FF          0.21647 ns (at least 0), rpt_ready to u_report/full$_SDFF_PP0_/D
    output_setup/func/FF   0.20005 ns (at least 0), u_core_reset/sync_stage2_q$_DFF_PN0_/QN to chest_ready
    hold/func/FF           0.002243 ns (at least 0), u_fft/u_lane0/write_data[49]$_DFF_P_/QN to u_pp2/rdata_q[34]$_DFFE_PP_/SI
    setup/shift/SS         0.42158 ns (at least 0), u_ring/u_regfile/u_subcarriers/value[2]$_SDFF_PP0_/QN to u_zoom/span[9]$_DFFE_PP_/D
    hold/shift/FF          0.002243 ns (at least 0), u_fft/u_lane0/write_data[49]$_DFF_P_/QN to u_pp2/rdata_q[34]$_DFFE_PP_/SI

None starts or ends at a macro.

=================================  ==========================================
Figure                             Run 30, base
=================================  ==========================================
static drop                        VDD 1.45% (10.1 mV), VSS 1.49% (10.4 mV)
DRC                                no marker in a judged rule in the 68 of
                                   336 windows that the deck ran on; 30,625
                                   markers in 16 rules that stock blocks
                                   break too
router violations                  0
utilization, start / end           52.06% / 57.70%
placed standard cells              80,622 (run 26: 80,368)
standard-cell area                 10,400.9 um2 (run 26: 10,383.6 um2)
SLVT share                         22.4% (18,041 cells)
wire length                        387,735 um (run 26: 385,723 um)
power, workload, typical corner    73.50 mW (56.70 mW in the macros)
clock skew at the registers        73.2 ps; port skew 24.3 ps; clock slew
                                   34.9 ps
=================================  ==========================================

``runs/routed.png`` and ``runs/congestion.png`` are run 30's base.

Revision B
----------

The outline stage cut the core as in run 26 (55.00% at the start) and
routed every signal net again without a router violation. The repair stage
then found setup 31.4 ps short at the slow corner (run 26: 27.1 ps) and
repaired it by 14 resizings to +5.4 ps on its estimate, added three hold
buffers, legalized and routed the change, and extracted it. Its next step,
design repair on the extracted result, stopped at once::

    before, extracted
    slow  setup_wns_ps   -31.4 setup_tns_ps    -340.3 hold_wns_ps    22.9 hold_tns_ps      0.0
    fast  setup_wns_ps   196.4 setup_tns_ps       0.0 hold_wns_ps     2.7 hold_tns_ps      0.0
    ...
    [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ...
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_129569_/Y' and net '_066184_' at grid (104025, 123975): found route to 1 pins, expected 2
    Error: revb_eco.tcl, 125 RSZ-0074

The net ``_066184_`` joins three cells that the stage neither moved nor
resized (the same masters and places in ``5_outline.odb`` and
``5_eco.odb``), so the fault lies in the global routes that the stage's
second incremental session starts from, not in the change. The stage's
first incremental session, which starts from a database read from disk, had
worked in every run; the failing one was the second in the same process.

Revision B's repair stage changed
---------------------------------

The design-repair round was run outside the flow, in a session of its own, on run
30's ``5_eco.odb`` and ``revb_after.spef`` as the stage had left them, on
four threads. It ran to its end without ``RSZ-0074``, but it too reported
one slew violation and changed nothing::

    [INFO RSZ-0034] Found 1 slew violations.
    design repair round 1: 0 cells changed, 0 nets rerouted, drc 0

On that extraction 16 pins were over the 320 ps slew limit, on two nets
(``report_check_types -max_slew -violators`` in a session with the same
database and parasitics)::

    _132506_/A                            320.0000  371.4504  -51.4504 (VIOLATED)
    ...
    u_profile/first_code[7]$_DFFE_PP_/SE  320.0000  333.9582  -13.9582 (VIOLATED)
    ...
    load_slew5596/A                       320.0000  324.4527   -4.4527 (VIOLATED)

The first five are ``BUFx2`` inputs at the east edge on ``_068386_``, a
tie-low net whose ``TIELOx1`` sits at (45, 27) um beside its two other
loads; the strip move put those five buffers at x = 216 um (from 228 um). The other eleven are on ``net5592``, a
scan-enable leaf net of 61 loads whose BUFx24 driver gives 58 ps at its
output and up to 334 ps at loads up to 20 um east of it; the strip move
left that driver and those loads in place. Both nets were routed again in
the outline stage, with every other signal net. On run 30's base, timed
with its flow extraction (``final.spef``), the same nets had 28.4 fF of
wire and 155 ps at ``_132503_/A`` (revision B: 40.6 fF, 371 ps), and
12.5 fF and 234 ps at ``load_slew5595/A`` (revision B: 9.6 fF, 332 ps).
``repair_design`` weighs the split of a net by its own wire estimate, on
which these nets pass.

``09a8fe4`` changes the stage: each design-repair round is a session of its
own (``flow/stages/revb_design.tcl``), started by the stage, that reads
``5_eco.odb`` and the extraction from disk, and after ``repair_design`` it
moves the loads that are over the limit on the extraction to a new cell at
their centre, a tie cell of the driver's master where a tie cell drives the
net, else a ``BUFx16f_ASAP7_75t_R`` buffer on the net. On the same database
(eight threads) the first round then made::

    tie cell revb_slew_tie_1 (TIELOx1_ASAP7_75t_L) takes 5 loads of _068386_
    buffer revb_slew_buf_2 (BUFx16f_ASAP7_75t_R) takes 11 loads of net5592

(``insert_buffer`` appends a number to the buffer's name: it is
``revb_slew_buf_213896`` in the database), routed four nets without a
router violation, and the second round found nothing to change, with no
pin over the limit on the new extraction.

Run 33
------

Run 33 is ``make revb`` of ``09a8fe4`` in run 30's checkout and build
folder, on eight threads at a lower priority beside run 32, then the
sign-off command on revision B (``--out`` of its own, no ``--record``) and
the project's checks for revision B. The base's stage keys and revision
B's outline key were unchanged, so only the repair stage and what follows
it ran again; the outline is run 30's. The repair stage's report::

    cells changed 7, ...
    [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
     design repair rounds on the routed result 1
    [INFO RSZ-0034] Found 1 slew violations.
    tie cell revb_slew_tie_1 (TIELOx1_ASAP7_75t_L) takes 5 loads of _068386_
    buffer revb_slew_buf_2 (BUFx16f_ASAP7_75t_R) takes 11 loads of net5592
     nets rerouted 22
    routing retries 0
    rounds at the markers 0
    drc 0
    before, extracted
    slow  setup_wns_ps   -31.4 setup_tns_ps    -340.3 hold_wns_ps    22.9 hold_tns_ps      0.0
    fast  setup_wns_ps   196.4 setup_tns_ps       0.0 hold_wns_ps     2.7 hold_tns_ps      0.0
    after, extracted
    slow  setup_wns_ps     5.4 setup_tns_ps       0.0 hold_wns_ps    22.9 hold_tns_ps      0.0
    fast  setup_wns_ps   196.7 setup_tns_ps       0.0 hold_wns_ps     3.3 hold_tns_ps      0.0

The sign-off command's verdict::

    SIGNOFF PASS magdalena_toa_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 31552 markers lie in 16 rules that stock blocks break too, and are not judged

The project's checks for revision B, run on run 33's database by the
commands of ``make signoff`` (``scripts/signoff.sh``), and its views, from
run 33's sign-off output::

    SCAN SHIFT PASS: 8 chains, 6874 flops on build/magdalena_toa_revb/final.v
    TARGETS CHECK PASS: 22 checks on build/magdalena_toa_revb/final.odb
    CLOCK REPORT PASS
    BUMP SITES PASS: 12 VDD and 12 VSS bumps, 6 columns by 4 rows, ...
    REVISION COMPARE PASS: 6 checks, build/magdalena_toa_revb/final.odb against build/magdalena_toa/final.odb
    VIEWS PASS: 189 pins, 3 models, 32 files checked in build/views/magdalena_toa_revb.part

The bump points equal ``signoff/magdalena_toa_revb.bumps.toml``. The
four-state reset check does not read a layout, and passed in run 30.

Setup at the typical and fast corners below is the worst of the register
and output paths in the sign-off command's timing table, as for the base;
the worst functional setup paths at those corners end at an output port.

=========================  ============  ============  ==========  ============
Mode, corner               Run 26 setup  Run 33 setup  Setup TNS   Run 33 hold
=========================  ============  ============  ==========  ============
func SS                    +5.0 ps       +5.4 ps       0           +22.9 ps
func TT                    +182.1 ps     +140.3 ps     0           +13.0 ps
func FF                    +240.6 ps     +201.7 ps     0           +3.3 ps
shift SS                   +421.3 ps     +420.9 ps     0           +22.9 ps
shift TT                   +580.3 ps     +579.3 ps     0           +13.0 ps
shift FF                   +662.8 ps     +661.9 ps     0           +3.3 ps
=========================  ============  ============  ==========  ============

Run 26's revision B had +22.9, +12.8 and +5.0 ps of hold. The worst hold
path at the fast corner is the base's (``u_fft/u_lane0/write_data[49]`` to
``u_pp2/rdata_q[34]``, scan input), at +3.3 ps: the repair stage's hold
repair works to 5 ps on its estimate before routing, and routing left it
at +3.3 ps. No worst path starts or ends at a macro.

=================================  ==========================================
Figure                             Run 33, revision B
=================================  ==========================================
worst slew                         0.318 ns of 0.32 ns (u_sc1/wdata_q[25]
                                   D pin, slow corner)
port skew, clock slew              28.8 ps (core_clk), 40.1 ps
static drop                        VDD 1.45% (10.1 mV), VSS 1.49% (10.4 mV)
DRC                                no marker in a judged rule in the 62 of
                                   308 windows that the deck ran on
router violations                  0
utilization, end                   60.95%
placed standard cells              80,628
cells moved, added, resized        5,634, 6, 13 (the frozen check's count)
wire length                        408,680 um
power, workload, typical corner    73.56 mW (56.70 mW in the macros)
=================================  ==========================================

Stage run times
---------------

====================  ============  ===============
Stage                   Run 26 (s)       Run 30 (s)
====================  ============  ===============
synth                           79               79
floorplan                        9                8
pdn                             55               53
scan                            10                7
place_global                   466              465
place                           43               55
report                          27               34
cts                            607              741
global_route                 1,025            1,083
route                        3,190            3,088
eco                          2,200            2,201
finish                         191              223
gds                              9               13
revision B outline           3,098            3,568
revision B eco               2,078   1,209, stopped
====================  ============  ===============

Run 33's revision B repair stage took 2,495 s, its finish stage 189 s and
its GDS 10 s; its outline is run 30's.
