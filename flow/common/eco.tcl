# ============================================================================
# eco.tcl    procedures of the slew repair on a routed database
# ============================================================================

# Slew and capacitance misses that the loaded parasitics give
proc eco_electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# eco_freeze BLOCK: each instance's master and each signal net's pins, for
# eco_touched_nets; placed cells are locked, so that detailed placement moves
# only the cells that the repair adds or resizes.
proc eco_freeze {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [eco_net_pins $net]
    }
    return [list $masters $pins]
}

proc eco_unlock {block} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# eco_release_touched BLOCK FROZEN: the wires of every signal net whose pins
# changed, or that reaches a new or resized cell, are destroyed, so that the
# routers route those nets again. Returns their number.
proc eco_release_touched {block frozen} {
    lassign $frozen masters pins
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $touched]
}

# eco_marker_nets REPORT: the signal nets named at the detailed router's
# remaining markers, read from its report; a missing report is an error
proc eco_marker_nets {report} {
    if {![file exists $report]} {
        error "eco: no router report $report"
    }
    set handle [open $report]
    set nets [dict create]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
            if {[regexp {^net:(.+)$} $word -> name] && $name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    close $handle
    return [dict keys $nets]
}

# eco_marker_window_nets REPORT MARGIN: the signal nets, clock nets left
# out, with a pin on a cell within MARGIN um of a marker's box in the
# detailed router's report. Routing only the nets named at a marker again
# left 12 of 22 markers in slice run 12, all in a few tight spots, since
# the neighbours' wires stayed where they had boxed the marker in.
proc eco_marker_window_nets {report margin} {
    if {![file exists $report]} {
        error "eco: no router report $report"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pad [expr {round($margin * $dbu)}]
    set handle [open $report]
    set boxes {}
    while {[gets $handle line] >= 0} {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $dbu) - $pad}] [expr {round($y0 * $dbu) - $pad}] \
                [expr {round($x1 * $dbu) + $pad}] [expr {round($y1 * $dbu) + $pad}]]
        } elseif {[regexp {bbox} $line]} {
            close $handle
            error "eco: unparsed marker line in $report: $line"
        }
    }
    close $handle
    set nets [dict create]
    if {![llength $boxes]} {
        return {}
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach window $boxes {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                dict set nets [$net getName] 1
            }
            break
        }
    }
    return [dict keys $nets]
}

# eco_repair SLEW_MARGIN CAP_MARGIN ?HOLD_MARGIN? ?NETS? ?SETUP_MARGIN?
# ?RESIZES?: the cells of RESIZES ({name master}) given their new masters,
# repair_design on the loaded parasitics, setup repair where SETUP_MARGIN
# (ps) is given, hold repair at the fast corner where HOLD_MARGIN (ps) is
# given, the new and resized cells legalised around the others, locked, and
# the changed nets and NETS routed again globally; the caller sets the
# routing layers first and runs the detailed router after.
proc eco_repair {slew_margin cap_margin {hold_margin ""} {nets {}} {setup_margin ""} {resizes {}}} {
    set block [ord::get_db_block]
    set frozen [eco_freeze $block]
    # allowed as at global routing, or the router stops on GRT-0232
    global_route -start_incremental -allow_congestion
    foreach {name master} $resizes {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {$setup_margin ne ""} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    }
    if {$hold_margin ne ""} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
    }
    # A resized cell must move too, since it may now overlap its neighbours.
    set masters [lindex $frozen 0]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"
            && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    eco_unlock $block
    check_placement
    puts "eco: [eco_release_touched $block $frozen] nets to route again"
    set released 0
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    puts "eco: $released nets at router markers to route again"
    global_connect
    global_route -end_incremental
}
