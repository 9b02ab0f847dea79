# one design-repair round of revision B's repair stage on the routed and
# extracted result, in a session of its own that reads the stage's database
# from disk; started by revb_eco.tcl with REVB_DESIGN_ROUND set, it writes
# what the round did to reports/revb_design_round.txt for that stage
source flow/lib/common.tcl
source flow/stages/corners.tcl
source flow/lib/eco.tcl
source flow/$::env(DESIGN)/clock.tcl
source flow/$::env(DESIGN)/route.tcl
source flow/lib/revb.tcl

set round $::env(REVB_DESIGN_ROUND)
# the master that takes a net's loads over the slew limit, as in the trees
set slew_buffer BUFx16f_ASAP7_75t_R
load_corners 5_eco
set_parasitics
set ::clock_tree_built 1
read_constraints func
free_shift_enable
set_dont_use $dont_use_cells
revb_freeze_clock
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/revb_after.spef
}

set snapshot [eco_snapshot]
global_route -start_incremental
utl::teeStringBegin
repair_design
set design_log [utl::teeStringEnd]
set moves [regexp -all -inline -line {^\[INFO RSZ-00(?:34|35|38|39|51)\].*$} $design_log]
lassign [revb_repair_slew $slew_buffer] slew_moves stale_nets
lappend moves {*}$slew_moves
set changed [eco_changed_cells $snapshot]
lassign {0 0 0 0} rerouted retries violations marks
if {[llength $changed] == 0} {
    global_route -end_incremental
} else {
    # three rounds with changes are allowed; a fourth is a failure
    if {$round > 3} {
        flow_fail "design repair still changes [llength $changed] cells after [expr {$round - 1}] rounds on the routed result"
    }
    eco_legalize $snapshot
    set changed [eco_changed_cells $snapshot]
    set nets [dict merge [eco_nets_of $changed] $stale_nets]
    lassign [eco_route $nets $build_dir/reports/revb_eco_drc.rpt] rerouted retries violations marks
    global_connect
    save_stage 5_eco
    eco_extract 5_eco $build_dir/revb_after.spef
}

set after [timing_summary]
set added [revb_added [revb_base_names]]
set handle [open $build_dir/reports/revb_design_round.txt w]
puts $handle [list changed [llength $changed] moves $moves rerouted $rerouted retries $retries \
    violations $violations marks $marks added $added after $after]
close $handle
puts "design repair round $round: [llength $changed] cells changed, $rerouted nets rerouted, drc $violations"
