# ============================================================================
# pins.tcl    signal pins on the west and east edges
# ============================================================================

source flow/rf_slice/common.tcl
load_stage 2_5_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# ports by edge
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

set west [port_names $west_ports]
set east [port_names $east_ports]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {($name in $west) == ($name in $east)} {
        error "pins: $name must be on exactly one edge"
    }
}

# ----------------------------------------------------------------------------
# west window between the arrays
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set low [$die yMin]
set high [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $array_master} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set low [expr {max($low, [$box yMax])}]
    } else {
        set high [expr {min($high, [$box yMin])}]
    }
}
set low [expr {double($low) / $dbu + $pin_clearance}]
set high [expr {double($high) / $dbu - $pin_clearance}]
puts [format "pins: %d west between %.3f and %.3f um, %d east" [llength $west] $low $high [llength $east]]

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names $west -region left:$low-$high
set_io_pin_constraint -pin_names $east -region right:*

# Each bus stays together and in bit order.
set groups {}
foreach name [concat $west $east] {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        dict lappend groups $bus $name
    }
}
set group_args {}
dict for {bus bits} $groups {
    lappend group_args -group_pins [lsort -dictionary $bits]
}

place_pins -hor_layers $pin_layers -ver_layers M5 \
    -min_distance 1 -min_distance_in_tracks -annealing \
    -exclude top:* -exclude bottom:* {*}$group_args

# ----------------------------------------------------------------------------
# spacing: pins two tracks apart and clear of the M6 straps
# ----------------------------------------------------------------------------

# The pin placer keeps pins one track apart and off the straps, but not clear
# of them: in slice run 10 the router left 12 markers and 3 shorts among the
# west pins, some 0.1 um from an M6 strap, and the top 16 markers more there.
# Its order along each edge is kept, and the pins are spread evenly over the
# slots of the edge's window: every other track of M4 and M6, and on M6 only
# where a pin keeps pin_strap_clearance from each strap. (The placer itself
# finds no run of free slots for a bus at two tracks, PPL-0115.)
set clearance [expr {round($pin_strap_clearance * $dbu)}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} continue
            lappend straps [list [expr {[$sbox yMin] - $clearance}] [expr {[$sbox yMax] + $clearance}]]
        }
    }
}

proc near_strap {ymin ymax straps} {
    foreach strap $straps {
        lassign $strap low high
        if {$ymax > $low && $ymin < $high} {
            return 1
        }
    }
    return 0
}

# the signal pins' boxes, and the size of a pin on each layer
set pins {}
array set pin_size {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lappend pins [list $bterm $bpin $box]
            set pin_size($layer) [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
    }
}
foreach layer $pin_layers {
    if {![info exists pin_size($layer)]} {
        error "pins: no pin on $layer to take the size of a pin from"
    }
}

# slots of one edge between LOW and HIGH (dbu), sorted by y: {y layer}
proc edge_slots {low high} {
    global block pin_layers pin_min_tracks pin_size straps
    set slots {}
    foreach layer $pin_layers {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        lassign [[$block findTrackGrid $tech_layer] getGridPatternY 0] origin count step
        set half [expr {[lindex $pin_size($layer) 1] / 2}]
        for {set track 0} {$track < $count} {incr track $pin_min_tracks} {
            set y [expr {$origin + $track * $step}]
            if {$y - $half < $low || $y + $half > $high} continue
            if {$layer eq "M6" && [near_strap [expr {$y - $half}] [expr {$y + $half}] $straps]} continue
            lappend slots [list $y $layer]
        }
    }
    return [lsort -integer -index 0 $slots]
}

set west_window [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
set margin [expr {round(0.5 * $dbu)}]
set east_window [list [expr {[$die yMin] + $margin}] [expr {[$die yMax] - $margin}]]
foreach edge {west east} {
    set x_edge [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    set edge_pins {}
    foreach entry $pins {
        set box [lindex $entry 2]
        if {[$box xMin] == $x_edge || [$box xMax] == $x_edge} {
            lappend edge_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] {*}$entry]
        }
    }
    set edge_pins [lsort -integer -index 0 $edge_pins]
    set slots [edge_slots {*}[set ${edge}_window]]
    set count [llength $edge_pins]
    set free [llength $slots]
    if {$free < $count} {
        error "pins: $count pins on the $edge edge but $free slots"
    }
    set index 0
    foreach entry $edge_pins {
        lassign $entry old_y bterm bpin box
        set slot [lindex $slots [expr {$count > 1 ? round(double($index) * ($free - 1) / ($count - 1)) : 0}]]
        lassign $slot y layer
        lassign $pin_size($layer) width height
        set x_low [expr {$edge eq "west" ? $x_edge : $x_edge - $width}]
        set new [odb::dbBPin_create $bterm]
        odb::dbBox_create $new [[ord::get_db_tech] findLayer $layer] \
            $x_low [expr {$y - $height / 2}] [expr {$x_low + $width}] [expr {$y + $height / 2}]
        $new setPlacementStatus PLACED
        odb::dbBPin_destroy $bpin
        incr index
    }
    puts [format "pins: %d %s pins spread over %d slots" $count $edge $free]
}

save_stage 2_6_pins
