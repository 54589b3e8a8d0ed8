# ============================================================================
# scan_chains.tcl    the top's scan chains stitched by location
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 3_1_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# A scan flop's only output, QN, also drives its functional load, and its
# single drive strength cannot carry a long hop to the next flop of its
# chain. In top run 12, 100 of the 106 nets over the 320 ps slew limit after
# routing were such hops, about 100 um from one side of the slice stack to
# the other, which the router takes round through the gap over the slices
# (up to 465 ps at SS, 31 fF). A hop longer than this gets a buffer beside
# its driving flop, so that QN sees only the buffer's input.
set hop_buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set hop_buffer_um     40.0

# chains of each clock, by port index
set chains_of(clk)      {32 33 34}
set chains_of(ring_clk) {35}

# ----------------------------------------------------------------------------
# scan flops by clock
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock
# gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach clock [array names chains_of] {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "[$inst getName] is clocked by $clock, which has no chain"
  }
  lappend flops($clock) $inst
}

# ----------------------------------------------------------------------------
# synchronizers
# ----------------------------------------------------------------------------

# A synchronizer's first stage may feed only its second stage, so the two
# stand together in the chain, first stage first, and no chain ends between
# them.
set second_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_sync.first_stage* $name]} continue
  set partner [$block findInst [string map {first_stage data_out} $name]]
  if {$partner eq "NULL"} {
    error "no second stage beside $name"
  }
  dict set second_of $name $partner
}
puts "scan_chains: [dict size $second_of] synchronizers kept in order"

proc is_first_stage {inst} {
  return [dict exists $::second_of [$inst getName]]
}

# ----------------------------------------------------------------------------
# order by location
# ----------------------------------------------------------------------------

# A unit is one flop, or a synchronizer's two stages at its first stage, as
# {x y angle members}, the angle seen from the scan pins.
proc units_of {members origin} {
  lassign $origin x0 y0
  set seconds [dict values $::second_of]
  set units {}
  foreach inst $members {
    if {$inst in $seconds} continue
    lassign [centre $inst] x y
    set group [list $inst]
    if {[is_first_stage $inst]} {
      lappend group [dict get $::second_of [$inst getName]]
    }
    lappend units [list $x $y [expr {atan2($y - $y0, $x - $x0)}] $group]
  }
  return $units
}

# nearest neighbour through the units, from a point
proc nearest_tour {units start} {
  lassign $start x y
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lassign $unit x y
    lappend order $unit
  }
  return $order
}

# A nearest-neighbour tour ends with long hops back to the units that it
# passed by. In top run 23 one such hop ran 88 um along the middle channel,
# from a pass-through register to u_read.op_valid[1], between two leaves of
# the tree, and left hold at FF 0.3 ps over. A stretch of the tour is
# reversed wherever that makes the tour shorter (2-opt), until no reversal
# does, with both ends held at the scan pins.
proc shorten_tour {units origin} {
  set count [llength $units]
  lassign $origin x(0) y(0)
  set index 1
  foreach unit $units {
    lassign $unit x($index) y($index)
    incr index
  }
  set x($index) $x(0)
  set y($index) $y(0)
  set order {}
  for {set k 0} {$k <= $index} {incr k} {
    lappend order $k
  }

  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set a [lindex $order [expr {$i - 1}]]
      set b [lindex $order $i]
      set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set c [lindex $order $j]
        set e [lindex $order [expr {$j + 1}]]
        set gain [expr {$ab + abs($x($c) - $x($e)) + abs($y($c) - $y($e))
          - abs($x($a) - $x($c)) - abs($y($a) - $y($c))
          - abs($x($b) - $x($e)) - abs($y($b) - $y($e))}]
        if {$gain > 0} {
          set order [concat [lrange $order 0 [expr {$i - 1}]] \
            [lreverse [lrange $order $i $j]] [lrange $order [expr {$j + 1}] end]]
          set b [lindex $order $i]
          set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lmap k [lrange $order 1 end-1] {lindex $units [expr {$k - 1}]}]
}

# The flops of one clock are split by their angle from the scan pins into
# sectors of equal size, one chain each, the southern sector on the lowest
# port. A chain runs out through the upper half of its sector and back
# through the lower half, so both of its ends lie beside the scan pins.
# Lengths follow the flop count, two flops of a synchronizer never part, and
# a chain ends on no first stage.
proc chains_by_sector {members origin count} {
  set units [lsort -real -index 2 [units_of $members $origin]]
  set pairs [expr {[llength $members] / 2}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {2 * ($pairs / $count + ($chain < $pairs % $count))}]
    if {$chain == $count - 1} {
      set target Inf
    }
    set sector {}
    set size 0
    while {[llength $units] && $size < $target} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend sector $unit
      incr size [llength [lindex $unit 3]]
    }

    set half    [expr {[llength $sector] / 2}]
    set lower   [lrange $sector 0 [expr {$half - 1}]]
    set upper   [lrange $sector $half end]
    set outward [nearest_tour $upper $origin]
    set back    [lreverse [nearest_tour $lower $origin]]
    set flops {}
    foreach unit [shorten_tour [concat $outward $back] $origin] {
      lappend flops {*}[lindex $unit 3]
    }
    lappend chains $flops
  }
  return $chains
}

# ----------------------------------------------------------------------------
# stitching
# ----------------------------------------------------------------------------

# Placement keeps the bus wires across the slices untouched, which odb
# enforces on every connection, so the hold is lifted around each change.
proc reconnect {iterm net} {
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set held {}
  foreach each $nets {
    if {[$each isDoNotTouch]} {
      $each setDoNotTouch 0
      lappend held $each
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach each $held {
    $each setDoNotTouch 1
  }
}

proc place_beside_pin {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [expr {[$box xMax] + 200}] [$box yMin]
  $inst setPlacementStatus PLACED
}

set hop_buffers 0
set report [open $build/reports/3_2_scan_chains.rpt w]
puts $report "chain  position  polarity  flop"

foreach clock [lsort [array names chains_of]] {
  set ports  $chains_of($clock)
  set in_pin [$block findBTerm "scan_in\[[lindex $ports 0]\]"]
  set chains [chains_by_sector $flops($clock) [centre $in_pin] [llength $ports]]

  foreach port $ports members $chains {
    # head: a buffer beside scan_in, whose port has no load yet
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    if {[llength [[$in_bterm getNet] getITerms]]} {
      error "scan_in\[$port\] already has loads"
    }
    set head     [odb::dbInst_create $block $buffer_master scan_input$port]
    set head_net [odb::dbNet_create $block scan_chain${port}_head]
    [$head findITerm A] connect [$in_bterm getNet]
    [$head findITerm Y] connect $head_net
    place_beside_pin $head $in_bterm

    set previous $head_net
    set previous_flop ""
    set position 0
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      if {$previous_flop ne ""} {
        lassign [centre $previous_flop] x1 y1
        lassign [centre $flop] x2 y2
        set hop [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / [$block getDbUnitsPerMicron]}]
        if {$hop > $hop_buffer_um} {
          set name "scan_hop${port}_$position"
          set hop_buffer [odb::dbInst_create $block $hop_buffer_master $name]
          set hop_net [odb::dbNet_create $block $name]
          [$hop_buffer findITerm A] connect $previous
          [$hop_buffer findITerm Y] connect $hop_net
          $hop_buffer setLocation $x1 $y1
          $hop_buffer setPlacementStatus PLACED
          set previous $hop_net
          incr hop_buffers
          puts $report [format "%5d  %8s  %-8s  %s, %.1f um" $port "" buffer $name $hop]
        }
      }
      reconnect $scan_input $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_flop $flop
      puts $report [format "%5d  %8d  %-8s  %s" $port $position \
        [expr {$position % 2 ? "inverted" : "true"}] [$flop getName]]
      incr position
    }
    if {[is_first_stage [lindex $members end]]} {
      error "chain $port ends on the first stage [[lindex $members end] getName]"
    }

    # tail: the port buffer of scan_out, which the RTL ties low, takes the
    # chain's last flop
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set tail [[[$out_bterm getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$tail getMaster] getName]]} {
      error "scan_out\[$port\] is driven by [$tail getName], not its port buffer"
    }
    set tie_net [[$tail findITerm A] getNet]
    set tie [[$tie_net getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "the buffer of scan_out\[$port\] is driven by [$tie getName], not a tie cell"
    }
    reconnect [$tail findITerm A] $previous

    # The tie cell goes with its last load.
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    puts [format "scan_chains: chain %d on %s, %d flops, scan_out %s" $port $clock \
      [llength $members] [expr {[llength $members] % 2 ? "inverted" : "true"}]]
  }
}
close $report
puts "scan_chains: $hop_buffers hops longer than $hop_buffer_um um buffered"

# ----------------------------------------------------------------------------
# scan ports of the slices
# ----------------------------------------------------------------------------

# The slices' scan ports stand at the south end of the west edge with the
# other scan pins, and the north slices' chains start and end up to 159 um
# away. Timing-driven placement takes out their port buffers, so the port
# alone drove the wire to a repair buffer beside the slice: in top run 27
# the far end of scan_in[28] read 364.9 ps at SS on the routed wires, over
# the 320 ps limit, and scan_out[28] 260.1 ps. So each scan port whose other
# end lies more than 50 um away gets a row of buffers between the two, one
# for each 50 um of the way, with the one nearest the port beside its pin.
set row_master     [$db findMaster BUFx4f_ASAP7_75t_L]
set row_spacing_um 50.0
set row_buffers 0

# buffer_row NAME FROM TO BTERM: a row of buffers from the net FROM to the
# net TO, spread from the centre of TO's far end toward the pin of BTERM
# (scan_in) or from FROM's driver toward it (scan_out)
proc buffer_row {name count from to start bterm towards_pin} {
  global block row_master row_buffers
  lassign [centre $bterm] pin_x pin_y
  lassign $start far_x far_y
  set previous $from
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $row_master ${name}_$index]
    set output [expr {$index == $count - 1 ? $to : [odb::dbNet_create $block ${name}_$index]}]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    # the share of the way from the pin
    set share [expr {$towards_pin ? double($count - 1 - $index) / $count : double($index) / $count}]
    if {$share == 0.0} {
      place_beside_pin $buffer $bterm
    } else {
      $buffer setLocation [expr {round($pin_x + ($far_x - $pin_x) * $share)}] \
        [expr {round($pin_y + ($far_y - $pin_y) * $share)}]
      $buffer setPlacementStatus PLACED
    }
    set previous $output
    incr row_buffers
  }
}

proc way_um {from to} {
  global block
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double([$block getDbUnitsPerMicron])}]
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction port]} continue
  set net [$bterm getNet]
  if {$direction eq "in"} {
    set ends [$net getITerms]
  } else {
    set ends [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  }
  if {![llength $ends]} continue
  set far_x 0.0
  set far_y 0.0
  foreach iterm $ends {
    lassign [$iterm getAvgXY] found x y
    set far_x [expr {$far_x + $x / double([llength $ends])}]
    set far_y [expr {$far_y + $y / double([llength $ends])}]
  }
  set way   [way_um [centre $bterm] [list $far_x $far_y]]
  set count [expr {int(ceil($way / $row_spacing_um))}]
  if {$count < 2} continue

  # The port's net keeps the port; the far end moves to a net of its own.
  set far_net [odb::dbNet_create $block scan_${direction}_row$port]
  foreach iterm $ends {
    reconnect $iterm $far_net
  }
  if {$direction eq "in"} {
    buffer_row scan_in_row${port} $count $net $far_net [list $far_x $far_y] $bterm 0
  } else {
    buffer_row scan_out_row${port} $count $far_net $net [list $far_x $far_y] $bterm 1
  }
  puts [format "scan_chains: scan_%s\[%d\] and its far end %.1f um apart, %d buffers between" \
    $direction $port $way $count]
}
puts "scan_chains: $row_buffers buffers between the slices' scan ports and their far ends"

# New buffers join the supply nets.
global_connect

write_stage 3_2_scan_chains
