# usage: openroad -no_init -exit scripts/macro_paths.tcl, from the project root
#   CHECK_DB             routed database (default build/magdalena_toa/final.odb)
#   MACRO_SPEF           parasitics to read (default: extracted here, as clock_report.tcl does)
#   MACRO_CHECK_DERATE   1 (default) times the macros' checks as the constraints do;
#                        0 sets their check derate back to 1.0, to show what it costs
# Worst setup and hold slack of the paths that end at a macro input or start
# at a macro, beside the worst of all paths, in each mode and corner. Each
# corner is timed in a session of its own with only its Liberty loaded.

foreach {name value} {DESIGN magdalena_toa NUM_THREADS 8} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build/$::env(DESIGN)
}
source flow/lib/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set check_derate [expr {[info exists ::env(MACRO_CHECK_DERATE)] ? $::env(MACRO_CHECK_DERATE) : 1}]
set modes {func shift}
set corners {SS TT FF}
set groups {to_macro from_macro all}

proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc path_figure {path} {
    if {$path eq {}} {
        return "- - -"
    }
    # slack comes in the constraints' unit, ps
    return [format "%.2f %s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# one mode and corner
if {[info exists ::env(MACRO_CORNER)]} {
    set corner $::env(MACRO_CORNER)
    set mode $::env(MACRO_MODE)
    source $platform_dir/liberty_suppressions.tcl
    foreach lef [platform_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_constraints $mode
    if {!$check_derate} {
        set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeram_256x64]
        set_timing_derate -late 1.0 -cell_check [get_lib_cells */fakeram_256x64]
    }
    read_spef $::env(MACRO_SPEF)

    # the tree builder's dummy loads drive no net, and are the only drivers
    # that the parasitics may leave out
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "ANNOTATION FAIL: unparsed report\n$annotation"
        exit 1
    }
    set loaded {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
            [llength [get_ports -quiet -of_objects $net]] > 0} {
            lappend loaded $name
        }
    }
    if {$partial != 0 || [llength $loaded] > 0} {
        puts "ANNOTATION FAIL: $partial partly annotated drivers, [llength $loaded] unannotated drivers with loads or\
            unknown: [lrange $loaded 0 9]"
        exit 1
    }
    puts "ANNOTATION $count drivers without parasitics, none with a load"

    set macros [get_cells -filter "ref_name =~ fakeram*"]
    set inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]
    puts "MACROS [llength $macros] [llength $inputs]"
    foreach {check delay} {setup max hold min} {
        puts "FIGURE $check to_macro [path_figure [worst_path -to $inputs -path_delay $delay]]"
        puts "FIGURE $check from_macro [path_figure [worst_path -from $macros -path_delay $delay]]"
        puts "FIGURE $check all [path_figure [worst_path -path_delay $delay]]"
    }

    # the worst hold and setup path into a macro, in full
    foreach delay {min max} {
        set path [worst_path -to $inputs -path_delay $delay]
        if {$path ne {}} {
            report_checks -to [get_property $path endpoint] -path_delay $delay -format full -digits 2
        }
    }
    exit 0
}

if {![file exists $database]} {
    puts "MACRO PATHS FAIL: no database $database"
    exit 1
}

if {[info exists ::env(MACRO_SPEF)]} {
    set spef $::env(MACRO_SPEF)
    if {![file exists $spef]} {
        puts "MACRO PATHS FAIL: no parasitics $spef"
        exit 1
    }
} else {
    set spef [file rootname $database].macro_paths.spef
    foreach lef [platform_lefs] {
        read_lef $lef
    }
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
set ::env(MACRO_SPEF) $spef

set failures {}
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set ::env(MACRO_MODE) $mode
        set ::env(MACRO_CORNER) $corner
        set failed [catch {exec openroad -no_init -threads $::env(NUM_THREADS) -exit [info script] 2>@1} output]
        set found {}
        set requirement {}
        foreach line [split $output \n] {
            if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+library (setup|hold) time} $line -> value check]} {
                lappend requirement "$check [format %.2f [expr {abs($value)}]] ps"
            }
            if {![string match "FIGURE *" $line]} {
                continue
            }
            lassign $line - check group slack start end
            if {$group ni $groups || ![string is double -strict $slack]} {
                lappend failures "$mode $corner: unparsed figure '$line'"
                continue
            }
            dict set found $check $group [list $slack $start $end]
        }
        if {$failed || [dict size $found] != 2 || [dict size [dict get $found setup]] != 3 ||
            [dict size [dict get $found hold]] != 3 || [llength $requirement] != 2} {
            lappend failures "$mode $corner: session [expr {$failed ? "failed" : "ended"}] with\
                [dict size $found] checks and [llength $requirement] macro check lines"
            puts [join [lrange [split $output \n] end-20 end] \n]
            continue
        }
        lappend rows [list $mode $corner $found $requirement]
        if {$mode eq "func" && $corner eq "FF"} {
            puts $output
        }
    }
}
unset ::env(MACRO_MODE) ::env(MACRO_CORNER)

puts "macro check derate [expr {$check_derate ? "as constrained" : "set back to 1.0"}], $database, $spef"
puts [format "%-6s %-6s %10s %10s %10s %10s %10s %10s  %s" mode corner to_setup to_hold from_setup from_hold \
    all_setup all_hold "macro requirement on the worst paths in"]
foreach row $rows {
    lassign $row mode corner found requirement
    set figures {}
    foreach group $groups {
        foreach check {setup hold} {
            dict set figures $group $check [lindex [dict get $found $check $group] 0]
        }
    }
    puts [format "%-6s %-6s %10s %10s %10s %10s %10s %10s  %s" $mode $corner \
        [dict get $figures to_macro setup] [dict get $figures to_macro hold] \
        [dict get $figures from_macro setup] [dict get $figures from_macro hold] \
        [dict get $figures all setup] [dict get $figures all hold] [join $requirement ", "]]
}
foreach row $rows {
    lassign $row mode corner found
    foreach check {setup hold} {
        foreach group {to_macro from_macro} {
            lassign [dict get $found $check $group] slack start end
            puts "worst $check/$mode/$corner $group $slack ps, $start to $end"
        }
    }
}

if {[llength $failures] > 0} {
    puts "MACRO PATHS FAIL:\n[join $failures \n]"
    exit 1
}
puts "MACRO PATHS DONE: [llength $rows] modes and corners"
exit 0
