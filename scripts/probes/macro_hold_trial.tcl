# trial of a hold margin for the macro input pins alone, on a global-routed
# base: each macro input whose fast-corner hold slack on the global routes is
# under TRIAL_MACRO_HOLD_PS (default 25) gets a BUFx2 at the pin, then the
# cells are legalized, the touched nets routed globally again, and the result
# saved as BUILD_DIR/5_1_grt.odb, from BUILD_DIR/5_1_grt.in.odb; 25 ps is
# the stage's 10 ps margin and the 15 ps that the worst macro input lost to
# routing in run 24 (runs/routed-hold-probe.rst); the session is set up as
# the global-route stage sets it up, without touching a flow file
#   env DESIGN=magdalena_toa BUILD_DIR=FOLDER NUM_THREADS=4 \
#       openroad -no_init -threads 4 -exit scripts/probes/macro_hold_trial.tcl
source flow/lib/common.tcl
source flow/stages/corners.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

set margin [expr {[info exists ::env(TRIAL_MACRO_HOLD_PS)] ? $::env(TRIAL_MACRO_HOLD_PS) : 25}]
load_corners 5_1_grt.in
set_parasitics
set ::clock_tree_built 1
read_constraints func
free_shift_enable
port_hold_budget
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {![grt::have_routes]} {
    flow_fail "5_1_grt.in holds no global routes"
}
estimate_parasitics -global_routing
puts "before\n[timing_summary]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chosen {}
set inputs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        if {[get_property $pin is_clock]} {
            continue
        }
        incr inputs
        # the property is in the constraints' unit of time, ps
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $margin} {
            lappend chosen [list $name $slack [$iterm getBBox]]
        }
    }
}
puts "trial: $inputs macro inputs, [llength $chosen] under $margin ps of hold"

# the placer's grid must stand before insert_buffer legalizes a new cell
detailed_placement
global_route -start_incremental
set count 0
foreach entry [lsort -real -index 1 $chosen] {
    lassign $entry name slack box
    # the pins lie on the macros' west edges: the buffer goes 1 um west of its pin
    set x [expr {[$box xMin] / double($dbu) - 1.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name macro_hold_$count -net_name macro_hold_net_$count
    incr count
}
detailed_placement
check_placed
global_route -end_incremental
estimate_parasitics -global_routing
puts "after $count buffers\n[timing_summary]"
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end
global_connect
save_stage 5_1_grt
