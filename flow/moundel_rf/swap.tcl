# ============================================================================
# swap.tcl    last repairs on the routed top by threshold swaps
# ============================================================================

# The flow's extraction of the routed wires gives the same slews as
# sign-off's: top run 22 read 341.2 ps at place2694/Y in both. On those
# wires, each cell that drives a pin over its slew limit, a slice's input
# pins included, takes the next faster threshold flavour of the same cell
# (R to L, L to SL). The flavours share one footprint and one set of pin
# shapes, so no cell moves and no wire changes, and this stage needs no
# placement and no routing. Pins that the swaps leave over their limit are
# listed; sign-off judges them.

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/final.tcl
source [file dirname [info script]]/../common/swap.tcl

# Pins within this share of their limit count as misses too, since the
# final stage extracts again on the filled database.
set swap_slew_margin 0.03
# the specification's slew limit, which the kit's Liberty also gives every
# pin of its cells (default_max_transition)
set swap_slew_limit  320.0
set swap_rounds      3
# Setup is repaired to release 1.0's margin at SS and hold to this margin at
# FF; a hold swap that leaves a path through the cell under the setup
# margin is taken back.
set swap_setup_margin 66
set swap_hold_margin  6

read_stage 5_2_detail_route
puts "swap: [rename_clashing_nets [ord::get_db_block]] nets renamed"

set log $build/logs/5_3_swap_extract.log
if {[catch {exec openroad -no_init -no_splash -threads [thread_count] -exit \
        [file dirname [info script]]/eco_extract.tcl >& $log} message]} {
    error "swap: extraction failed, see $log: $message"
}
set ::clock_tree_built 1
read_constraints
set_parasitics
foreach corner $stage_corners {
    read_spef -corner $corner $build/5_3_swap.spef
}
read_constraints_on_parasitics

# The slice views give each input pin its own max_transition (250 ps on
# data and control, 100 ps at the clock pin), which the kit's default does
# not cover.
set slice_slew_limit [dict create]
set handle [open $slice_lib(slow)]
foreach {match pin limit} [regexp -all -inline \
    {pin\("([^"]+)"\)\s*\{\s*direction : input;\s*max_transition : ([0-9.]+)} [read $handle]] {
    dict set slice_slew_limit $pin $limit
}
close $handle

# swap_misses MARGIN: {pin slew limit} of each pin of a standard cell or a
# slice whose slew at any loaded corner passes (1 - MARGIN) of its limit;
# physical cells have no timing
proc swap_misses {margin} {
    global swap_slew_limit slice_slew_limit
    set misses {}
    foreach inst [get_cells *] {
        set slice [expr {[get_property $inst ref_name] eq "rf_slice"}]
        foreach pin [get_pins -of_objects $inst] {
            set slew [get_property $pin slew_max]
            if {$slew eq ""} continue
            set limit $swap_slew_limit
            if {$slice} {
                set port [get_property $pin lib_pin_name]
                if {![dict exists $slice_slew_limit $port]} continue
                set limit [dict get $slice_slew_limit $port]
            }
            if {$slew > (1.0 - $margin) * $limit} {
                lappend misses [list [get_full_name $pin] $slew $limit]
            }
        }
    }
    return $misses
}

# swap_driver PIN: the cell that drives PIN's net, or PIN's own cell for an
# output, takes its next faster flavour; returns 1 if it changed
proc swap_driver {pin_name} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter direction==output]
    }
    if {[llength $driver] != 1} {
        puts "swap: $pin_name has no single driving cell, left"
        return 0
    }
    set inst [get_cells -of_objects $driver]
    set master [swap_flavor $inst faster]
    if {$master eq ""} {
        puts "swap: $pin_name: [get_full_name $inst] ([get_property $inst ref_name]) has no faster flavour, left"
        return 0
    }
    puts [format "swap: %s %s -> %s, for %s" [get_full_name $inst] $master [get_property $inst ref_name] $pin_name]
    return 1
}

set first [swap_misses 0.0]
puts "swap: [llength $first] pins over their slew limit on the routed wires"
for {set round 1} {$round <= $swap_rounds} {incr round} {
    set misses [swap_misses $swap_slew_margin]
    puts "swap round $round: [llength $misses] pins within [expr {round($swap_slew_margin * 100)}]% of their slew limit or over"
    set swapped 0
    foreach miss $misses {
        lassign $miss name slew limit
        puts [format "  %s %.1f ps (limit %.1f)" $name $slew $limit]
        incr swapped [swap_driver $name]
    }
    if {$swapped == 0} break
}
set last [swap_misses 0.0]
puts "swap: [llength $last] pins over their slew limit after the swaps"
foreach miss $last {
    lassign $miss name slew limit
    puts [format "  left: %s %.1f ps (limit %.1f)" $name $slew $limit]
}
swap_report "swap: after slew"

puts "swap: [swap_setup slow $swap_setup_margin $swap_rounds] cells swapped for setup"
puts "swap: [swap_hold fast slow $swap_hold_margin $swap_setup_margin $swap_rounds] cells swapped for hold"
swap_report "swap: after setup and hold"
puts "swap: [llength [swap_misses 0.0]] pins over their slew limit at the end"

write_stage 5_3_swap
