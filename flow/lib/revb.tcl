# procedures that revision B's repair stage and its design-repair rounds share;
# the caller has sourced clock.tcl and loaded the database

# root and trunk cells of both trees are left to the base: they are marked
# dont_touch, and the count of trunk cells is returned
proc revb_freeze_clock {} {
    set block [ord::get_db_block]
    set frozen 0
    foreach entry [clock_tree_cells $::clock_ports] {
        lassign $entry inst role
        if {$role eq "trunk"} {
            $inst setDoNotTouch true
            incr frozen
        }
    }
    foreach name $::clock_roots {
        if {[set inst [$block findInst $name]] eq "NULL"} {
            flow_fail "no clock root buffer $name"
        }
        $inst setDoNotTouch true
    }
    return $frozen
}

# names of the base's instances, fillers left out
proc revb_base_names {} {
    set base [odb::dbDatabase_create]
    odb::read_db $base build/$::base_design/final.odb
    set names [dict create]
    foreach inst [[[$base getChip] getBlock] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set names [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $base
    return $names
}

# instances of the loaded block that the base does not have
proc revb_added {base_names} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $base_names [$inst getName]]} {
            incr added
        }
    }
    return $added
}

# pins over their slew limit on the loaded parasitics, as STA names them
proc revb_slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -digits 3
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            flow_fail "slew report line not read: $line"
        }
    }
    return $pins
}

# slew repair on the extracted parasitics. repair_design judges the loads it
# splits by its own wire estimate, and on revision B's rerouted result it
# leaves such pins as they are: in run 30's repair stage it found one slew
# violation and changed nothing, while the extracted result had 16 pins over
# the 320 ps limit on two nets that the outline stage had routed again, a
# tie-low net across the core (371 ps) and a scan-enable leaf net (334 ps).
# The loads over the limit move to a new cell at their centre: a tie cell of
# the driver's master where the driver is a tie cell, else a buffer on the net.
# Returns the moves made, one line each, and the nets whose wires the moves
# leave stale
proc revb_repair_slew {buffer_master} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach name [revb_slew_violators] {
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [plain_name $inst_name]]
        }
        if {$inst eq "NULL"} {
            # a flat name whose dividers and brackets the database escapes
            set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            flow_fail "no cell for slew violator $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            flow_fail "no pin for slew violator $name"
        }
        set dnet [$iterm getNet]
        if {$dnet eq "NULL"} {
            flow_fail "slew violator $name has no net"
        }
        dict lappend groups [$dnet getName] $iterm
    }
    set moves {}
    set nets [dict create]
    set count 0
    dict for {net_name iterms} $groups {
        set dnet [$block findNet $net_name]
        set driver NULL
        foreach iterm [$dnet getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        # loads only: a driver pin that is over the limit is left to the report
        set loads {}
        set xs 0
        set ys 0
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                flow_fail "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lappend loads [list $pin $iterm]
            lassign [$inst getLocation] x y
            incr xs $x
            incr ys $y
        }
        if {[llength $loads] == 0} {
            continue
        }
        dict set nets [$dnet getName] $dnet
        set x [expr {$xs / [llength $loads]}]
        set y [expr {$ys / [llength $loads]}]
        incr count
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set master [[$driver getInst] getMaster]
            set tie [odb::dbInst_create $block $master revb_slew_tie_$count]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block revb_slew_tie_net_$count]
            [$tie findITerm [[$driver getMTerm] getName]] connect $new_net
            foreach load $loads {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $new_net
            }
            lappend moves "tie cell revb_slew_tie_$count ([$master getName]) takes [llength $loads] loads of $net_name"
        } else {
            set pins [lmap load $loads {lindex $load 0}]
            insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $buffer_master \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name revb_slew_buf_$count -net_name revb_slew_net_$count
            lappend moves "buffer revb_slew_buf_$count ($buffer_master) takes [llength $loads] loads of $net_name"
        }
    }
    return [list $moves $nets]
}
