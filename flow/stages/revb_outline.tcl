source flow/lib/common.tcl
source flow/stages/corners.tcl
source flow/lib/eco.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/$::env(DESIGN)/route.tcl

read_corners
read_db build/$base_design/final.odb
set block [ord::get_db_block]
remove_fillers

source flow/$::env(DESIGN)/floorplan.tcl
write_report revb_outline.txt $outline_summary
puts $outline_summary

# the rebuilt grid joins the rails by a cut every 36 nm again, which the
# detailed router cannot carry, so the rail vias are thinned as in the
# base's route stage
set rail_cuts 0
foreach via [$block getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V1" || [$params getNumCutRows] != 1} {
        continue
    }
    set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set step [expr {max(1, round($rail_via_pitch * $dbu) / $pitch)}]
    $params setNumCutCols [expr {([$params getNumCutCols] - 1) / $step + 1}]
    $params setXCutSpacing [expr {$step * $pitch - [$params getXCutSize]}]
    $via setViaParams $params
    incr rail_cuts [$params getNumCutCols]
}
puts "rail vias thinned, $rail_cuts cuts in their definitions"

# straps west of the last mesh pitch keep their places; a grid script newer
# than the base's database can add pieces, which the router then clears
set lost {}
foreach position $straps_before {
    if {$position ni $straps_after} {
        lappend lost $position
    }
}
set added {}
foreach position $straps_after {
    if {$position ni $straps_before} {
        lappend added $position
    }
}
check_result straps_west [expr {[llength $lost] == 0}] \
    "[llength $straps_before] strap positions, [llength $lost] lost or moved, [llength $added] added [join [lrange [concat $lost $added] 0 5] {; }]"

# clock roots and trunk stay where the base placed them
set edge [expr {$core_right - $endcap_width}]
set frozen_clock {}
set east_clock {}
foreach entry [clock_tree_cells $clock_ports] {
    lassign $entry inst role
    if {$role ne "trunk"} {
        continue
    }
    lappend frozen_clock $inst
    if {[[$inst getBBox] xMax] > $edge} {
        lappend east_clock [$inst getName]
    }
}
check_result clock_west [expr {[llength $east_clock] == 0}] \
    "[llength $frozen_clock] root and trunk cells, [llength $east_clock] east of the edge [join $east_clock {, }]"

global_route -start_incremental

# strip cells to just west of the edge
set snapshot [eco_snapshot]
set strip [dict create]
set strip_area 0.0
set fixed_in_strip {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $edge || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        lappend fixed_in_strip [$inst getName]
        continue
    }
    $inst setLocation [expr {$edge - [$box getDX]}] [$box yMin]
    dict set strip [$inst getName] $inst
    set strip_area [expr {$strip_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
check_result strip_cells [expr {[llength $fixed_in_strip] == 0}] \
    "[llength $fixed_in_strip] fixed cells in the strip [join [lrange $fixed_in_strip 0 4] {, }]"

# the legalizer alone packs the strip cells into the last few microns west of
# the edge, to full rows, where the incremental global router then stalls; a
# global placement of the strip cells alone, with every other cell locked,
# first spreads them over the channel
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $strip [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_placement -skip_initial_place -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set locked [eco_legalize $snapshot]

# the strip cells' nets are longer after the move. Two leaf nets of the scan
# enable's tree among them broke the slew limit at sign-off (49 pins at
# 0.47 ns in run 21), after the repair stage had split them with no
# parasitics for the new nets; design repair therefore runs here, on the
# placement's estimate and with the test enables free as in the base's
# placement, before every net is routed again. The clock root and trunk stay
# untouched
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_dont_use $dont_use_cells
foreach inst $frozen_clock {
    $inst setDoNotTouch true
}
foreach name $clock_roots {
    if {[set inst [$block findInst $name]] eq "NULL"} {
        flow_fail "no clock root buffer $name"
    }
    $inst setDoNotTouch true
}
estimate_parasitics -placement
free_shift_enable
unset_case_analysis [get_ports scan_mode]
utl::teeStringBegin
repair_design
set design_log [utl::teeStringEnd]
set_case_analysis 0 [get_ports scan_mode]
set design_moves [regexp -all -inline -line {^\[INFO RSZ-00(?:34|35|36|37|38|39|51)\].*$} $design_log]
set locked [eco_legalize $snapshot]
set moved [eco_changed_cells $snapshot]
global_connect
check_supply
check_grid
check_macros
check_keepout

set displacement 0
set new_cells 0
foreach inst $moved {
    if {![dict exists $snapshot [$inst getName]]} {
        incr new_cells
        continue
    }
    lassign [dict get $snapshot [$inst getName]] master x y
    lassign [$inst getLocation] new_x new_y
    set displacement [expr {max($displacement, abs($new_x - $x) + abs($new_y - $y))}]
}

# every signal net routed again from new global routes: with a seventh of
# the cells moved, the incremental routing of their nets alone stalled at
# some 20,000 violations and stopped on pins without access points (run 17)
set nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
    }
}

lassign [eco_route $nets $build_dir/reports/revb_outline_drc.rpt] rerouted retries violations rounds
save_stage 5_outline

write_report revb_outline.txt "$outline_summary\nstrip_cells [expr {[llength $moved] - $new_cells}]\n\
strip_area_um2 [format %.1f $strip_area]\nlocked_during_legalization $locked\n\
largest_move_um [format %.3f [expr {double($displacement) / $dbu}]]\nnew_cells $new_cells\ndesign_repair [join $design_moves {; }]\nnets_rerouted $rerouted\nrouting_retries $retries\nrounds_at_markers $rounds\ndrc $violations"
check_result outline_drc [expr {$violations == 0}] "$violations violations, markers in $build_dir/reports/revb_outline_drc.rpt"
