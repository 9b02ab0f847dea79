Runs
====

Each row is one run that reached the stage given. Slack is at the slow corner
in functional mode, with 5% derates and 27 ps setup uncertainty; placed
figures use estimated wire parasitics and ideal clocks, and the synthesis
figure has no wires at all. Routed rows give the sign-off command's figures
from extracted parasitics, with hold at its worst corner and the DRC markers
that it judges in the windows that the deck ran on. Revision B rows give
revision B's figures; run 19's are those of its repair stage before the
repair, since it did not finish, and run 20's row is the base's (its
revision B part is in its record). Run 24 has a row for each revision, and
run 25's row is the base's; its revision B figures equal run 24's. Run 26,
the run of release 1.2, has a row for each revision. Runs 27
and 28 are trials of the global-route stage: run 27's slack and hold are
on the global routes after that stage's repair (hold at the fast corner),
and run 28 was stopped in its hold repair. Run 29's figures are extracted,
before the repair stage, from the flow's own timing and not from the
sign-off command; its DRC column is the router's violations. Run 30 has a
row for each revision; its revision B row, like run 19's, gives the repair
stage's figures before the repair, since the stage stopped. Run 31 rebuilt
run 26's databases of both revisions byte for byte, for the figures before
the macro check derate, and ran no sign-off, so its rows repeat run 26's
figures. Run 33 built revision B alone, on run 30's base in run 30's build
folder, and ran the sign-off command and the project's checks on it. Run
32, the run of release 1.3, has a row for each revision; its databases are
those of runs 30 and 33.

=====  ==========================  ===============  ========  =========  ========  ========  =====  ===================  ======================================
Run    Commit / database           Stage            WNS (ps)  TNS (ns)   Hold      Overflow  DRC    Area (cells, um2)    Record
=====  ==========================  ===============  ========  =========  ========  ========  =====  ===================  ======================================
1      model, before RTL           model            n/a       n/a        n/a       n/a       n/a    n/a                  model-first-path
2      first complete RTL          bench            n/a       n/a        n/a       n/a       n/a    n/a                  bench-first-integration
3      trial synthesis             synthesis        0         0          n/a       n/a       n/a    70,697 / 8,443       trial-synthesis
4      3_place.odb, 07:56          placement        -90.9     -5.51      +32.6     n/a       n/a    76,600 / 9,409       placed-timing
5      ea8298a, clean checkout     placement        -0.91     -0.0016    +25.6     n/a       n/a    72,275 / 9,183       placed-timing
6      ea8298a, back-end build     clock tree       +8.6      0          +17.8     n/a       n/a    n/a                  cts-trial
7      run 6's routing, working    detailed route   -15.2     -0.043     -2.3      0         84     77,703 / 10,108      routed-trial
8      92331ea, clean checkout     make signoff     -16.4     -0.096     -10.8     0         306    76,076 / 9,952       first-full-pass
9      b24165b, clean checkout     eco stage        -25.7     -0.238     -5.1      0         n/a    n/a                  first-full-pass
10     0f8752f, run 9's build      make signoff     -25.7     -0.238     -17.6     0         0      75,992 / 9,946       first-full-pass
11     run 8's 4_cts.odb           grid trial       n/a       n/a        n/a       n/a       n/a    n/a                  grid-halo-trial
12     run 10's final.odb          grid trial       n/a       n/a        n/a       n/a       n/a    n/a                  grid-vss-trial
13     analysis of runs 8 and 10   timing analysis  n/a       n/a        n/a       n/a       n/a    n/a                  routed-timing-loss
14     run 10's 5_route.odb        routed repair    -52.2     -0.890     +15.9     n/a       282    n/a                  eco-routing-trial
15     ca66bf2, clean checkout     make signoff     +11.5     0          +4.1      0         0      80,324 / 10,380      closure
16     3245674, clean checkout     GDS              +21.4     0          +4.7      0         0      n/a                  closure
17     runs 10 and 15, final.odb   revision B cut   n/a       n/a        n/a       n/a       n/a    n/a                  revision-b-trial
18     5dd4b76, run 16's build     make signoff     +21.4     0          +4.7      0         0      80,368 / 10,384      closure
19     2aa4602, run 16's build     revision B       -27.1     -0.119     +4.8      n/a       n/a    n/a                  revision-b
20     7d27e4d, clean checkout     make signoff     +21.4     0          +4.7      0         0      80,368 / 10,384      release-1.0
21     83a062c, run 19's build     revision B       +5.0      0          +5.0      0         0      80,373 / 10,384      revision-b
22     c4284ec, run 19's build     revision B       +5.0      0          +5.0      0         0      80,374 / 10,385      revision-b
23     d2371bd, run 22's layout    signoff record   +5.0      0          +5.0      0         0      80,374 / 10,385      revision-b
24     fb7a493, clean checkout     make signoff     +21.4     0          +4.7      0         0      80,368 / 10,384      release-1.1
24 B   fb7a493, the same run       revision B       +5.0      0          +5.0      0         0      80,374 / 10,385      release-1.1
25     a6ad7db, copy of run 24's   make signoff     +21.4     0          +4.7      0         0      80,368 / 10,384      release-1.1
26     ebf03d7, clean checkout     make signoff     +21.4     0          +4.7      0         0      80,368 / 10,384      release-1.2
26 B   ebf03d7, the same run       revision B       +5.0      0          +5.0      0         0      80,374 / 10,385      release-1.2
27     run 24's 4_cts.odb          global route     -0.4      -0.0004    +6.4      0         n/a    n/a                  routed-hold-probe
28     run 24's 4_cts.odb          global route     n/a       n/a        n/a       n/a       n/a    n/a                  routed-hold-probe
29     run 24's 5_1_grt.odb        detailed route   +18.0     0          +0.8      0         0      n/a                  routed-hold-probe
30     cc48e51, clean checkout     make signoff     +4.9      0          +2.2      0         0      80,622 / 10,401      macro-check-derate
30 B   cc48e51, the same run       revision B       -31.4     -0.340     +2.7      n/a       n/a    n/a                  macro-check-derate
31     26dc6a3, clean build        finish           +21.4     0          +4.7      0         0      80,368 / 10,384      macro-check-derate
31 B   26dc6a3, the same run       revision B       +5.0      0          +5.0      0         0      80,374 / 10,385      macro-check-derate
32     09a8fe4, clean checkout     make signoff     +4.9      0          +2.2      0         0      80,622 / 10,401      release-1.3
32 B   09a8fe4, the same run       revision B       +5.4      0          +3.3      0         0      80,628 / 10,402      release-1.3
33 B   09a8fe4, run 30's build     revision B       +5.4      0          +3.3      0         0      80,628 / 10,402      macro-check-derate
=====  ==========================  ===============  ========  =========  ========  ========  =====  ===================  ======================================
