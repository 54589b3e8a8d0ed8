# ============================================================================
# cts.tcl    clock tree along the slice
# ============================================================================

source flow/rf_slice/common.tcl
load_stage 3_4_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet $clock_port]

# The platform's clock wire estimate (51 ohm/um) is far above M5's, on which
# the trunk runs.
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# procedures
# ----------------------------------------------------------------------------

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# arrays and repair buffers off the clock net
# ----------------------------------------------------------------------------

set arrays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $array_master} continue
    set iterm [$inst findITerm $array_clock_pin]
    if {[$iterm getNet] ne $clock_net} {
        error "cts: [$inst getName]/$array_clock_pin is not on $clock_port"
    }
    $iterm disconnect
    lappend arrays $iterm
}

# Placement repair buffered the long clock net. The tree replaces those
# buffers, so they are removed by name.
set repair_buffers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend repair_buffers [$inst getName]
    }
}
if {[llength $repair_buffers]} {
    remove_buffers {*}$repair_buffers
}
set clock_net [[$block findBTerm $clock_port] getNet]

# ----------------------------------------------------------------------------
# tree
# ----------------------------------------------------------------------------

repair_clock_inverters

clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# leaves of the free-running tree
# ----------------------------------------------------------------------------

# Nets of the tree that drive registers directly, found from the root
# through buffers only, so no net behind a clock gate is among them.
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                incr registers
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc distance {first second} {
    lassign [$first getAvgXY] found x1 y1
    lassign [$second getAvgXY] found x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest_leaf {iterm leaves} {
    set best ""
    foreach net $leaves {
        set distance [distance $iterm [driver_of $net]]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# ----------------------------------------------------------------------------
# registers far from their leaf
# ----------------------------------------------------------------------------

# Sink clustering can put a register in a cluster tens of microns away,
# which repair_clock_nets then reaches through a long-wire buffer, about
# 80 ps late. Such a register moves to the nearest leaf of the free-running
# tree, and the buffer left without a load goes. Where even the nearest
# leaf's buffer stands farther than the reach, the register takes a leaf
# buffer of its own beside it, fed from the net ahead of that nearest leaf:
# in slice run 14 the read ports' stage-2 valid registers, moved 59 um onto
# a leaf, gave that leaf 74.7 ps of clock slew at TT. Stranded registers
# within half the reach of each other share one such buffer.
proc far_leaf_buffer {name iterms leaves} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        incr x [expr {$px / [llength $iterms]}]
        incr y [expr {$py / [llength $iterms]}]
    }
    lassign [nearest_leaf [lindex $iterms 0] $leaves] best best_distance
    set feed [[[[driver_of $best] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s through %s, %d registers, nearest leaf %s %.1f um away" \
        [join [lmap iterm $iterms {[$iterm getInst] getName}] ", "] [$feed getName] $name \
        [llength $iterms] [$best getName] [microns $best_distance]]
}

# far_registers LEAVES: every register farther than the reach from its leaf
# buffer moves to the nearest of LEAVES within the reach, or else takes a
# leaf buffer of its own (far_leaf_buffer). LEAVES are the leaves of one
# tree: the free-running one, or the subtree behind one clock gate, whose
# registers may move only among that gate's leaves.
proc far_registers {leaves} {
    set limit [expr {round($::cts_leaf_reach * $::dbu)}]
    set stranded {}
    foreach net $leaves {
        set driver [driver_of $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
            if {[distance $iterm $driver] <= $limit} continue
            lassign [nearest_leaf $iterm $leaves] best best_distance
            if {$best_distance > $limit} {
                lappend stranded $iterm
                continue
            }
            if {$best eq $net} continue
            $iterm disconnect
            $iterm connect $best
            puts [format "cts: %s moved to %s, %.1f um away" [[$iterm getInst] getName] \
                [$best getName] [microns $best_distance]]
        }
    }
    while {[llength $stranded]} {
        set first [lindex $stranded 0]
        set group {}
        set rest {}
        foreach iterm $stranded {
            if {[distance $iterm $first] <= $limit / 2} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        far_leaf_buffer clock_far$::far_index $group $leaves
        set stranded $rest
        incr ::far_index
    }
}

set far_index 0
far_registers [ungated_leaves $clock_net]

# The same rule behind each clock gate. In slice run 15 a leaf behind the
# checkpoint's thread-1 stage-3 gate served registers from x = 6 to 102 um,
# and three of its clock pins read up to 72.4 ps of slew at TT once routed.
# A register moves only among its own gate's leaves, and a new leaf buffer
# is fed from the net ahead of a leaf buffer of that gate, never from ahead
# of the gate itself, so a register whose leaf the gate drives directly is
# left where it is.
set gated_far 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set root [[$inst findITerm GCLK] getNet]
    if {$root eq "NULL"} continue
    set buffered {}
    foreach net [ungated_leaves $root] {
        if {[string match BUF* [[[[driver_of $net] getInst] getMaster] getName]]} {
            lappend buffered $net
        }
    }
    if {[llength $buffered] < 1} continue
    set before $far_index
    far_registers $buffered
    incr gated_far [expr {$far_index - $before}]
}
puts "cts: $gated_far leaf buffers of their own behind clock gates"
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        puts "cts: [$inst getName] drives nothing, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# ----------------------------------------------------------------------------
# arrays on the register tree
# ----------------------------------------------------------------------------

# Each array gets a buffer of its own beside its clock pin, since its clock
# pin takes 25 fF. The buffer takes the place of a leaf buffer, fed from the
# net ahead of the nearest leaf, so the array is clocked with the registers
# around it.
set leaves [ungated_leaves $clock_net]
set index 0
foreach iterm $arrays {
    lassign [nearest_leaf $iterm $leaves] best best_distance
    set name clock_array$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_array_buffer] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set feed [[[[driver_of $best] getInst] findITerm A] getNet]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation [expr {[$box xMax] + round($array_halo_x * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s through %s, beside leaf %s" \
        [[$iterm getInst] getName] [$feed getName] $name [$best getName]]
    incr index
}

# ----------------------------------------------------------------------------
# wire rules on the trunk only
# ----------------------------------------------------------------------------

# The tree builder gives the root net of every subtree its double-spacing
# rule, and each storage entry's half gates root a subtree of their own: in
# slice run 11, 397 nets carried the rule, most of them short nets inside
# the storage columns, and the router's markers gathered around those of
# entries 49 and 50. The rule stays on the nets of the free-running tree,
# reached from the clock port through buffers and inverters, and comes off
# every net behind a clock gate.
proc free_tree_nets {root} {
    set found [dict create [$root getName] 1]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
                dict set found [$output getName] 1
                lappend pending $output
            }
        }
    }
    return $found
}

set trunk [free_tree_nets $clock_net]
set kept 0
set removed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[dict exists $trunk [$net getName]]} {
        incr kept
    } else {
        $net setNonDefaultRule NULL
        incr removed
    }
}
puts "cts: double-spacing rule kept on $kept trunk nets, removed from $removed nets behind clock gates"

# ----------------------------------------------------------------------------
# legal placement of the tree's buffers
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement

save_stage 4_1_cts

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $build/reports/4_1_cts.rpt
file delete $report
foreach command {
    {report_clock_latency}
    {report_clock_skew}
    {report_check_types -max_slew -max_capacitance -violators}
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_design_area}
} {
    tee -file $report -append -quiet $command
}
