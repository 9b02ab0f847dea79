Integration
===========

``magdalena_toa`` is delivered as a hard block with ten ``fakeram_256x64``
macros inside, in two revisions of the same netlist: the base and revision B
(``magdalena_toa_revb``), which leaves a strip along the east edge to the
east neighbour. The signal pins lie on the west, north and east edges, and the
south edge has none. The supply enters from bumps directly above the block,
which land on its M9 straps. Signals are routed on M1 to M7, and M8 and M9
carry only the supply. Both revisions keep the module name ``magdalena_toa``
and its ports, so the top level instantiates either one the same way; its
views are written into ``build/views/magdalena_toa/`` and
``build/views/magdalena_toa_revb/``.

The base's figures below are those of run 30, ``make signoff`` on a clean
checkout of ``cc48e51`` with an empty build folder, and of its views.
Revision B's are those of run 33, ``make revb`` of ``09a8fe4`` on run 30's
base, and of its views; both runs time the macros' setup and hold checks
with their derate. The
tables of ports, clock latency, supply pins and bump feed points were printed
by ``scripts/integration_tables.py`` from each revision's views::

  python3 scripts/integration_tables.py --views build/views/magdalena_toa --design magdalena_toa \
      --clock-report build/magdalena_toa/reports/clock_report.txt --bumps signoff/magdalena_toa.bumps.toml

Outline
-------

Coordinates are in um from the lower-left corner of the die. Revision B
differs from the base only in the east edge.

=============================  ==================================================  ====================================
Item                           Base                                                Revision B
=============================  ==================================================  ====================================
die                            231.120 x 138.240 um (31,950 um2)                   219.024 x 138.240 um (30,278 um2)
core                           226.800 x 133.920 um, lower-left at (2.160, 2.160)  214.704 x 133.920 um, same corner
aspect ratio, die              1.67                                                1.58
monitor keep-out               24 x 24 um at the south-west corner of the die      the same
signal layers                  M1 to M7, pins on M4 (west, east) and M5 (north)    the same
supply layers                  M8 and M9, supply pins on M9                        the same
=============================  ==================================================  ====================================

Ports
-----

The positions are the centres of the pin shapes in the pin table of the
views (``magdalena_toa.pins.csv``). West and east pins are M4 shapes reaching
in from the edge, and north pins are M5 shapes reaching down from it. Buses
run in bit order, south to north on the west and east edges and west to east
on the north edge. The base's table:

==================  ===  =====  ===================  ================  ==============
Pins                Dir  Edge   First centre (um)    Last centre (um)  Pitch (um)
==================  ===  =====  ===================  ================  ==============
``chest_valid``     in   west   y = 27.996
``chest_last``      in   west   y = 29.580
``chest_ready``     out  west   y = 31.164
``chest_data``      in   west   y = 32.748 (bit 0)   y = 132.060 (63)  1.536 to 1.584
``scan_mode``       in   north  x = 48.492
``scan_en``         in   north  x = 49.452
``scan_in``         in   north  x = 50.412 (bit 0)   x = 57.132 (7)    0.960
``ring_in_valid``   in   north  x = 89.628
``ring_in_data``    in   north  x = 90.588 (bit 0)   x = 104.988 (15)  0.960
``core_rst_n``      in   north  x = 109.788
``core_clk``        in   north  x = 113.628
``reg_clk``         in   north  x = 117.468
``reg_rst_n``       in   north  x = 121.308
``ring_out_valid``  out  north  x = 125.148
``ring_out_data``   out  north  x = 126.108 (bit 0)  x = 140.508 (15)  0.960
``scan_out``        out  north  x = 193.452 (bit 0)  x = 200.172 (7)   0.960
``rpt_valid``       out  east   y = 34.572
``rpt_ready``       in   east   y = 35.628
``rpt_data``        out  east   y = 36.684 (bit 0)   y = 103.692 (63)  1.056 to 1.104
==================  ===  =====  ===================  ================  ==============

=====  =====  =============  ================  ====
Edge   Layer  Shape (um)     Centre line (um)  Pins
=====  =====  =============  ================  ====
east   M4     0.192 x 0.024  x = 231.024       66
north  M5     0.024 x 0.192  y = 138.144       56
west   M4     0.192 x 0.024  x = 0.096         67
=====  =====  =============  ================  ====

189 signal pins: 67 west, 56 north, 66 east

Interfaces: ``chest_*`` is the channel-estimate stream, ``scan_*`` the scan
controls and chains, ``ring_*`` the register ring, ``core_*`` and ``reg_*``
the clocks and resets, and ``rpt_*`` the report stream.

Revision B has the same pins in the same order at the same y (west and east)
and x (north) positions; only the east pins move in with the edge, by
12.096 um:

=====  =====  =============  ================  ====
Edge   Layer  Shape (um)     Centre line (um)  Pins
=====  =====  =============  ================  ====
east   M4     0.192 x 0.024  x = 218.928       66
north  M5     0.024 x 0.192  y = 138.144       56
west   M4     0.192 x 0.024  x = 0.096         67
=====  =====  =============  ================  ====

``scan_mode`` and ``scan_en`` must be held low in functional operation.
``rpt_data[63:59]`` (report flags 7 to 3) are constant zero.

Clocks and resets
-----------------

The block has two clocks, which are asynchronous to each other in functional
operation. In shift mode both run at 10 ns from one tester clock.

===========  ==========  ===============  ============  ======================
Clock        Port        Functional       Shift         Uncertainty
===========  ==========  ===============  ============  ======================
core clock   core_clk    888.8 ps         10 ns         27 ps setup, 8 ps hold
ring clock   reg_clk     5 ns             10 ns         27 ps setup, 8 ps hold
===========  ==========  ===============  ============  ======================

The clock trees start at the clock ports. The first table of each revision
gives the latency from the port to the registers and macros, rising edge, as
the timing models give it (the shortest and the longest clock tree path),
with the clock port driven ideally. The second gives the clock report's
arrivals at each group of sinks, which the port budgets are counted from
(the mean over the registers). The clock report times the layout with the
block's SDC, whose driving cell at the clock port and derates the models
leave out, so its arrivals lie above the models' figures.

Base, run 30:

======  ===============  ==============
Corner  core_clk, model  reg_clk, model
======  ===============  ==============
SS      323 to 412 ps    214 to 250 ps
TT      243 to 317 ps    161 to 190 ps
FF      197 to 264 ps    131 to 156 ps
======  ===============  ==============

======  ========  =========  =====  ======================  =====
Corner  Clock     Sinks      Count  Arrival min, mean, max  Skew
======  ========  =========  =====  ======================  =====
slow    core_clk  stream     128    393, 407, 425 ps        32 ps
slow    core_clk  registers  6363   375, 402, 449 ps        75 ps
slow    core_clk  macros     10     415, 434, 446 ps        31 ps
slow    reg_clk   ring       35     264, 267, 272 ps        8 ps
slow    reg_clk   registers  529    254, 268, 280 ps        26 ps
fast    core_clk  stream     128    235, 251, 267 ps        32 ps
fast    core_clk  registers  6363   223, 246, 285 ps        61 ps
fast    core_clk  macros     10     256, 272, 280 ps        24 ps
fast    reg_clk   ring       35     160, 163, 168 ps        8 ps
fast    reg_clk   registers  529    151, 161, 172 ps        21 ps
======  ========  =========  =====  ======================  =====

Revision B, run 33:

======  ===============  ==============
Corner  core_clk, model  reg_clk, model
======  ===============  ==============
SS      323 to 410 ps    215 to 251 ps
TT      242 to 315 ps    162 to 190 ps
FF      197 to 262 ps    131 to 156 ps
======  ===============  ==============

======  ========  =========  =====  ======================  =====
Corner  Clock     Sinks      Count  Arrival min, mean, max  Skew
======  ========  =========  =====  ======================  =====
slow    core_clk  stream     128    396, 411, 434 ps        39 ps
slow    core_clk  registers  6363   374, 402, 447 ps        73 ps
slow    core_clk  macros     10     414, 432, 444 ps        31 ps
slow    reg_clk   ring       35     263, 266, 271 ps        8 ps
slow    reg_clk   registers  529    255, 268, 280 ps        25 ps
fast    core_clk  stream     128    237, 252, 270 ps        33 ps
fast    core_clk  registers  6363   223, 246, 283 ps        60 ps
fast    core_clk  macros     10     254, 271, 278 ps        24 ps
fast    reg_clk   ring       35     159, 162, 167 ps        8 ps
fast    reg_clk   registers  529    152, 162, 171 ps        20 ps
======  ========  =========  =====  ======================  =====

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers in each clock domain. Both clocks must run while
either reset is asserted, because the functional flip-flops are reset
synchronously behind the synchronizers. A reset must last at least four
``reg_clk`` periods (20 ns). The two resets need no order between them,
because each crossing is held in reset on both sides while either reset is
asserted. The interface chapter (Resets) gives what each reset alone clears.

The block is brought up in this order:

1. Start ``core_clk`` and ``reg_clk`` with both resets low, and hold
   ``scan_mode`` and ``scan_en`` low.
2. Release ``core_rst_n`` and ``reg_rst_n`` after at least 20 ns.
3. Send the first ring frame in the third ``reg_clk`` cycle after the release
   of ``reg_rst_n`` or later.
4. Load the 256 words of the trig table over the ring until ``STATUS`` shows
   ``TABLE_READY``, and set ``ENABLE`` in ``CONTROL``.
5. Stream channel estimates. The block takes the first one once it is idle,
   enabled and the table is loaded.

A core reset clears ``TABLE_READY``, so the table must be loaded again after
every ``core_rst_n``.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its supply
pins are the M9 straps, which run the height of the core. Revision B drops
the straps east of its edge.

Base, run 30:

===  =====  =====  =======================================  ====================
Net  Layer  Width  Strap centres                            Extent
===  =====  =====  =======================================  ====================
VDD  M9     2 um   22 from x = 9.16 to 219.16, pitch 10 um  y = 2.151 to 136.089
VSS  M9     2 um   23 from x = 4.16 to 224.16, pitch 10 um  y = 2.151 to 136.089
===  =====  =====  =======================================  ====================

Revision B, run 33:

===  =====  =====  =======================================  ====================
Net  Layer  Width  Strap centres                            Extent
===  =====  =====  =======================================  ====================
VDD  M9     2 um   21 from x = 9.16 to 209.16, pitch 10 um  y = 2.151 to 136.089
VSS  M9     2 um   22 from x = 4.16 to 214.16, pitch 10 um  y = 2.151 to 136.089
===  =====  =====  =======================================  ====================

The supply comes from 16 um bumps on a 40 um checkerboard, six columns by four
rows, 12 on each net. Each bump is centred on a strap of its own net, and the
drop analysis feeds the supply along that strap under the pad. The
floorplan chapter (Bumps) derives the pattern. The sign-off configuration of
each revision holds the feed points, which ``make signoff`` checks against
the final straps. Both revisions have the same points: revision B's
easternmost column (VSS at x = 214.16 um) still lies on a strap west of its
edge, and its pad reaches 3.1 um past the die edge over the strip.

===  ==========  ========================================
Net  Strap       Feed points, 2 um apart
===  ==========  ========================================
VDD  x = 9.16    y = 3.12 to 17.12; y = 81.12 to 97.12
VDD  x = 49.16   y = 41.12 to 57.12; y = 121.12 to 135.12
VDD  x = 89.16   y = 3.12 to 17.12; y = 81.12 to 97.12
VDD  x = 129.16  y = 41.12 to 57.12; y = 121.12 to 135.12
VDD  x = 169.16  y = 3.12 to 17.12; y = 81.12 to 97.12
VDD  x = 209.16  y = 41.12 to 57.12; y = 121.12 to 135.12
VSS  x = 14.16   y = 41.12 to 57.12; y = 121.12 to 135.12
VSS  x = 54.16   y = 3.12 to 17.12; y = 81.12 to 97.12
VSS  x = 94.16   y = 41.12 to 57.12; y = 121.12 to 135.12
VSS  x = 134.16  y = 3.12 to 17.12; y = 81.12 to 97.12
VSS  x = 174.16  y = 41.12 to 57.12; y = 121.12 to 135.12
VSS  x = 214.16  y = 3.12 to 17.12; y = 81.12 to 97.12
===  ==========  ========================================

======================================  ===================================  ===================================
Figure                                  Base, run 30                         Revision B, run 33
======================================  ===================================  ===================================
power, workload at the typical corner   73.5 mW, of which 56.7 mW in macros  73.6 mW, of which 56.7 mW in macros
static drop at 0.7 V, VDD               1.45% (10.1 mV), limit 3%            1.45% (10.1 mV)
static drop at 0.7 V, VSS               1.49% (10.4 mV), limit 3%            1.49% (10.4 mV)
======================================  ===================================  ===================================

The power and the drop are estimates, because the macros have a typical view
only and their power is the specification's 2.5 mW each.

Views
-----

``make views`` writes the hand-off views of a finished run into
``build/views/magdalena_toa/``, and ``make views VIEW_DESIGN=magdalena_toa_revb``
those of revision B into ``build/views/magdalena_toa_revb/``; ``make signoff``
runs both. It needs the run's ``final.odb`` and
``final.gds`` and the output of its sign-off run, and it stops when any of
them is missing or when the sign-off run read another database or GDS.
In run 30 it took 155 s for the base, with eight OpenROAD
threads.

=====================================  ====================================================================
File                                   Made by
=====================================  ====================================================================
``magdalena_toa.gds``                  the flow's final GDS, copied
``magdalena_toa.lef``                  ``write_abstract_lef -bloat_occupied_layers`` on ``final.odb``
``magdalena_toa.v``                    ``write_verilog`` on ``final.odb``, without supply pins
``magdalena_toa.pg.v``                 ``write_verilog -include_pwr_gnd`` on ``final.odb``
``magdalena_toa.pins.csv``             the signal pins of ``final.odb``: pin, direction, edge, layer,
                                       centre (x_um, y_um), width and height in um
``lib/magdalena_toa_SS.lib``,          ``write_timing_model``, one OpenROAD session for each corner
``_TT.lib``, ``_FF.lib``
``spef/magdalena_toa_SS.spef``,        the sign-off run's parasitics of each corner, copied
``_TT.spef``, ``_FF.spef``
``sdc/magdalena_toa.func.sdc``,        the SDC that the sign-off run wrote for each mode at the slow
``sdc/magdalena_toa.shift.sdc``        corner (``effective.sdc``), copied
``sdc/magdalena_toa.func.model.sdc``   the functional-mode SDC from which the models were written
``reports/timing/MODE/CORNER/*.rpt``   the sign-off run's timing reports of each mode and corner, copied
``reports/ir/VDD.*``, ``VSS.*``        the sign-off run's static drop report, node voltages and branch
                                       currents of each rail, copied
``manifest.txt``                       the list of the files with size, SHA-256 and how each was made,
                                       the database's SHA-256 and the sign-off verdict
=====================================  ====================================================================

The netlists leave out the physical-only cells (fillers, decaps, taps), as
the flow's own final netlist does. The netlist without supply pins equals
that netlist in run 30 for the base and in run 33 for revision B.

The abstract holds every signal pin, the supply pins on the M9 straps, and an
obstruction over the whole outline on each layer that the layout uses, M1 to
M9 and the threshold-voltage implant layers. The monitor keep-out is covered
too, so a top level that places the monitor in it must take the keep-out out
of the obstructions.

Each timing model is written in a session of its own, with only that
corner's Liberty loaded and that corner's parasitics from the sign-off run
read. With several corners in one session the fast model would take the
slow corner's clock-to-output delays, which hides hold misses at the top.
The ASAP7 cell libraries are read at SS, TT and FF, and the macro's single
Liberty view serves every corner.

The models are written from the functional-mode SDC as the flow reads it at
the slow corner (``write_sdc``), with the ``set_driving_cell`` lines removed.
``write_timing_model`` counts an input's driving cell into every arc from
that input, the clock ports included. On run 10's database, keeping the
driving cell made the slow model's clock-to-output arcs 16 ps longer and its
clock latency 13 ps longer (7 and 6 ps at the fast corner). The tool sets
the port delays, output loads and derates aside while it writes a model, so
the arcs hold none of them. The clock-to-output arcs are the late arrival at
their corner, so hold at the top is judged with the FF model.

``scan_en`` and ``scan_mode`` have no arcs, because functional mode holds
them low, and ``rpt_data[63:59]`` have none, because they are constant. The
resets have setup arcs only, since their hold is excluded. The models do not
cover shift mode. Shift timing at the top uses the netlist, the parasitics
and ``sdc/magdalena_toa.shift.sdc``. The sign-off SDCs name the block's own
register pins as references of the port delays, so they serve only in a
session that holds the block's netlist. The kit's extraction rules have one
process corner, so the three parasitics files of a run are the same
extraction. The models' cell area (17,273 um2 for the base in run 30, 17,274 um2 for
revision B in run 33) is the sum of the
cells' Liberty areas and not the outline.

``make views`` checks what it wrote before it moves the folder into place.
The pin table, the abstract, both netlists and each model must name the same
signal pins (189 in runs 24, 30 and 33). The abstract must hold ``VDD`` and ``VSS`` and no
signal pin above M7. Each model must hold setup, hold, clock-to-output and
clock latency arcs, and the models' SDC must hold no ``set_driving_cell``.
The corners are named from slow to fast, and each model's clock-to-output
delay at the smallest load must lie below the slower model's at every output
that has one (85 pins). A model written with the slow corner loaded beside
its own fails this.

The case ``tests/cases/views_faults`` expects eleven failures for either
revision. ``make views`` must stop without a sign-off output, without a
database and with the sign-off report of another database. The check must
reject copies of good views with a model pin renamed, a model's hold arcs
renamed, a signal pin moved to M8, a driving cell added to the models' SDC, a
model's cell renamed, the fast model replaced by the slow one under the fast
library's name, and a timing report removed::

  bash tests/cases/views_faults/run.sh build/views/magdalena_toa
  bash tests/cases/views_faults/run.sh build/views/magdalena_toa_revb \
      build/magdalena_toa_revb build/signoff/magdalena_toa_revb magdalena_toa_revb

On run 10's views the first nine failed as expected, and the unchanged copy
passed. The case with the renamed cell and the revision argument ran on the
base views of the database that run 20 signed off (the same file, by its
SHA-256, in run 16's build folder) and on run 22's revision B views: all ten
faults failed as expected in each, with the revision's file names and the
module's cell name, and each unchanged copy passed. The eleventh fault, the
slow model standing as the fast one, was added after release 1.1 and ran on
run 24's views of both revisions: all eleven failed as expected, with
"clock-to-output not below TT's at 85 of 85 pins", and the unchanged copies
passed, with clock-to-output from 365.6 to 724.9 ps at SS, 268.7 to 540.5 ps
at TT and 214.1 to 434.8 ps at FF for the base.

Port budgets
------------

The block is timed against the budgets below, in both modes at every
corner, and the top level must meet them at the ports. A budget is counted
from the mean arrival of the clock at the block's registers (see Clocks and
resets). An input budget is the time after that clock edge by which the
data must be at the port. An output budget is the time that the top may take
from the port to its capturing register, up to the next edge at the block's
registers. The minimum is zero in every row, so an input must hold until
that edge and an output of the block does not change before it.

================================  ==========  ================  ================
Ports                             Clock       Functional        Shift
================================  ==========  ================  ================
``chest_*`` in and out            core_clk    400 ps            400 ps
``rpt_*`` in and out              core_clk    445 ps            445 ps
``ring_*`` in and out             reg_clk     2.0 ns            2.0 ns
``scan_in[6:0]``, ``scan_out``    core_clk    400 ps            4.0 ns
``scan_in[7]``                    reg_clk     2.0 ns            4.0 ns
================================  ==========  ================  ================

The functional budgets of the two streams and the ring, the clock periods and
the uncertainty are the specification's limits. The scan budgets and the
shift-mode budgets come from the block's constraints and are at least those
of the sign-off configuration. In shift mode the tester drives and strobes
the chains at 40% of the 10 ns period.

The budgets hold with every input driven by a ``BUFx2_ASAP7_75t_R`` and every
output loaded with 4 fF, which stand for a registered port of the
neighbouring block behind some 20 um of wire. A larger load or a weaker
driver must be paid for out of the budget. The resets have no budget at the
ports and no hold requirement. Inside the block, the path from each reset
port to its synchronizers is bounded by one core period (888.8 ps), so that
the release reaches the synchronizers of both domains within that time. The
block is timed with derates of 5% on cells and nets. The macros have a
typical view only, so their delays and their setup and hold checks take 10%,
each pessimistic: the 50 ps setup and hold requirements of the view are
timed as 55 ps.

Run 10 missed the hold check from ``scan_in[3]`` by 17.6 ps at the slow
corner. The flow now repairs every data input against a hold budget 30 ps
tighter than the sign-off's. In run 30 the base's hold slack is positive in
both modes at every corner (+2.2 ps at worst, at the fast corner), and in
run 33 revision B's (+3.3 ps at worst, at the fast corner), so the top need
not make up anything beyond the budgets above.

Paths that start or end at a macro rest on the macro's typical-only view,
so their slack is an estimate. In run 30 the base's worst slack into a macro
input is +443.4 ps for setup at the slow corner and +5.2 ps for hold at the
fast corner, and out of a macro +520.2 ps for setup and +165.4 ps for hold,
against +4.9 ps and +2.2 ps over all paths. In run 33 revision B's are
+443.7 ps and +5.2 ps into a macro and +520.7 ps and +165.8 ps out of one,
against +5.4 ps and +3.3 ps over all paths (``scripts/macro_paths.tcl``,
``runs/macro-check-derate.rst``). No worst path of either revision starts
or ends at a macro.


Revisions
---------

A top level chooses one revision; both hold the module ``magdalena_toa`` with
the same ports, function, scan chains and port budgets. For the top level
they differ in:

- the outline: revision B's die is 12.096 um narrower (219.024 um), and the
  strip east of it belongs to the east neighbour;
- the east pins, which lie on revision B's east edge at x = 218.928 um, at
  the base's y positions and in the base's order;
- the supply pins: revision B has one VDD and one VSS M9 strap fewer at the
  east end; the bump feed points are the same;
- timing inside the block: revision B's worst setup slack at the slow corner
  is +5.4 ps against the base's +4.9 ps, and its hold slack is within 1.4 ps
  of the base's at every corner (runs 33 and 30); the sign-off command's
  mean clock latency of each clock differs by under 1 ps at every corner
  (Revision B chapter, Comparison with the base), while in the clock report above
  the stream registers' mean arrival is 4 ps later (411 against 407 ps) and
  the macros' 2 ps earlier (432 against 434 ps) at the slow corner; revision
  B's port skew is 28.8 ps against the base's 24.3 ps;
- the views, in ``build/views/magdalena_toa_revb/``, named
  ``magdalena_toa_revb.*``.

Under the constraints of ``cc48e51``, which derate the macros' checks,
both revisions are signed off in release 1.3 (run 32, ``09a8fe4``,
``runs/release-1.3.rst``), whose databases are those of run 30 (base) and
run 33 (revision B). Release 1.2 (run 26, ``ebf03d7``) signed off both under
the constraints before ``cc48e51``; under the derate its revision B misses
hold at a macro input by 0.001 ps (run 31). The run index
(``runs/index.rst``) gives the earlier releases.
