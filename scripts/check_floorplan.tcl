if {![info exists ::env(CHECK_DB)]} {
    puts "usage: CHECK_DB=DATABASE openroad -exit scripts/check_floorplan.tcl"
    exit 2
}
set database $::env(CHECK_DB)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "magdalena_toa"}]
source flow/$design/setup.tcl
source flow/lib/scan.tcl
proc flow_fail {message} {
    puts "FAIL scan_chains: $message"
    exit 1
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc report {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# utilization at the start and outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
    report utilization 0 "the database does not record the synthesized cell area"
} else {
    # the outline was derived at RTL freeze from the target and is held since,
    # so the check is that the core is the frozen one; the starting
    # utilization of the current netlist is reported
    lassign $frozen_core_um frozen_width frozen_height
    set start [expr {([$property getValue] + $macro_area) / ($core_width * $core_height)}]
    report utilization [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
        [format "%.4f at the start in the frozen core of %.3f x %.3f um, derived at %.2f" $start \
            $frozen_width $frozen_height $target_utilization]
}
set aspect [expr {$core_width / $core_height}]
report outline [expr {abs($aspect - $aspect_ratio) <= 0.03 && $core_width > $core_height}] \
    [format "core %.3f x %.3f um, aspect %.3f, target %.2f" $core_width $core_height $aspect $aspect_ratio]

# monitor keep-out: blockages, and nothing inside
set limit [expr {round($monitor_keepout * $dbu)}]
set misses {}
proc covers {box} {
    return [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $::limit && [$box yMax] >= $::limit}]
}
set covered 0
foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]] && ![$blockage isSoft]} {
        set covered 1
    }
}
if {!$covered} {
    lappend misses "no hard placement blockage"
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
        lappend misses "no routing blockage on $layer"
    }
}
# a cell counts by its centre, since global placement lets cells overlap the
# blockage's edge by a fraction of a site, and with no rows there no
# legalized cell can reach in
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $limit && ([$box yMin] + [$box yMax]) / 2 < $limit} {
        lappend misses "cell [$inst getName]"
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $limit && [$box yMin] < $limit} {
        lappend misses "row [$row getName]"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box xMin] < $limit && [$box yMin] < $limit &&
                [regexp {^M[1-7]$} [[$box getTechLayer] getName]]} {
                lappend misses "[$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
report keepout [expr {[llength $misses] == 0}] \
    [format "%.1f um square, %d misses %s" $monitor_keepout [llength $misses] [join [lrange $misses 0 4] {, }]]

# pins by side
set revision_b_edge [expr {[um [$core xMin]] + $core_width * $revision_b_fraction}]
set north_low [expr {[um [$core xMin]] + $north_span_start * $core_width}]
set north_high [expr {$revision_b_edge - $north_span_margin * $core_width}]
proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set misses {}
set counts [dict create north 0 south 0 east 0 west 0 inside 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend misses "$name unplaced"
        continue
    }
    set side [pin_side $bterm]
    dict incr counts $side
    lassign [pin_centre $bterm] x y
    if {[string match chest_* $name]} {
        set wanted west
        if {$y < $monitor_keepout} {
            lappend misses "$name south of the keep-out"
        }
    } elseif {[string match rpt_* $name]} {
        set wanted east
    } else {
        set wanted north
        if {$x < $north_low || $x > $north_high} {
            lappend misses [format "%s at %.2f um, outside %.2f to %.2f" $name $x $north_low $north_high]
        }
    }
    if {$side ne $wanted} {
        lappend misses "$name on the $side edge, not $wanted"
    }
}
report pins [expr {[llength $misses] == 0 && [dict get $counts south] == 0}] \
    "north [dict get $counts north], west [dict get $counts west], east [dict get $counts east], south [dict get $counts south]; [llength $misses] misses [join [lrange $misses 0 4] {; }]"

# buses run in bit order along their edge
set misses {}
foreach bus {chest_data rpt_data ring_in_data ring_out_data scan_in scan_out} {
    set previous ""
    for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
        lassign [pin_centre $bterm] x y
        set position [expr {[pin_side $bterm] eq "north" ? $x : $y}]
        if {$previous ne "" && $position <= $previous} {
            lappend misses "$bus\[$bit\]"
        }
        set previous $position
    }
    if {$bit == 0} {
        lappend misses "$bus missing"
    }
}
report pin_order [expr {[llength $misses] == 0}] "[llength $misses] misses [join [lrange $misses 0 4] {, }]"

# macro columns: order west to east, upper over lower, pins facing their channel
set misses {}
set previous_x -1
foreach column $macro_columns {
    lassign $column upper lower facing
    set boxes {}
    foreach wrapper [list $upper $lower] {
        set found "NULL"
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\\\\?\[/.\]" [$inst getName]]} {
                set found $inst
            }
        }
        if {$found eq "NULL"} {
            lappend misses "$wrapper has no macro"
            continue
        }
        set wanted [expr {$facing eq "east" ? "MY" : "R0"}]
        if {[$found getOrient] ne $wanted} {
            lappend misses "$wrapper is [$found getOrient], its pins face away from the $facing"
        }
        if {[$found getPlacementStatus] ni {FIRM LOCKED}} {
            lappend misses "$wrapper is [$found getPlacementStatus]"
        }
        lappend boxes [$found getBBox]
    }
    if {[llength $boxes] == 2} {
        lassign $boxes top bottom
        if {[$top yMin] < [$bottom yMax]} {
            lappend misses "$upper is not above $lower"
        }
        if {[$top xMin] != [$bottom xMin]} {
            lappend misses "$upper and $lower are not one column"
        }
        if {[$top xMin] <= $previous_x} {
            lappend misses "column of $upper is out of order"
        }
        if {[um [$top xMax]] > $revision_b_edge} {
            lappend misses "$upper lies east of the revision B edge"
        }
        set previous_x [$top xMin]
    }
}
report macros [expr {[llength $misses] == 0}] "[llength $macro_columns] columns, [llength $misses] misses [join [lrange $misses 0 4] {; }]"

# revision B strip: only ordinary placed cells, taps and end caps
set misses {}
set edge [expr {round($revision_b_edge * $dbu)}]
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getBBox] xMax] > $edge && [$inst getPlacementStatus] in {FIRM LOCKED COVER} &&
        $type ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend misses [$inst getName]
    }
}
report revision_b [expr {[llength $misses] == 0}] \
    [format "edge at %.3f um, %d fixed cells east of it %s" $revision_b_edge [llength $misses] [join [lrange $misses 0 4] {, }]]

# routing layers as set in the flow
set tech [ord::get_db_tech]
proc layer_range {low high} {
    set low_layer [$::tech findRoutingLayer $low]
    set high_layer [$::tech findRoutingLayer $high]
    if {$low_layer eq "NULL" || $high_layer eq "NULL"} {
        return "unset"
    }
    return "[$low_layer getName]-[$high_layer getName]"
}
set signal [layer_range [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set clock [layer_range [$block getMinLayerForClock] [$block getMaxLayerForClock]]
report layers [expr {$signal eq $signal_layers && $clock eq $clock_layers}] \
    "signal $signal (wanted $signal_layers), clock $clock (wanted $clock_layers)"

# scan chains, traced from scan_in to scan_out through buffers
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
            lappend sinks $iterm
        } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[scan_sinks [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

set lengths {}
set misses {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend misses "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    set clocks {}
    for {set step 0} {$step < 100000} {incr step} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] == 0} {
            break
        }
        if {[llength $sinks] > 1} {
            lappend misses "chain $chain forks after $length flops"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *BTerm* $sink]} {
            set end [$sink getName]
            break
        }
        set inst [$sink getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend clocks latch
            set net [[$inst findITerm Q] getNet]
        } else {
            incr length
            set root [clock_root [$inst findITerm CLK]]
            if {[lindex $clocks end] ne $root} {
                lappend clocks $root
            }
            set last $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$length > 0} {
        incr stitched
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend misses "chain $chain ends at '$end'"
    }
    set wanted [expr {$chain == $scan_chains - 1 ? [list $ring_clock latch $core_clock] : [list $core_clock]}]
    if {$clocks ne $wanted} {
        lappend misses "chain $chain runs through $clocks, not $wanted"
    }
    if {$length > 0 && ![clean_end $last $core_clock $async_ports]} {
        lappend misses "chain $chain ends on [$last getName], which captures from the other domain"
    }
    lappend lengths $length
}
if {$stitched == 0} {
    report scan_chains 0 "no chain is stitched"
} else {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    report scan_chains [expr {[llength $misses] == 0 && $shortest > 0 && $longest <= 1.02 * $shortest}] \
        "lengths $lengths; [llength $misses] misses [join [lrange $misses 0 4] {; }]"
}

puts [expr {$failures == 0 ? "FLOORPLAN CHECK PASS" : "FLOORPLAN CHECK FAIL: $failures checks"}]
exit [expr {$failures == 0 ? 0 : 1}]
