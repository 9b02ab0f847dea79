source flow/lib/common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
# files are named by the revision (magdalena_toa_revb for revision B), while
# the cell keeps the module's name, which both revisions share
set view_name $::env(DESIGN)

source $platform_dir/liberty_suppressions.tcl
foreach lef [platform_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    flow_fail "$build_dir/final.odb holds the block [$block getName], not $design"
}

# one corner's model
set model_sdc $view_dir/sdc/$view_name.func.model.sdc
if {$::env(VIEW_STEP) eq "model"} {
    read_spef $signoff_dir/parasitics/$corner.spef
    read_sdc $model_sdc
    write_timing_model -library_name ${view_name}_$corner -cell_name $design $view_dir/lib/${view_name}_$corner.lib
    exit 0
}

# abstract
write_abstract_lef -bloat_occupied_layers $view_dir/$view_name.lef

# netlists without the physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $view_dir/$view_name.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $view_dir/$view_name.pg.v

# pin table, each edge in the order of its pins
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
                set order [list 0 $y]
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set order [list 1 $x]
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set order [list 2 $y]
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
                set order [list 3 $x]
            } else {
                flow_fail "pin [$bterm getName] does not touch the die edge"
            }
            lappend rows [list {*}$order [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$bterm getName] \
                [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $x $y \
                [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]]
        }
    }
}
set handle [open $view_dir/$view_name.pins.csv w]
puts $handle "pin,direction,edge,layer,x_um,y_um,width,height"
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $rows]]] {
    puts $handle [lindex $row 2]
}
close $handle

# models' constraints
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports included, so the functional mode is written out as
# sign-off reads it at the slow corner and the set_driving_cell lines are dropped
read_spef $signoff_dir/parasitics/$corner.spef
set ::clock_tree_built 1
read_constraints func
write_sdc -no_timestamp $build_dir/views.func.sdc
set handle [open $build_dir/views.func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell\s}]
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $model_sdc"
