source flow/lib/common.tcl
source flow/stages/corners.tcl
source flow/lib/eco.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/$::env(DESIGN)/route.tcl
source flow/lib/revb.tcl

load_corners 5_outline
set_parasitics
set ::clock_tree_built 1
read_constraints func
free_shift_enable
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set frozen_clock [revb_freeze_clock]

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
set base_names [revb_base_names]
set added [revb_added $base_names]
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
# and extracted, until it changes nothing, in at most three rounds. Each round
# is a session of its own that reads the database from disk: a second
# incremental global route in this session stopped repair_design with
# RSZ-0074 ("found route to 1 pins, expected 2") in run 30, on a net whose
# cells the stage had neither moved nor resized, while the first, on a
# database read from disk, has never failed
set design_rounds 0
set design_moves {}
set round_file $build_dir/reports/revb_design_round.txt
set round 0
while {1} {
    incr round
    file delete $round_file
    if {[catch {exec env REVB_DESIGN_ROUND=$round \
            openroad -no_init -threads $::env(NUM_THREADS) -exit flow/stages/revb_design.tcl >@stdout 2>@stderr} message]} {
        flow_fail "design repair round $round on the routed result: $message"
    }
    if {![file exists $round_file]} {
        flow_fail "design repair round $round wrote no $round_file"
    }
    set handle [open $round_file]
    set result [read $handle]
    close $handle
    foreach key {changed moves rerouted retries violations marks added after} {
        if {![dict exists $result $key]} {
            flow_fail "design repair round $round: no $key in $round_file"
        }
    }
    set added [dict get $result added]
    set after [dict get $result after]
    if {[dict get $result changed] == 0} {
        break
    }
    incr design_rounds
    lappend design_moves {*}[dict get $result moves]
    incr rerouted [dict get $result rerouted]
    incr retries [dict get $result retries]
    incr rounds [dict get $result marks]
    set violations [dict get $result violations]
    if {$violations != 0} {
        break
    }
}
set instance_summary "base_instances [dict size $base_names]\nadded_instances $added\nadded_allowed $allowed"
check_result added_instances_final [expr {$added <= $allowed}] \
    "$added added to the base's [dict size $base_names] instances without fillers, at most $allowed"

puts $after
set moves [regexp -all -inline -line {^\[INFO RSZ-00(?:32|38|45|51)\].*$} $repair_log]
write_report revb_eco.txt "cells changed [llength $changed], locked during legalization $locked\n\
root and trunk cells kept $frozen_clock\nnon-default rule taken off $ndr_nets nets\n$instance_summary\n[join $moves \n]\n\
design repair rounds on the routed result $design_rounds\n[join $design_moves \n]\n\
nets rerouted $rerouted\nrouting retries $retries\nrounds at the markers $rounds\ndrc $violations\nbefore, extracted\n$before\nafter, extracted\n$after"
check_result eco_drc [expr {$violations == 0}] "$violations violations, markers in $build_dir/reports/revb_eco_drc.rpt"
