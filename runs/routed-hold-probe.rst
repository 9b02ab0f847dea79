Routed hold before the repair stage: runs 27 to 29
==================================================

The routed base has one fast-corner hold endpoint at -0.5 ps before the
repair stage (run 16, and the same database in runs 20 and 24), which misses
the aim that routed hold be positive at every corner before that stage. The
repair stage mends it (+4.7 ps at sign-off). This record finds the cause. No
flow file was changed; the fix proposed at the end has not been run.

What was run
------------

- ``scripts/probes/routed_hold.tcl`` on run 24's ``5_route.odb`` with the
  extraction that its repair stage read (``eco_before.spef``): the summary,
  the worst endpoint's path with its clocks, and the 30 worst fast-corner
  hold endpoints of each clock.
- Run 27: the global-route stage of ``ebf03d7`` on run 24's ``4_cts.odb``,
  with the hold repair printing each iteration and the worst endpoints
  reported at the end, on four threads in a folder of its own. Runs 27 and
  28 used an edited copy of the stage;
  ``scripts/probes/make_grt_hold_trial.py`` was written after them to make
  the same script from the stage, and its output has the same commands (the edited copy also
  wrote a second database and read an environment variable that was never
  set). Run 27's global route,
  repairs and summaries equal run 24's stage log to the digit (setup -38.2 ps
  before repair and -0.4 ps after it at the slow corner, hold +6.4 ps at the
  fast corner after it, 257 setup buffers and the same endpoint names).
- Run 28: the same with ``TRIAL_HOLD_MARGIN=20`` in place of the stage's
  10 ps. It was stopped after 1,590 hold iterations (below).

The worst routed endpoint
-------------------------

Before the repair stage, extracted, fast corner::

    slow  setup_wns_ps    21.8 setup_tns_ps       0.0 hold_wns_ps    22.7 hold_tns_ps      0.0
    fast  setup_wns_ps   227.4 setup_tns_ps       0.0 hold_wns_ps    -0.5 hold_tns_ps     -0.5

    u_prof/u_macro/addr_in[1] (fakeram_256x64)  314.29  313.81   -0.48 (VIOLATED)
    u_ingest/align_word[0]$_DFF_P_/SI           280.66  281.28    0.62 (MET)
    u_ingest/beat_data[23]$_DFF_P_/SI           267.86  268.95    1.09 (MET)
    u_prof/wdata_q[28]$_DFF_P_/D                279.43  282.30    2.87 (MET)

The path runs from ``u_prof/addr_q[1]`` through two hold buffers that the
global-route stage's repair gave it (``hold13250`` and ``hold13251``, which
``5_1_grt.odb`` holds and ``4_cts.odb`` does not) and an inverter to the
profile macro's address pin, which needs 50 ps of hold. The same path in
run 27, on the global routes after that stage's repair, and routed:

=================================  =================  ==========
Part of the path (ps)              Global route       Routed
=================================  =================  ==========
launch clock at ``addr_q[1]``      232.6              219.3
``addr_q[1]`` QN (load)            53.9 (11.3 fF)     45.9 (7.5 fF)
data path to the macro pin         110.7              94.5
arrival                            343.3              313.8
capture clock at the macro         295.3              279.3
pessimism removed                  -24.4              -23.0
required (with 8 ps and 50 ps)     328.9              314.3
slack                              +14.4              -0.5
=================================  =================  ==========

The global-route estimate gave the flop's output net half as much load
again as the extraction found, so the data path was 16.2 ps slower there
than routed, while the two clock paths moved by similar amounts (the
capture's 2.7 ps more than the launch's). The endpoint stood 4.4 ps above
the 10 ps margin of the global-route repair and lost 14.9 ps to routing.
Other macro input pins lost less (``u_sc1/u_macro/wd_in[13]`` +9.9 ps at
global route, +3.9 ps routed), and none else went negative.

The global-route hold repair
----------------------------

After the global-route repair of run 27 (as in run 24) four endpoints were
under the 10 ps margin::

    u_fft/code_word[20]$_DFF_P_/SI      260.98  267.42    6.44 (MET)
    u_prof/u_macro/wd_in[62]            328.92  337.72    8.79 (MET)
    u_sc0/u_macro/wd_in[0]              322.36  332.09    9.73 (MET)
    u_sc1/u_macro/wd_in[13]             330.40  340.25    9.85 (MET)

The repair reached +6.3 ps after 100 iterations and then spent about 290
more without gain at ``u_fft/u_lane0/b_high[4]`` SI, whose net also feeds
another hold buffer, before it ended with RSZ-0064 (not all within margin).
In run 28, with a 20 ps margin, it stalled at the same endpoint and the same
+6.303 ps for 1,590 iterations while the area grew by 0.7%, and it was
stopped. A larger margin for the whole repair therefore buys area and no
slack at the stalled endpoints, and the endpoint that went negative had met
the stage's margin anyway.

Cause
-----

The miss comes from the global-route estimate of one macro input path being
15 ps more pessimistic for hold than the extraction, not from a repair that
was skipped or a margin that was not met. A fix that follows from it is a
larger hold margin for the macro input pins alone at global route, which
leaves the stalled scan endpoints alone.

Run 29: a hold margin for the macro inputs
------------------------------------------

``scripts/probes/macro_hold_trial.tcl`` took run 24's ``5_1_grt.odb`` and
put a ``BUFx2_ASAP7_75t_R`` 1 um west of each macro input pin whose
fast-corner hold slack on the global routes was under 25 ps: 598 of the 740
data, address and control inputs of the ten macros. The 25 ps are the
stage's 10 ps margin and the 15 ps that the worst macro input lost to
routing above. Two tries came before it: the first compared the slack,
which the tool gives in the constraints' ps, with a figure in seconds and
chose no pin; the second put each buffer on its pin's centre, on the
macro's edge, and ``insert_buffer`` stopped on a floating-point exception
inside the detailed placer (``pointOffMacro``). The script as committed
places the buffers off the macro and legalizes once before the first. It legalized the cells
(largest move 7.3 um), routed the touched nets globally again and saved the
database; the flow's detailed-routing stage (``flow/stages/route.tcl`` of
``ebf03d7``) then routed it on four threads, beside run 26, in 1 h 46 min,
to no router violation. ``flow/stages/extract.tcl`` (``EXTRACT_STAGE=5_route``),
which the repair stage calls for its own extraction, wrote ``eco_before.spef``,
and ``scripts/probes/routed_hold.tcl`` read it, before any repair:

=================================  ==================  ==================
Before the repair stage            Run 24 (as built)   Run 29 (trial)
=================================  ==================  ==================
setup WNS, slow corner             +21.8 ps            +18.0 ps
hold WNS, slow corner              +22.7 ps            +18.9 ps
setup WNS, fast corner             +227.4 ps           +224.5 ps
hold WNS, fast corner              -0.5 ps             +0.8 ps
``u_prof/u_macro/addr_in[1]``      -0.5 ps             +14.2 ps
router violations                  0                   0
=================================  ==================  ==================

::

    slow  setup_wns_ps    18.0 setup_tns_ps       0.0 hold_wns_ps    18.9 hold_tns_ps      0.0
    fast  setup_wns_ps   224.5 setup_tns_ps       0.0 hold_wns_ps     0.8 hold_tns_ps      0.0

    u_ingest/align_word[0]$_DFF_P_/SI           279.64  280.48    0.84 (MET)
    u_ingest/beat_data[23]$_DFF_P_/SI           267.58  270.54    2.95 (MET)
    u_fft/u_lane0/write_data[44]$_DFF_P_/SI     264.19  268.00    3.81 (MET)

Routed hold is then positive at every corner before the repair stage, which
meets the aim, but by 0.8 ps, at a scan input of the kind that the
global-route repair cannot lift; no macro input is among the worst. Slow
setup before the repair stage fell by 3.8 ps, which includes the difference
between routing on four threads and on eight. The trial changes the base's
routed database, and with it revision B, so it counts only once the global
route stage carries it and a full ``make signoff`` from an empty build folder
has passed with it; neither has been done.
