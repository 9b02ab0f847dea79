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
edge moves. The aspect ratio therefore falls from about 1.7 to 1.55 for the
die, and revision B's setup gives the targets check 1.56 for it, with the
same tolerance of 0.03. Revision B keeps the base's limits and has outline
goals of its own (Design review, DR10).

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
changed cells with the others locked, and routes their nets again. It counts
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
order and the pin shapes. The pin shapes of the east pins (``rpt_*``) and of
the supply pins, which are the M9 straps, are excepted. Two goals of its own
bound the die area to the 55% outline (30,278 um2) and the added instances to
3% of the base's instances without filler cells. ``make signoff`` builds revision B after the base and runs the sign-off
command and the project's checks on it, the targets check with revision B's
setup.

Comparison with the base
------------------------

``scripts/compare_revisions.tcl`` compares revision B's final database with
the base's and fails on any item below::

  BASE_DB=build/magdalena_toa/final.odb REVB_DB=build/magdalena_toa_revb/final.odb \
      openroad -no_init -exit scripts/compare_revisions.tcl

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
and core widened by 40 sites, 3.1% new instances) and expects each item to
fail::

  bash tests/cases/revision_compare_faults/run.sh build/magdalena_toa/final.odb \
      build/magdalena_toa_revb/final.odb

Status
------

Revision B has not been built to its GDS. In run 17 the outline cut, the
placement of the strip cells and the first passes of the routing ran on run
15's database, and in run 18 the outline stage stopped on its strap check
until the fix that followed it (``runs/revision-b-trial.rst``). Its timing,
drop, utilization at the end, added instances, wire length, power and clock
figures, the comparison with the base and its views are therefore not
available, and every difference that this note should list beyond the
outline is open.
