source flow/lib/common.tcl
source flow/stages/corners.tcl
source flow/lib/eco.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/$::env(DESIGN)/route.tcl

load_corners 5_outline
set_parasitics
set ::clock_tree_built 1
read_constraints func
free_shift_enable
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# root and trunk cells of both trees are left to the base
set frozen_clock 0
foreach entry [clock_tree_cells $clock_ports] {
    lassign $entry inst role
    if {$role eq "trunk"} {
        $inst setDoNotTouch true
        incr frozen_clock
    }
}
foreach name $clock_roots {
    if {[set inst [$block findInst $name]] eq "NULL"} {
        flow_fail "no clock root buffer $name"
    }
    $inst setDoNotTouch true
}

eco_extract 5_outline $build_dir/revb_before.spef
set before [timing_summary]
puts $before

set snapshot [eco_snapshot]
global_route -start_incremental

utl::teeStringBegin
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence $eco_setup_moves
repair_timing -hold -hold_margin $eco_hold_margin
set repair_log [utl::teeStringEnd]
set locked [eco_legalize $snapshot]
set changed [eco_changed_cells $snapshot]

# instances added since the base, fillers left out on both sides
set base [odb::dbDatabase_create]
odb::read_db $base build/$base_design/final.odb
set base_names [dict create]
foreach inst [[[$base getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set base_names [$inst getName] 1
    }
}
odb::dbDatabase_destroy $base
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        incr added
    }
}
set allowed [expr {int(floor($added_instance_share * [dict size $base_names]))}]
set instance_summary "base_instances [dict size $base_names]\nadded_instances $added\nadded_allowed $allowed"
check_result added_instances [expr {$added <= $allowed}] \
    "$added added to the base's [dict size $base_names] instances without fillers, at most $allowed"

# read back from the outline stage's database, the detailed router flags the
# pins of the clock nets that carry the tree's non-default rule (double
# spacing) where they meet the rails, and clears none of them: 294 of 303
# markers stood through 12 passes in run 19, while the same wires had routed
# clean in the outline stage. The rule is taken off every net before the
# repair's routing; the wires keep the spacing they were routed with, and the
# nets routed again here get the technology's default rule
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "non-default rule taken off $ndr_nets nets"

lassign [eco_route [eco_nets_of $changed] $build_dir/reports/revb_eco_drc.rpt] rerouted retries violations rounds
global_connect
save_stage 5_eco

eco_extract 5_eco $build_dir/revb_after.spef

# a buffer that repair_design adds has no parasitics until it is routed: in
# run 21 the two scan-enable leaf nets that it had split broke the slew limit
# once routed (49 pins at up to 0.47 ns at sign-off). Design repair therefore
# runs again on the extracted result, and its changes are legalized, routed
# and extracted, until it changes nothing, in at most three rounds
set design_rounds 0
set design_moves {}
while {1} {
    set round_snapshot [eco_snapshot]
    global_route -start_incremental
    utl::teeStringBegin
    repair_design
    set design_log [utl::teeStringEnd]
    set round_changed [eco_changed_cells $round_snapshot]
    if {[llength $round_changed] == 0} {
        global_route -end_incremental
        break
    }
    if {$design_rounds >= 3} {
        flow_fail "design repair still changes [llength $round_changed] cells after $design_rounds rounds on the routed result"
    }
    incr design_rounds
    lappend design_moves {*}[regexp -all -inline -line {^\[INFO RSZ-00(?:34|35|38|39|51)\].*$} $design_log]
    eco_legalize $round_snapshot
    set round_changed [eco_changed_cells $round_snapshot]
    lassign [eco_route [eco_nets_of $round_changed] $build_dir/reports/revb_eco_drc.rpt] \
        round_rerouted round_retries violations round_marks
    incr rerouted $round_rerouted
    incr retries $round_retries
    incr rounds $round_marks
    global_connect
    save_stage 5_eco
    eco_extract 5_eco $build_dir/revb_after.spef
    if {$violations != 0} {
        break
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        incr added
    }
}
set instance_summary "base_instances [dict size $base_names]\nadded_instances $added\nadded_allowed $allowed"
check_result added_instances_final [expr {$added <= $allowed}] \
    "$added added to the base's [dict size $base_names] instances without fillers, at most $allowed"

set after [timing_summary]
puts $after
set moves [regexp -all -inline -line {^\[INFO RSZ-00(?:32|38|45|51)\].*$} $repair_log]
write_report revb_eco.txt "cells changed [llength $changed], locked during legalization $locked\n\
root and trunk cells kept $frozen_clock\nnon-default rule taken off $ndr_nets nets\n$instance_summary\n[join $moves \n]\n\
design repair rounds on the routed result $design_rounds\n[join $design_moves \n]\n\
nets rerouted $rerouted\nrouting retries $retries\nrounds at the markers $rounds\ndrc $violations\nbefore, extracted\n$before\nafter, extracted\n$after"
check_result eco_drc [expr {$violations == 0}] "$violations violations, markers in $build_dir/reports/revb_eco_drc.rpt"
