# ============================================================================
# eco.tcl    ECO 1 on release 1.1's routed top
# ============================================================================

set stage_corners {slow fast}
source flow/moundel_rf/setup.tcl
source flow/common/eco.tcl
source flow/common/final.tcl

set eco_build $::env(ECO1_BUILD)
source $eco_build/cones.tcl

read_db $::env(ECO1_START)
set ::clock_tree_built 1
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every start cell keeps its place. The new cells go into the sites of the
# fill around the BIST controller, the ring and the ring control, which is
# taken out first and put back once the new cells stand.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

set window_margin [expr {round(8.0 * $dbu)}]
lassign {1e12 1e12 -1e12 -1e12} window_x0 window_y0 window_x1 window_y1
foreach inst [$block getInsts] {
  if {![regexp {^(u_bist|u_ring|u_ring_control)\.} [$inst getName]]} continue
  set box [$inst getBBox]
  set window_x0 [expr {min($window_x0, [$box xMin] - $window_margin)}]
  set window_y0 [expr {min($window_y0, [$box yMin] - $window_margin)}]
  set window_x1 [expr {max($window_x1, [$box xMax] + $window_margin)}]
  set window_y1 [expr {max($window_y1, [$box yMax] + $window_margin)}]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} continue
  odb::dbInst_destroy $inst
  incr fill_removed
}
set frozen [eco_freeze $block]
puts [format "eco1: %d fill cells removed in the window %.1f %.1f %.1f %.1f um" $fill_removed \
  [expr {$window_x0 / double($dbu)}] [expr {$window_y0 / double($dbu)}] \
  [expr {$window_x1 / double($dbu)}] [expr {$window_y1 / double($dbu)}]]

# ----------------------------------------------------------------------------
# routing layers as the top's global routing has them
# ----------------------------------------------------------------------------

# M8 stands in the global router's range with no capacity, and M7 is closed
# over the slices but for the gaps at the lane, as in the top's own global
# routing. The obstructions stay through detailed routing (eco_route.tcl).
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set m7 [[ord::get_db_tech] findLayer M7]
lassign [lane_bounds $die_width] lane_low lane_high
set gap_centre [expr {($lane_low + $lane_high) / 2}]
set gap_low    [expr {$gap_centre - 3 * $m7_pitch / 2 + 1.0}]
set gap_high   [expr {$gap_centre + 3 * $m7_pitch / 2 - 1.0}]
set obstructions {}
foreach box [slice_boxes] {
  lassign $box x_low y_low x_high y_high
  foreach {left right} [list $x_low $gap_low $gap_high $x_high] {
    lappend obstructions [odb::dbObstruction_create $block $m7 \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $y_high]]
  }
}

global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# new registers and their cones
# ----------------------------------------------------------------------------

# nets of the new netlist by name, the cones' leaves first
set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name kind object pin
  switch $kind {
    register {
      set inst [$block findInst $object]
      if {$inst eq "NULL"} {
        error "eco1: no register $object in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $object] getNet]
    }
    pin {
      set net [[[$block findInst $object] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco1: leaf $kind $object $pin has no net"
  }
  dict set nets $name $net
}

proc eco_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $nets $name]
}

# A new register is made as its scan twin at once. SI holds its own output
# until the chains below take it.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
set changed_registers {}
foreach register $eco_registers {
  lassign $register name master state clock data output
  if {$state eq "changed"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1: no register $name in the database"
    }
    set data_pin [$inst findITerm D]
    set old_data [$data_pin getNet]
    $data_pin disconnect
    $data_pin connect [eco_net $data]
    lappend changed_registers [list $inst $old_data]
    continue
  }
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master -> drive flavor]} {
    error "eco1: $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] $name]
  [$inst findITerm D] connect [eco_net $data]
  [$inst findITerm QN] connect [eco_net $output]
  [$inst findITerm SI] connect [eco_net $output]
  [$inst findITerm SE] connect $scan_enable
  lappend new_registers [list $inst $clock]
}

set new_gates {}
foreach gate $eco_gates {
  lassign $gate name master connections owners
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_gates [list $inst $owners]
}
puts "eco1: [llength $new_registers] registers and [llength $new_gates] gates added, [llength $changed_registers] registers given a new data cone"

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean place of the start cells whose names begin with a prefix
proc module_centre {prefix} {
  global block start_cells
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "$prefix*" [$inst getName]] || ![dict exists $start_cells [$inst getName]]} continue
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
    incr count
  }
  if {!$count} {
    error "eco1: no start cell under $prefix"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A new register stands by the start cells of its own module, and the new
# capture module by the BIST controller. A gate stands at the mean of the
# registers whose cones hold it. Detailed placement then finds free sites.
set module_places [dict create]
set register_places [dict create]
foreach register $new_registers {
  set inst [lindex $register 0]
  set module [lindex [split [$inst getName] .] 0]
  if {$module eq "u_bist_capture"} {
    set anchor u_bist.
  } else {
    set anchor $module.
  }
  if {![dict exists $module_places $anchor]} {
    dict set module_places $anchor [module_centre $anchor]
  }
  dict set register_places [$inst getName] [dict get $module_places $anchor]
}
foreach changed $changed_registers {
  set inst [lindex $changed 0]
  dict set register_places [$inst getName] [centre $inst]
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

foreach register $new_registers {
  set inst [lindex $register 0]
  place_at $inst [dict get $register_places [$inst getName]]
}
foreach gate $new_gates {
  lassign $gate inst owners
  set x 0
  set y 0
  foreach owner $owners {
    lassign [dict get $register_places $owner] ox oy
    set x [expr {$x + $ox}]
    set y [expr {$y + $oy}]
  }
  place_at $inst [list [expr {$x / [llength $owners]}] [expr {$y / [llength $owners]}]]
}

# Each new cell keeps a site free on either side. Packed without it, the
# cells around the capture's centre left 7 router markers after ten passes
# in a trial, all within 1 um of (14.8, 152) um.
# The timer names the registers without the database's escapes, so they
# are found by their full names.
set padded [dict create]
foreach register $new_registers {
  dict set padded [string map {\\ {}} [[lindex $register 0] getName]] 1
}
foreach gate $new_gates {
  dict set padded [[lindex $gate 0] getName] 1
}
set new_cells {}
foreach cell [get_cells *] {
  if {[dict exists $padded [get_full_name $cell]]} {
    lappend new_cells $cell
  }
}
if {[llength $new_cells] != [dict size $padded]} {
  error "eco1: [llength $new_cells] of [dict size $padded] new cells found for padding"
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# leaves from the nearest copy of their signal
# ----------------------------------------------------------------------------

# The copies of a leaf signal are the nets of its buffer tree in the start
# database. The cones' own buffers are no copies: taken as such in a trial,
# they closed five loops through the leaf buffers below.
proc buffered_copies {net} {
  global start_cells
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![dict exists $start_cells [$inst getName]]} continue
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
        lappend copies $output
      }
    }
  }
  return $copies
}

proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [dict create]
foreach register $new_registers {
  dict set new_names [[lindex $register 0] getName] 1
}
foreach gate $new_gates {
  dict set new_names [[lindex $gate 0] getName] 1
}
foreach changed $changed_registers {
  dict set new_names [[lindex $changed 0] getName] 1
}

# A copy whose pins spread over more than this, such as a broadcast to the
# slices, is passed over while a local one exists.
set local_span [expr {60.0 * $dbu}]

proc pin_span {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# The new loads of each leaf signal, the new flops' scan enables among them,
# hang on a buffer of their own, fed from the copy of the signal nearest to
# them. A start net then takes one pin more, and no start driver sees the
# new loads: in a trial that joined them to the nearest copy directly, repair
# grew a start buffer of scan_en until it overlapped its neighbour.
set leaf_nets {}
foreach leaf $eco_leaves {
  lappend leaf_nets [dict get $nets [lindex $leaf 0]]
}
lappend leaf_nets $scan_enable
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]

set leaf_buffers {}
foreach net $leaf_nets {
  set loads {}
  set lx 0.0
  set ly 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $start_cells [[$iterm getInst] getName]]} continue
    lappend loads $iterm
    lassign [centre [$iterm getInst]] x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
  }
  if {![llength $loads]} continue
  set lx [expr {$lx / [llength $loads]}]
  set ly [expr {$ly / [llength $loads]}]

  set best $net
  set best_distance inf
  foreach copy [buffered_copies $net] {
    if {$copy ne $net && [pin_span $copy] > $local_span} continue
    lassign [driver_point $copy] px py
    set distance [expr {abs($px - $lx) + abs($py - $ly)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }

  set name eco1_leaf_[llength $leaf_buffers]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  place_at $buffer [list $lx $ly]
  dict set new_names $name 1
  lappend leaf_buffers $buffer
}
puts "eco1: [llength $leaf_buffers] leaf signals buffered for their new loads"

# ----------------------------------------------------------------------------
# gates left without a load
# ----------------------------------------------------------------------------

# Only the cones behind a changed register's old data pin can die. This runs
# after the leaves have moved, so that a port's input buffer that now drives
# new loads stays. A gate goes
# when no output of it has a load, and its own inputs' drivers are looked at
# next.
proc has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set candidates {}
foreach changed $changed_registers {
  set driver [[lindex $changed 1] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend candidates [$driver getInst]
  }
}
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [has_load [$iterm getNet]]} {
      set live 1
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$live} continue
  lappend removed [$inst getName]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend candidates [$driver getInst]
    }
  }
}
puts "eco1: [llength $removed] gates removed: [join [lsort $removed] { }]"

# ----------------------------------------------------------------------------
# clock
# ----------------------------------------------------------------------------

# The new flops of a clock are split by height into groups of at most the
# tree's leaf size. Each group gets a buffer of its own, of the master of the
# nearest ungated start leaf and driven from that leaf's input net, so that
# it stands level with that leaf and no start leaf takes more load. Gated
# leaves are passed over, since the new flops run every cycle.
set eco_leaf_size 16

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  dict lappend leaves [clock_root $clock_pin] [list [centre $inst] [$driver getInst]]
}

set clock_buffers {}
foreach clock {clk ring_clk} {
  set flops {}
  foreach register $new_registers {
    lassign $register inst register_clock
    if {$register_clock eq $clock} {
      lassign [centre $inst] x y
      lappend flops [list $y $x $inst]
    }
  }
  if {![llength $flops]} continue
  if {![dict exists $leaves $clock]} {
    error "eco1: no ungated leaf of $clock"
  }
  set flops [lsort -real -index 0 $flops]
  set groups [expr {int(ceil([llength $flops] / double($eco_leaf_size)))}]
  set size [expr {int(ceil([llength $flops] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set gx 0.0
    set gy 0.0
    foreach member $members {
      set gx [expr {$gx + [lindex $member 1] / [llength $members]}]
      set gy [expr {$gy + [lindex $member 0] / [llength $members]}]
    }
    set best_distance inf
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf point leaf_buffer
      lassign $point px py
      set distance [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$distance < $best_distance} {
        set best $leaf_buffer
        set best_distance $distance
      }
    }
    set name eco1_clock_${clock}_$group
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach member $members {
      [[lindex $member 2] findITerm CLK] connect $leaf_net
    }
    place_at $buffer [list $gx $gy]
    lappend clock_buffers $buffer
    puts [format "eco1: %s drives %d new flops beside %s, %.1f um away" $name [llength $members] \
      [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------

# The chain's link that a flop's output feeds: the next flop's SI, or the
# input of a buffer that leads to it or to the scan output
proc chain_link {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([chain_link $output] ne "" || [llength [$output getBTerms]])} {
      return $iterm
    }
  }
  return ""
}

# flops of a chain in order, from its scan input
proc chain_flops {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set link [chain_link $net]
    if {$link eq ""} break
    set inst [$link getInst]
    while {[[$link getMTerm] getName] ne "SI"} {
      set link [chain_link [[$inst findITerm Y] getNet]]
      if {$link eq ""} {
        return $flops
      }
      set inst [$link getInst]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Each chain of a clock takes an even group of that clock's new flops, split
# by height. A group is threaded nearest first from the start flop of its
# chain nearest to it, between that flop and the next link, which keeps the
# chain's parity. A synchronizer's first stage keeps its second stage next.
set chain_reach [expr {25.0 * $dbu}]
set hold_master [$db findMaster HB2xp67_ASAP7_75t_L]
set chains_of(clk)      {32 33 34}
set chains_of(ring_clk) {35}
set added_to [dict create]
foreach clock {clk ring_clk} {
  set group_flops {}
  foreach register $new_registers {
    lassign $register inst register_clock
    if {$register_clock eq $clock} {
      lappend group_flops [list [lindex [centre $inst] 1] $inst]
    }
  }
  set group_flops [lsort -real -index 0 $group_flops]

  # Only the chains that pass the new flops take them: in the first trial
  # chain 32's nearest flop stood 130 um away in the middle channel, and the
  # hops there and back would have needed buffers.
  set cx 0.0
  set cy 0.0
  foreach item $group_flops {
    lassign [centre [lindex $item 1]] x y
    set cx [expr {$cx + $x / [llength $group_flops]}]
    set cy [expr {$cy + $y / [llength $group_flops]}]
  }
  set chains {}
  set nearest_chain ""
  set nearest_distance inf
  foreach chain $chains_of($clock) {
    set distance inf
    foreach inst [chain_flops $chain] {
      lassign [centre $inst] x y
      set distance [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
    }
    puts [format "eco1: chain %d passes %.1f um from the new %s flops" $chain [expr {$distance / $dbu}] $clock]
    if {$distance <= $chain_reach} {
      lappend chains $chain
    }
    if {$distance < $nearest_distance} {
      set nearest_chain $chain
      set nearest_distance $distance
    }
  }
  if {![llength $chains]} {
    set chains [list $nearest_chain]
  }
  set count [llength $group_flops]
  set share [expr {2 * int(ceil($count / (2.0 * [llength $chains])))}]
  foreach chain $chains {
    set group {}
    foreach item [lrange $group_flops 0 [expr {$share - 1}]] {
      lappend group [lindex $item 1]
    }
    set group_flops [lrange $group_flops $share end]
    if {![llength $group]} continue
    if {[llength $group] % 2} {
      error "eco1: odd group of [llength $group] flops for chain $chain"
    }

    # link flop nearest the group's centre
    set gx 0
    set gy 0
    foreach inst $group {
      lassign [centre $inst] x y
      set gx [expr {$gx + $x / [llength $group]}]
      set gy [expr {$gy + $y / [llength $group]}]
    }
    set best ""
    set best_distance inf
    foreach inst [chain_flops $chain] {
      if {[string match *_sync.first_stage* [$inst getName]]} continue
      lassign [centre $inst] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco1: chain $chain has no flop to link to"
    }

    # nearest-neighbour thread from the link flop
    set order {}
    set here [centre $best]
    set left $group
    while {[llength $left]} {
      set next_index 0
      set next_distance inf
      foreach inst $left index [lsearch -all $left *] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $next_distance} {
          set next_index $index
          set next_distance $distance
        }
      }
      set inst [lindex $left $next_index]
      lappend order $inst
      set here [centre $inst]
      set left [lreplace $left $next_index $next_index]
    }

    set link_net [[$best findITerm QN] getNet]
    set link [chain_link $link_net]
    if {$link eq ""} {
      error "eco1: [$best getName] leads nowhere in chain $chain"
    }
    # The new flops' leaves run later than the start flops beside them (50 ps
    # at FF in a trial, -2.5 ps of hold on this hop), so the hop into the
    # group passes a hold cell.
    $link disconnect
    set hold_cell [odb::dbInst_create $block $hold_master eco1_scan_hold_$chain]
    set previous [odb::dbNet_create $block eco1_scan_hold_${chain}_net]
    [$hold_cell findITerm A] connect $link_net
    [$hold_cell findITerm Y] connect $previous
    place_at $hold_cell [centre [lindex $order 0]]
    dict set new_names [$hold_cell getName] 1
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $link connect $previous
    dict set added_to $chain [llength $order]
    puts "eco1: chain $chain takes [llength $order] flops after [$best getName]"
  }
  if {[llength $group_flops]} {
    error "eco1: [llength $group_flops] flops of $clock left outside every chain"
  }
}

write_db $eco_build/eco_placed.odb

# ----------------------------------------------------------------------------
# repair and routing
# ----------------------------------------------------------------------------

# Repair reaches only the new nets. Every start net and cell is held, so
# that no start cell changes size: on the placement estimate repair had put
# 17 buffers on four long start nets, outside the window.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  if {[dict exists [lindex $frozen 1] [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set_parasitics
estimate_parasitics -placement
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
foreach object $held {
  $object setDoNotTouch 0
}

# A repair buffer on a long net may stand outside the window. The fill
# around it is taken out too, so that it finds a site near where repair put
# it.
set fill_margin [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [dict exists $new_names [$inst getName]]} continue
  if {[lsearch -exact $clock_buffers $inst] >= 0} continue
  set box [$inst getBBox]
  set input [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  puts [format "eco1: repair added %s (%s) at %.1f %.1f um on %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$input getName]]
  if {[$box xMin] >= $window_x0 && [$box xMax] <= $window_x1 && [$box yMin] >= $window_y0 && [$box yMax] <= $window_y1} continue
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getType] ne "CORE_SPACER"} continue
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] <= [$box xMin] - $fill_margin || [$fill_box xMin] >= [$box xMax] + $fill_margin} continue
    if {[$fill_box yMax] <= [$box yMin] - $fill_margin || [$fill_box yMin] >= [$box yMax] + $fill_margin} continue
    odb::dbInst_destroy $fill
    incr fill_removed
  }
}
puts "eco1: $fill_removed fill cells removed in all"
detailed_placement
check_placement -verbose

# No start cell may change size or place.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] eq "NULL"} continue
  if {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    error "eco1: start cell $name was resized"
  }
}
eco_unlock $block

# A start net that only gained pins keeps its wires, and the detailed router
# adds the branch to the new pin. In the trial that removed them, the long
# bist_fail nets were routed again across the lane, and the router stopped
# there on a pass-through flop's pin (DRT-1231), as the top's rerouting ECO
# did in release 1.0. New nets and start nets that lost a pin are routed
# anew.
set rerouted 0
set extended 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [eco_net_pins $net]
  if {[dict exists [lindex $frozen 1] $name]} {
    set before [dict get [lindex $frozen 1] $name]
    if {$before eq $pins} continue
    set lost 0
    foreach pin $before {
      if {[lsearch -exact -sorted $pins $pin] < 0} {
        set lost 1
        break
      }
    }
    if {!$lost} {
      incr extended
      continue
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route anew, $extended start nets keep their wires and gain pins"
global_connect
global_route -end_incremental -congestion_report_file $eco_build/reports/eco_congestion.rpt

# cells that the ECO added, for the picture and the run record
set handle [open $eco_build/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $handle [$inst getName]
  }
}
close $handle

write_db $eco_build/eco_global_route.odb
