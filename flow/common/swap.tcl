# ============================================================================
# swap.tcl    threshold swaps on a routed database
# ============================================================================

# The flavours of a cell share one footprint and one set of pin shapes, so a
# swap moves no cell and changes no wire. These procedures serve the last
# setup, hold and slew repairs of both levels, on the routed wires' extraction.

set swap_faster_flavor {R L L SL}
set swap_slower_flavor {SL L L R}

# swap_flavor INST WAY: INST takes its next faster or slower flavour; returns
# the master it had, or "" where there is none
proc swap_flavor {inst way} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
        return ""
    }
    set table [expr {$way eq "faster" ? $::swap_faster_flavor : $::swap_slower_flavor}]
    if {![dict exists $table $flavor]} {
        return ""
    }
    set cells [get_lib_cells -quiet */$stem[dict get $table $flavor]]
    if {![llength $cells]} {
        return ""
    }
    replace_cell $inst [lindex $cells 0]
    return $master
}

proc swap_restore {inst master} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

# Clock tree cells and clock gates keep their flavour, since the tree's
# balance was built on it.
proc swap_is_clock_cell {inst} {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    return [expr {[regexp {^(clkbuf|clkload|delaybuf|clock_|cts)} $name] || [string match ICG* $master]}]
}

# swap_path_cells PATH_END: the standard cells along a path's data part
proc swap_path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [$pin is_top_level_port]} continue
        if {[swap_is_clock_cell $inst]} continue
        if {[regexp {^(fakeram|rf_slice)} [get_property $inst ref_name]]} continue
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# swap_setup SCENE MARGIN ROUNDS: on each path that misses setup at SCENE by
# less than MARGIN ps, every data cell takes its next faster flavour
proc swap_setup {scene margin rounds} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -scene $scene \
            -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
        if {![llength $ends]} break
        set cells {}
        foreach end $ends {
            foreach inst [swap_path_cells $end] {
                if {[lsearch -exact $cells $inst] < 0} {
                    lappend cells $inst
                }
            }
        }
        set count 0
        foreach inst $cells {
            set before [swap_flavor $inst faster]
            if {$before ne ""} {
                puts "swap setup: [get_full_name $inst] $before -> [get_property $inst ref_name]"
                incr count
            }
        }
        puts "swap setup round $round: [llength $ends] endpoints under ${margin} ps, $count cells swapped"
        incr swapped $count
        if {$count == 0} break
    }
    return $swapped
}

# swap_hold FAST SLOW MARGIN SETUP_MARGIN ROUNDS: on each path that misses hold
# at FAST by less than MARGIN ps, data cells take their next slower flavour,
# one at a time, and each swap that leaves a path through the cell under
# SETUP_MARGIN ps of setup at SLOW is taken back
proc swap_hold {fast slow margin setup_margin rounds} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -scene $fast \
            -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
        if {![llength $ends]} break
        set groups {}
        foreach end $ends {
            # the capture register's own flavour sets its hold time, so it stays
            set capture [[$end pin] instance]
            set cells {}
            foreach inst [swap_path_cells $end] {
                if {$inst ne $capture} {
                    lappend cells $inst
                }
            }
            lappend groups $cells
        }
        set count 0
        foreach cells $groups {
            foreach inst $cells {
                set before [swap_flavor $inst slower]
                if {$before eq ""} continue
                set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
                set ends_through [find_timing_paths -path_delay max -scene $slow -through $output \
                    -group_path_count 1 -endpoint_path_count 1]
                set setup [expr {[llength $ends_through] ? [swap_ps [[lindex $ends_through 0] slack]] : 1e6}]
                if {$setup < $setup_margin} {
                    swap_restore $inst $before
                    continue
                }
                puts [format "swap hold: %s %s -> %s (setup through it %+.1f ps)" \
                    [get_full_name $inst] $before [get_property $inst ref_name] $setup]
                incr count
                break
            }
        }
        puts "swap hold round $round: [llength $ends] endpoints under ${margin} ps, $count cells swapped"
        incr swapped $count
        if {$count == 0} break
    }
    return $swapped
}

# Path slacks come in seconds; -slack_max takes the SDC's unit, ps.
proc swap_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc swap_report {label} {
    foreach scene [sta::scenes] {
        puts [format "%s: %s setup %+.1f ps, hold %+.1f ps" $label $scene \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}
