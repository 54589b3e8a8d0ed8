# ============================================================================
# cts.tcl    clock trees of clk and ring_clk
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 3_4_detail_place
set_parasitics

# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

set db        [ord::get_db]
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A clock buffer at (x, y) um, fed by the net input, driving a new net of the
# buffer's own name. detailed_placement makes it legal afterwards.
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net  [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers of the balance kind before the A pin of the named instance, one
# after the other, placed on it. detailed_placement makes them legal later.
proc delay_before {load name {count 1}} {
  set inst [$::block findInst $load]
  lassign [$inst getLocation] x y
  set input [$inst findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set net    [$input getNet]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::balance_buffer] $name$index]
    set output [odb::dbNet_create $::block $name$index]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# A chain of balance buffers between a clock net and some of its sinks,
# placed at the sinks' centre
proc delay_sinks {iterms name count} {
  set net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    incr x [expr {$px / [llength $iterms]}]
    incr y [expr {$py / [llength $iterms]}]
  }
  for {set index 0} {$index < $count} {incr index} {
    # The last buffer drives the whole group.
    set master [expr {$index == $count - 1 ? $::balance_driver : $::balance_buffer}]
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name$index]
    set output [odb::dbNet_create $::block $name$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# mean slow-corner clock arrival at the top's registers east and west of the
# split
proc side_means {} {
  set sums {east 0.0 west 0.0}
  set counts {east 0 west 0}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "rf_slice"} continue
    set side [expr {[lindex [pin_centre $iterm] 0] >= $::east_split ? "east" : "west"}]
    dict set sums $side [expr {[dict get $sums $side] + [get_property $pin arrival_max_rise]}]
    dict incr counts $side
  }
  return [list [expr {[dict get $sums east] / [dict get $counts east]}] \
    [expr {[dict get $sums west] / [dict get $counts west]}]]
}

# ----------------------------------------------------------------------------
# branches
# ----------------------------------------------------------------------------

# The clock pin drives three branches of its own: the slices, the registers
# at the east end of the middle channel, and the rest of the top's registers
# with the clock gates. Given the slices, the tree builder hung them on one
# tree with the clock gates and padded every branch to their insertion delay,
# which left the top's registers 1.5 ns behind the pin. Left in one tree, the
# east end's registers came 110 ps after the west column's.
set slice_pins    {}
set east_pins     {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "rf_slice"} {
    lappend slice_pins $iterm
  } elseif {![regexp {^(SDF|ICG)} $master]} {
    error "unexpected clock sink [$inst getName] ($master)"
  } elseif {[lindex [pin_centre $iterm] 0] >= $east_split} {
    lappend east_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $slice_pins] != 8} {
  error "expected 8 slice clock pins, found [llength $slice_pins]"
}
foreach iterm [concat $slice_pins $east_pins $register_pins] {
  $iterm disconnect
}
puts "cts: [llength $register_pins] sinks in the west and the lane, [llength $east_pins] at the east end"

set pin_box [[$block findBTerm clk] getBBox]
set pin_x   [expr {[ord::dbu_to_microns [$pin_box xMax]] + 2.0}]
set pin_y   [ord::dbu_to_microns [$pin_box yMin]]

# the top's registers in the west column and the lane, and the clock gates
set register_net [clock_buffer clock_registers BUFx12f_ASAP7_75t_L $clock_net $pin_x $pin_y]
foreach iterm $register_pins {
  $iterm connect $register_net
}

# The east end is reached by repeaters along the middle channel, every 60 um,
# up to the middle of its registers.
set east_x 0.0
set east_y 0.0
foreach iterm $east_pins {
  lassign [pin_centre $iterm] x y
  set east_x [expr {$east_x + $x / [llength $east_pins]}]
  set east_y [expr {$east_y + $y / [llength $east_pins]}]
}
set east_net $clock_net
set stage 0
for {set x $pin_x} {$x < $east_x} {set x [expr {$x + $east_repeater_pitch}]} {
  set east_net [clock_buffer clock_east$stage BUFx12f_ASAP7_75t_L $east_net $x $pin_y]
  incr stage
}
set east_net [clock_buffer clock_east BUFx12f_ASAP7_75t_L $east_net $east_x $east_y]
foreach iterm $east_pins {
  $iterm connect $east_net
}

# A buffer at the clock pin drives four more in the west column, each at the
# middle of two neighbouring slice clock pins, so that every pin lies about
# the same wire length from the pin's buffer. Slice run 17's clock pin takes
# 22.7 fF, twice run 16's, and with one buffer for four pins they read 131
# to 160 ps at SS on the global routes, against the 100 ps of the slice's
# views.
set slice_root [clock_buffer clock_slices BUFx16f_ASAP7_75t_L $clock_net $pin_x $pin_y]
set slice_pins [lsort -real -index 1 [lmap iterm $slice_pins {list $iterm {*}[lindex [pin_centre $iterm] 1]}]]
foreach pair {0 1 2 3} {
  set group [lrange $slice_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set y [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
  set x [expr {[lindex [pin_centre [lindex $group 0 0]] 0] - 4.0}]
  set net [clock_buffer clock_slices_$pair BUFx16f_ASAP7_75t_L $slice_root $x $y]
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
}

# ----------------------------------------------------------------------------
# trees below the branches
# ----------------------------------------------------------------------------

# Clusters of at most 16 sinks within 30 um, each on a BUFx12f, keep the
# leaves of the west column from driving 30 registers over a long wire.
# Buffers stand at most 30 um apart on the way: at 50 um, two nets of the
# register tree reached 130 ps of slew at SS (a trial of the top on the
# routed slice run 10's views). The
# nets behind the clock gates are named, since a listed tree stops at a gate.
clock_tree_synthesis \
  -clk_nets {clock_registers clock_east u_passthrough.north_clock u_passthrough.middle_clock
             u_passthrough.south_clock ring_clk} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
  -distance_between_buffers 30 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# repeaters far from their loads
# ----------------------------------------------------------------------------

# The tree's net repair (-repair_clock_nets) puts its buffers beside the
# driver of the net it splits, so the long wire stays behind the new buffer.
# In top run 17 one such BUFx16f (max_length3179) stood in the middle
# channel at x = 60 um and drove twelve leaf buffers of the west column,
# 35 to 56 um away: the extracted wire had 2.7 kOhm to its far end, and those
# leaves came about 100 ps later than the others, which missed hold at FF by
# 27 ps and port skew by 2 ps. A repair buffer that drives a cluster of
# loads (each within 1.5 reaches of their centre) whose centre lies farther
# than the reach from it, and outside the slices, moves to that centre.
set repeater_reach 20.0
proc repair_buffer_moves {} {
  set moves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(max_length|wire|load_slew)} [$inst getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} continue
    lassign [$driver getAvgXY] found dx dy
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + double($px) / [llength $sinks]}]
      set y [expr {$y + double($py) / [llength $sinks]}]
    }
    set reach [ord::dbu_to_microns [expr {round(abs($x - $dx) + abs($y - $dy))}]]
    if {$reach <= $::repeater_reach} continue
    # only a cluster of loads, whose centre lies outside the slices
    set spread 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found px py
      set spread [expr {max($spread, abs($px - $x) + abs($py - $y))}]
    }
    if {[ord::dbu_to_microns [expr {round($spread)}]] > 1.5 * $::repeater_reach} continue
    set inside 0
    foreach box [slice_boxes] {
      lassign $box xl yl xh yh
      set cx [ord::dbu_to_microns [expr {round($x)}]]
      set cy [ord::dbu_to_microns [expr {round($y)}]]
      if {$cx > $xl && $cx < $xh && $cy > $yl && $cy < $yh} {
        set inside 1
      }
    }
    if {$inside} continue
    lappend moves [list $inst [expr {round($x)}] [expr {round($y)}] $reach [llength $sinks]]
  }
  return $moves
}
foreach move [repair_buffer_moves] {
  lassign $move inst x y reach sinks
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "cts: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d loads %.1f um away" \
    [$inst getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $sinks $reach]
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The earlier of the east end and the rest gets buffers at its branch's root.
lassign [side_means] east west
set east_difference [expr {$west - $east}]
set stages 0
while {abs($east_difference) > $balance_tolerance && $stages < 40} {
  delay_before [expr {$east_difference > 0 ? "clock_east0" : "clock_registers"}] clock_branch${stages}_
  estimate_parasitics -placement
  incr stages
  set previous $east_difference
  lassign [side_means] east west
  set east_difference [expr {$west - $east}]
  if {$previous * $east_difference < 0} break
}
puts [format "cts: %d branch buffers, east end %+.1f ps against the mean" $stages [expr {-$east_difference}]]

# ----------------------------------------------------------------------------
# leaf trim
# ----------------------------------------------------------------------------

# The slices stand in the tree's way, so a few leaves come out far from the
# rest. A tree cannot make its late leaves earlier, so the others are brought
# up to them. The registers on one clock net form a group. An early group
# gets a chain of small buffers of its own, one for each buffer's delay that
# it lies early, and a late one a stronger driver, each round, until every
# group's mean lies within the tolerance of the 95th percentile of the
# register arrivals as the tree first gave them.
set stronger {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set trimmed 0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "rf_slice"} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
  }
  if {$round == 0} {
    set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] * 95 / 100}]]
  }

  set changes 0
  dict for {name members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set net  [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {$mean < $target - $leaf_tolerance} {
      set count [expr {max(1, int(($target - $mean) / $balance_stage_delay))}]
      delay_sinks [lmap member $members {lindex $member 0}] clock_trim${trimmed}_ $count
      incr trimmed $count
      incr changes
    } elseif {$mean > $target + $leaf_tolerance} {
      set master [[$driver getMaster] getName]
      if {[dict exists $stronger $master]} {
        $driver swapMaster [$db findMaster [dict get $stronger $master]]
        incr trimmed
        incr changes
      }
    }
  }
  if {!$changes} break
}
detailed_placement
puts [format "cts: %d leaf trims toward %.1f ps" $trimmed $target]

# ----------------------------------------------------------------------------
# slices against the top's registers
# ----------------------------------------------------------------------------

# The slices' registers lie one insertion delay behind their clock pins. The
# earlier side gets buffers at its root, one at a time, until the sign of the
# difference turns or it is under half a buffer's delay.
proc slice_difference {} {
  lassign [clock_means] registers pins
  return [expr {$pins + [slice_insertion] - $registers}]
}

set difference [slice_difference]
set stages 0
while {abs($difference) > $balance_tolerance && $stages < 40} {
  if {$difference < 0} {
    delay_before clock_slices clock_balance${stages}_
  } else {
    delay_before clock_registers clock_balance${stages}_
    delay_before clock_east0 clock_east_balance${stages}_
  }
  estimate_parasitics -placement
  incr stages
  set previous $difference
  set difference [slice_difference]
  if {$previous * $difference < 0} break
}
puts [format "cts: %d balance buffers, slices' registers %+.1f ps against the top's" \
  $stages $difference]

# ----------------------------------------------------------------------------
# legal placement of the tree's buffers
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

write_stage 4_1_cts

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report $build/reports/4_1_cts.rpt
file delete $report
report_clock_latency -clocks clk      >> $report
report_clock_latency -clocks ring_clk >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_stage_timing $report
set output [open $report a]
foreach line [clock_balance] {
  puts $line
  puts $output $line
}
close $output
