Revision B
==========

Revision B of ``magdalena_toa`` gives a strip along the east edge of the
block to a neighbouring block. The core becomes narrower, so that the frozen
netlist fills 55% of it at the start instead of 51%, and every other target
of the base holds unchanged. Revision B is an ECO on the base's routed
database (``build/magdalena_toa/final.odb``). The logic, the macros, the clock
root and every west and north pin stay as the base has them. The east pins
move in with the edge and keep their order, and the standard cells that lay
in the strip are placed again west of the new edge.

The base's RTL, constraints and flow scripts are not changed for revision B,
so ``make`` still rebuilds the base's database from them. Revision B is a set
of scripts that run on that database, and it has a sign-off configuration of
its own.

Outline
-------

The core keeps the base's height and its west, south and north edges. Its
width follows from the area of the frozen netlist at 55%. With A the
synthesized standard-cell area plus the area of the ten macros, and H the
base's core height, the core width is A / (0.55 H), rounded up to whole sites
(0.054 um) from the core's west edge. The die's east edge lies 2.16 um east of
the core's, the same margin as on the other edges. The base's floorplan
records the synthesized cell area in the database (``synth_cell_area_um2``),
and the macro area comes from the macros' masters.

=====================================  ======================  ======================================
Figure                                 Base                    Revision B
=====================================  ======================  ======================================
synthesized cell area                  8,790.6 um2             8,790.6 um2 (the same netlist)
macro area (10 x 16.72 x 42 um)        7,022.4 um2             7,022.4 um2
core                                   226.800 x 133.920 um    214.704 x 133.920 um (3,976 sites)
die                                    231.120 x 138.240 um    219.024 x 138.240 um
die area                               31,950 um2              30,278 um2
core east edge                         228.960 um              216.864 um
aspect ratio, die / core               1.67 / 1.69             1.58 / 1.60
starting utilization                   0.5206                  0.5500
=====================================  ======================  ======================================

The areas are those of the netlist of ``ca66bf2`` and later (run 15, run 16,
and the revision B trial of run 17). The base's outline was frozen at RTL
freeze for 51%, and the report-driven change to the refine and chirp taper
products after it raised the base's starting utilization to 52.06%. The new
edge therefore lies 4.4 um east of the line that the base's floorplan keeps
free (51/55 of the core width, 212.465 um), and the strip is 12.1 um wide
instead of 16.5 um.

The height cannot shrink with the width. The macro columns, the west pins and
the north pins are frozen, and they span the base's height, so only the east
edge moves. The aspect ratio therefore falls from 1.67 to 1.58 for the die
and from 1.69 to 1.60 for the core. Revision B's setup gives the targets
check 1.59 for both, with the base's tolerance of 0.03, and holds its core to
the 55% outline of the frozen netlist (214.704 x 133.920 um), as the base's
setup holds the base's core to the outline frozen at RTL freeze. Revision B
keeps the base's limits and has outline goals of its own (Design review,
DR10).

Rows that reach the old east edge are cut at the new one. Every row there
ends in a tap cell used as an end cap, which moves to the new row end in its
orientation, as tapcell places it, and the taps east of the new end caps are
removed. The routing tracks are made again over the new die from the same
origins. The power grid is removed (``pdngen -ripup``) and built again by the
base's grid script, which derives every strap from the core outline, so the
straps west of the edge keep their places and the horizontal ones end at the
new edge. The rail vias are then thinned again to one cut every 1.08 um, as
in the base's route stage.

The modelled bumps are derived from the narrower die by the same rule as the
base's (the floorplan chapter, Bumps). ``scripts/bump_sites.tcl`` run on
revision B's grid gives the base's pattern unchanged: 16 um bumps on a 40 um
checkerboard, six columns by four rows, 12 on each rail, at the same places.
The easternmost column (VSS at x = 214.16 um) lies on a strap 2.7 um west of
the new core edge, so it stays; its pad reaches 3.1 um past the new die edge
over the strip, which the top level shares with the east neighbour. The
points are in ``signoff/magdalena_toa_revb.bumps.toml``, written from the
grid that the outline stage builds, and ``make signoff`` checks them against
revision B's final straps.

Frozen items
------------

=========================  ====================================================  ==================================
Item                       Held by                                               Checked by
=========================  ====================================================  ==================================
logic                      no change but buffers and sizes from timing repair    sign-off ``frozen`` (logic),
                                                                                 ``equiv``
macros                     FIRM, never moved                                     comparison, ``macros``
clock root and trunk       ports untouched; root and trunk buffers locked while  comparison, ``clock_root``
                           the strip cells are placed, and dont_touch during
                           repair
west and north pins        untouched                                             sign-off ``frozen`` (pins),
                                                                                 comparison
east pins                  moved by the die's change in width, with their y,     sign-off ``frozen`` (pin_order),
                           layer and size                                        comparison, ``east_pins``
ports                      untouched                                             sign-off ``frozen`` (ports)
=========================  ====================================================  ==================================

The clock root is the clock ports ``core_clk`` and ``reg_clk`` and the root
buffers ``core_clk_root`` and ``reg_clk_root`` beside them. A trunk buffer is
a clock buffer that drives another clock buffer. The leaf buffers are
ordinary standard cells here, and those in the strip move with their
registers.

The ECO
-------

=============  ==================  ==================================================================
Stage          Database            Does
=============  ==================  ==================================================================
``outline``    ``5_outline``       outline cut, rows, end caps and taps, tracks, east pins, power
                                   grid; strip cells placed west of the edge; their nets routed again
``eco``        ``5_eco``           timing repair on the extracted database, and routing of what it
                                   changed
``finish``     ``final``           the base's finish stage: fillers, final checks, ``final.odb``,
                                   ``final.def``, ``final.v``, ``final.spef``
``gds``        ``final.gds``       the base's GDS stream
=============  ==================  ==================================================================

``make revb`` runs the stages in ``build/magdalena_toa_revb`` after the base's
finish stage. Each stage is keyed like the base's, and the base's finish key
heads the chain, so that a new base database rebuilds revision B. The finish
and GDS stages are the base's scripts, run with ``DESIGN`` set to
``magdalena_toa_revb``.

The outline stage reads the base's final database and removes the filler
cells. After the outline cut it moves every standard cell that reaches east
of the new end caps to just west of them, at its own row. Every other cell is
locked while a global placement of the strip cells alone spreads them over
the channel between the easternmost macro column and the edge, and the
legalizer then places them with the same cells locked. The legalizer alone
would pack the strip cells into the last few microns west of the edge. With
about 5,600 cells moved, the incremental routing of the moved cells' nets
alone stalled near 20,000 violations and stopped again and again on pins
without access points (run 17), so every signal net loses its wires and is
routed again from new global routes, with the routed repair stage's reroute
at the router's markers. The stage fails on a
macro, a fixed cell, a clock root or a trunk buffer in the strip, on an open
supply, on a strap west of the edge that moved, and on any router violation.

The eco stage extracts the routed database in a session of its own, repairs
it with ``repair_design`` and setup and hold repair at both corners against
that extraction (5 ps margins, as in the base's repair stage), legalizes the
changed cells with the others locked, and routes their nets again. Before
that routing it takes the clock tree's non-default rule (double spacing) off
the 110 nets that carry it. Read back from the outline stage's database, the
router flagged those nets' pins beside the rails, 294 of 303 markers, and
cleared none of them in twelve passes (run 19); without the rule the same
routing converged in four passes (run 21). The wires keep the spacing they
were routed with, and only the nets routed again in this stage (12 in run
21) get the technology's default rule. A buffer that design repair adds has
no parasitics until it is routed, so the stage then repairs design rules
again on the extracted routed result, legalizes, routes and extracts what
that changed, and repeats until a round changes nothing, in at most three
rounds (one in run 22). Each round is an OpenROAD session of its own
(``flow/stages/revb_design.tcl``) that reads the stage's database and
extraction from disk. Run in the repair session itself, as its second
incremental global route, the round stopped with ``RSZ-0074`` ("found route
to 1 pins, expected 2") in run 30, on a net whose cells the stage had
neither moved nor resized; the same round on the same database in a
session of its own ran to its end. ``repair_design`` judges the loads that
it splits by its own wire estimate, and on run 30's database it reported
one slew violation and changed nothing, while the extraction had 16 pins
over the 320 ps limit on two nets that the outline stage had routed again: a
tie-low net across the core (371 ps at five buffers on the east edge; 155 ps
in the base) and a scan-enable leaf net (334 ps; 234 ps in the base). Each
round therefore also moves the loads that are over the limit on the
extraction to a new cell at their centre: a tie cell of the driver's master
where a tie cell drives the net, else a
``BUFx16f`` buffer on the net. The outline stage also runs design repair on
the placement's estimate before the routing, with the test enables free as
in the base's placement; it found nothing in run 22. It counts
the instances that the base's database does not hold, filler cells left out,
and fails when they exceed 3% of the base's instances without filler cells.
The goal in the sign-off configuration is taken of run 16's base, which
holds 83,918 instances without filler cells, so at most 2,517 may be added.

Sign-off
--------

``signoff/magdalena_toa_revb.toml`` includes the base's limits and the bump
sites of revision B, and has the base's modes, ports, allowed structures and
crossings. Its synthesized netlist is the base's. Its ``[frozen]`` table
starts from the base's final database and keeps the logic, the ports, the pin
order and the pin shapes. Only the east pins' shapes (``rpt_*``) are
excepted; the frozen check found no change in the supply pins, the M9
straps, in run 21, so they are not excepted. Two goals of its own
bound the die area to the 55% outline (30,278 um2) and the added instances to
3% of the base's instances without filler cells. ``make signoff`` builds revision B after the base and runs the sign-off
command and the project's checks on it, the targets check with revision B's
setup.

Comparison with the base
------------------------

``scripts/compare_revisions.tcl`` compares revision B's final database with
the base's and fails on any item below::

  DESIGN=magdalena_toa_revb BASE_DB=build/magdalena_toa/final.odb \
      REVB_DB=build/magdalena_toa_revb/final.odb openroad -no_init -exit scripts/compare_revisions.tcl

``DESIGN`` names the revision whose flow settings (the clock root list among
them) the script reads, and must be given where a caller, such as ``make``,
exports the base's name.

===================  ==========================================================================
Item                 Fails when
===================  ==========================================================================
``macros``           a macro is missing, moved or turned
``west_north_pins``  a west or north pin is missing or its shape differs
``clock_root``       a clock port moved, or a root or trunk buffer is missing, moved, turned or
                     resized
``east_pins``        an east pin is off the new east edge, its shape is not the base's moved by
                     the change in die width, or the pins are out of the base's order
``utilization``      the core width differs by a site or more from the width of 55% at the
                     base's height, or the core's height, west edge or east margin differ from
                     the base's
``added_instances``  more instances than 3% of the base's, filler cells left out, are new
===================  ==========================================================================

``tests/cases/revision_compare_faults`` plants one fault at a time in a copy of
revision B's database (a macro moved by one grid step, a north pin moved by one
pitch, the core root buffer moved by four sites, two east pins swapped, the die
and core widened by 40 sites, and new instances numbering 3.1% of revision B's
instances with fillers, 12,502 in run 21) and expects each item to fail::

  bash tests/cases/revision_compare_faults/run.sh build/magdalena_toa/final.odb \
      build/magdalena_toa_revb/final.odb

On run 24's two final databases, with the case and ``make signoff`` passing
``DESIGN=magdalena_toa_revb`` to the comparison (``a6ad7db``), each of the six
faults failed its item, and the unchanged databases passed all six.

Status
------

Under the constraints of ``cc48e51``, which time the macros' setup and hold
checks with their 10% derate, revision B is signed off in release 1.3:
run 32, ``SIGNOFF_RECORD=1 make signoff`` of ``09a8fe4`` on a clean
checkout with an empty build folder, passed all 20 steps, the comparison
with the base among them, and built run 33's database of revision B byte
for byte (``runs/release-1.3.rst``). Run 33 was ``make
revb`` of ``09a8fe4`` on run 30's base, in run 30's build folder, then the
sign-off command (SIGNOFF PASS) and the project's checks on revision B,
which all passed (``runs/macro-check-derate.rst``). Its worst setup slack is
+5.4 ps at the slow corner and its worst hold slack +3.3 ps at the fast
corner. Release 1.2 (run 26, ``ebf03d7``, ``runs/release-1.2.rst``) signed
off revision B under the constraints before ``cc48e51``; under the derate its
revision B misses hold at a macro input by 0.001 ps (run 31). The run
records (``runs/index.rst``) give the earlier runs, among them run 30, whose
revision B stopped in the repair stage with an OpenROAD error
(``RSZ-0074``) that the design-repair sessions of ``09a8fe4`` cure. The
pending list holds no revision B row.

The run records of revision B (``runs/revision-b.rst`` and the release
records) give the runs that took it to its first sign-off.

The figures in which revision B differs from the base, printed by
``scripts/revision_figures.py`` from run 30 (base) and run 33 (revision B on
run 30's base), under the constraints of ``cc48e51``. Setup TNS is the sum
of the negative slacks over the endpoints of the sign-off run's timing
table; the clock report's skew is the spread of the arrivals at the
registers from the root::

  ====================================================  ====================  ================================  ============
  Figure                                                Base                  Revision B                        Change
  ====================================================  ====================  ================================  ============
  sign-off verdict                                      PASS                  PASS
  setup WNS, func, SS                                   4.9 ps                5.4 ps                            +0.5 ps
  setup TNS, func, SS                                   0.0 ps                0.0 ps                            +0.0 ps
  setup WNS, func, TT                                   137.0 ps              140.3 ps                          +3.2 ps
  setup TNS, func, TT                                   0.0 ps                0.0 ps                            +0.0 ps
  setup WNS, func, FF                                   200.1 ps              201.7 ps                          +1.6 ps
  setup TNS, func, FF                                   0.0 ps                0.0 ps                            +0.0 ps
  setup WNS, shift, SS                                  421.6 ps              420.9 ps                          -0.7 ps
  setup TNS, shift, SS                                  0.0 ps                0.0 ps                            +0.0 ps
  setup WNS, shift, TT                                  579.0 ps              579.3 ps                          +0.4 ps
  setup TNS, shift, TT                                  0.0 ps                0.0 ps                            +0.0 ps
  setup WNS, shift, FF                                  661.8 ps              661.9 ps                          +0.1 ps
  setup TNS, shift, FF                                  0.0 ps                0.0 ps                            +0.0 ps
  hold WNS, func, SS                                    24.3 ps               22.9 ps                           -1.4 ps
  hold WNS, func, TT                                    12.1 ps               13.0 ps                           +0.9 ps
  hold WNS, func, FF                                    2.2 ps                3.3 ps                            +1.0 ps
  hold WNS, shift, SS                                   24.3 ps               22.9 ps                           -1.4 ps
  hold WNS, shift, TT                                   12.1 ps               13.0 ps                           +0.9 ps
  hold WNS, shift, FF                                   2.2 ps                3.3 ps                            +1.0 ps
  static drop, VDD                                      1.45% (10.1 mV)       1.45% (10.1 mV)                   +0.00 points
  static drop, VSS                                      1.49% (10.4 mV)       1.49% (10.4 mV)                   +0.00 points
  die                                                   231.120 x 138.240 um  219.024 x 138.240 um
  die area                                              31,950 um2            30,278 um2                        -1,672 um2
  core                                                  226.800 x 133.920 um  214.704 x 133.920 um
  aspect ratio, die                                     1.672                 1.584                             -0.088
  aspect ratio, core                                    1.694                 1.603                             -0.090
  utilization at the start                              52.06%                55.00%                            +2.94 points
  utilization at the end                                57.70%                60.95%                            +3.24 points
  placed standard cells                                 80,622                80,628                            +6
  standard-cell area                                    10,400.9 um2          10,401.6 um2                      +0.7 um2
  instances added to the base's                                               6 of at most 2525 (3% of 84,172)
  wire length                                           387,735 um            408,680 um                        +20,946 um
  vias                                                  755,569               778,227                           +22,658
  power, workload, typical corner                       73.50 mW              73.56 mW                          +0.06 mW
  leakage power                                         1.545 mW              1.545 mW                          +0.000 mW
  clock skew at the registers (sign-off)                73.2 ps               71.6 ps                           -1.6 ps
  port skew (sign-off)                                  24.3 ps               28.8 ps                           +4.5 ps
  clock slew (sign-off)                                 34.9 ps               40.1 ps                           +5.3 ps
  mean clock latency, core_clk, SS                      372.7 ps              372.9 ps                          +0.2 ps
  mean clock latency, reg_clk, SS                       247.1 ps              247.6 ps                          +0.5 ps
  mean clock latency, core_clk, TT                      281.3 ps              281.3 ps                          -0.0 ps
  mean clock latency, reg_clk, TT                       184.9 ps              185.3 ps                          +0.4 ps
  mean clock latency, core_clk, FF                      229.4 ps              229.3 ps                          -0.2 ps
  mean clock latency, reg_clk, FF                       149.9 ps              150.3 ps                          +0.4 ps
  skew at the registers, core_clk, fast (clock report)  61.3 ps               59.6 ps                           -1.7 ps
  skew at the registers, reg_clk, fast (clock report)   20.6 ps               19.8 ps                           -0.8 ps
  skew at the registers, core_clk, slow (clock report)  74.8 ps               73.1 ps                           -1.7 ps
  skew at the registers, reg_clk, slow (clock report)   25.8 ps               25.0 ps                           -0.8 ps
  ====================================================  ====================  ================================  ============

Revision B's worst setup slack (+5.4 ps at the slow corner) is 0.5 ps above
the base's. The full reroute of the narrower core left it at -31.4 ps on
the repair stage's extraction, at 46 endpoints, and the stage took that
back by 14 resizings (11 of them threshold swaps) to its 5 ps
margin. Wire length rose by 5.4% with that reroute. The drop is the base's
within 0.01 points, since the grid west of the edge and the bumps are
unchanged. Six instances were added: four buffers of the repair stage's
hold repair (named ``hold*``; its log reports three hold buffers), and the
tie cell and slew buffer of its design-repair round.
