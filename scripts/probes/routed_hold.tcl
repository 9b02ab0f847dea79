# hold at the fast corner of a routed base before the repair stage, with the
# extraction that the repair stage read (eco_before.spef): the summary, the
# worst endpoint of run 24 and the 30 worst endpoints of each clock; the
# session is set up as the repair stage sets it up, and no flow file is
# shared, so that the probe changes no stage's key
#   env DESIGN=magdalena_toa BUILD_DIR=FOLDER NUM_THREADS=4 openroad -no_init -threads 4 -exit scripts/probes/routed_hold.tcl
source flow/lib/common.tcl
source flow/stages/corners.tcl
source flow/$design/route.tcl
load_corners 5_route
set_parasitics
set ::clock_tree_built 1
read_constraints func
free_shift_enable
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco_before.spef }
puts [timing_summary]
report_checks -path_delay min -corner fast -to [get_pins u_prof/u_macro/addr_in[1]] -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -format end
