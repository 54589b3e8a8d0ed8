# ============================================================================
# global_place.tcl    port buffers, register fences and global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 2_5_pdn
set_parasitics

buffer_ports -inputs -outputs

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_right  [ord::dbu_to_microns [$core xMax]]

set slices [slice_boxes]
lassign [lindex $slices 0] slice_west south_edge slice_east
set channel_low  [lindex $slices 3 3]
set channel_high [lindex $slices 4 1]
set north_edge   [lindex $slices 7 3]

# ----------------------------------------------------------------------------
# register fences
# ----------------------------------------------------------------------------

# Registers at the data or clock pins given. Data pins only, so that a scan
# path out of a stage does not count.
proc flops_of {pins} {
  set flops {}
  foreach pin $pins {
    if {[regexp {/(D|CLK)$} [get_full_name $pin]]} {
      lappend flops [$pin instance]
    }
  }
  return [lsort -unique $flops]
}

proc port_buffers {pattern} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

# The gates of each bus bit ahead of a stage's registers, or of the output
# ports given: every cell whose output feeds one data pin or port alone,
# followed back through such cells. Left out, they were placed along the
# middle channel and the strips, and each bit then crossed the slices
# outside the lane, where no layer below M7 is free.
proc bit_logic {flops {ports {}}} {
  set cells {}
  set nets {}
  foreach flop $flops {
    lappend nets [[[sta::sta_to_db_inst $flop] findITerm D] getNet]
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $ports [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$loads != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || $inst in $cells} continue
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cells
}

proc add_fence {name count flops extra x_low y_low x_high y_high} {
  if {[llength $flops] != $count} {
    error "fence $name: expected $count registers, traced [llength $flops]"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst [sta::sta_to_db_inst $flop]
  }
  foreach inst $extra {
    $group addInst $inst
  }
  puts [format "fence %-12s %3d registers and %3d cells, x %.1f to %.1f, y %.1f to %.1f" \
    $name [llength $flops] [llength $extra] $x_low $x_high $y_low $y_high]
}

# The three stages of the load-return bus are traced from its ports: the
# north stage from pt_in, the middle stage from the north stage, the south
# stage from pt_out. Each gets a fence three times the lane's width, under
# the lane in the north strip, the middle channel and the south strip.
# Without them, global placement left some of the flops in the gaps between
# slices, which legalization then moved by up to 48 um. At twice the lane's
# width, the strips' fences were so full that repair buffers were legalized
# 80 um away along the strip.
lassign [lane_bounds [ord::dbu_to_microns [[$block getDieArea] xMax]]] lane_low lane_high
set lane_width [expr {$lane_high - $lane_low}]
set bus_low    [expr {$lane_low - $lane_width}]
set bus_high   [expr {$lane_high + $lane_width}]

set north  [flops_of [get_fanout -from [get_ports pt_in_*] -endpoints_only -flat]]
set middle [flops_of [get_fanout -endpoints_only -flat \
             -from [get_pins -of_objects $north -filter "direction == output"]]]
set south  [flops_of [get_fanin -to [get_ports pt_out_*] -startpoints_only -flat]]

add_fence bus_north 257 $north [lsort -unique [concat [port_buffers pt_in_*] [bit_logic $north]]] \
  $bus_low [expr {$north_edge + $halo_y}] $bus_high $core_top
add_fence bus_middle 257 $middle [bit_logic $middle] \
  $bus_low [expr {$channel_low + $halo_y}] $bus_high [expr {$channel_high - $halo_y}]
add_fence bus_south 257 $south [bit_logic $south pt_out_*] \
  $bus_low $core_bottom $bus_high [expr {$south_edge - $halo_y}]

# The result tag registers (T1) sit at the east end of the middle channel,
# so that the tag inputs keep their budget and the wakeup path starts at the
# east edge. Left free, they were spread over the whole channel.
set tags [flops_of [get_fanout -from [get_ports rs_tag_*] -endpoints_only -flat]]
add_fence tags 30 $tags [port_buffers rs_tag_*] \
  [expr {$slice_east - 40.0}] [expr {$channel_low + $halo_y}] \
  $core_right [expr {$channel_high - $halo_y}]

# ----------------------------------------------------------------------------
# bus wires across the slices
# ----------------------------------------------------------------------------

# The bus wires from the north and middle stages cross the slices in the
# lane, where no row is. Buffers that timing-driven placement and repair put
# on them were legalized up to 115 um along the strip and channel, and the
# bus then left the lane. These nets are kept as they are from here on. A
# stage's register is a scan flop of one drive strength, whose output QN
# cannot carry the 107 um across the slices: in top run 12, 100 of the 106
# nets over the 320 ps slew limit at SS were these wires (up to 465 ps,
# 31 fF). So each wire gets a buffer of its own beside its register, in the
# register's fence, and the buffer alone drives the kept wire.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set crossing 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_passthrough\.(north|middle)_} [$inst getName]]} continue
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set wire [$output getNet]
  set name "bus_driver$crossing"
  set driver [odb::dbInst_create [ord::get_db_block] $driver_master $name]
  set local [odb::dbNet_create [ord::get_db_block] $name]
  $output disconnect
  $output connect $local
  [$driver findITerm A] connect $local
  [$driver findITerm Y] connect $wire
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $driver
  }
  lassign [$inst getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  $wire setDoNotTouch 1
  incr crossing
}
puts "global_place: $crossing bus nets across the slices kept, each driven by a buffer beside its register"

# ----------------------------------------------------------------------------
# broadcasts into the slices
# ----------------------------------------------------------------------------

# Indices, selects and controls that reach every slice run about 180 um
# along the west or east edge of the slice stack. Left to repair, they were
# buffered from one end by BUFx2 cells, and in top run 23 their slice pins
# read up to 359 ps at SS against the slice views' 250 ps. One driver at the
# middle of the stack still left 93 um of M3 each way, and the far pins read
# up to 313 ps on the routed wires. So each such net drives two buffers
# beside the stack, one at the middle of the slice pins south of the middle
# channel and one north of it, and each of them drives its four slices. The
# net's other loads stay with the original driver. repair.tcl and
# global_route.tcl size the new drivers.
#
# The source of such a net is often a small select cell of the middle
# channel (AO21x1, INVx1). Left to drive both drivers' inputs, 106 um apart,
# it reached them over some 125 um of wire, partly through a BUFx2 that
# timing-driven placement put beside the far driver: the global routes read
# 240 ps at broadcast83_south/A, under repair_design's 256 ps, and the routed
# wires of top run 25 read 384 ps at sign-off's slow corner (19 such pins
# over the 320 ps limit). So each pair of drivers also gets a feed buffer,
# which the source drives with its other loads and which drives the pair.
# Global placement places the feed between its source and the two drivers;
# its output net is dont_touch there, which keeps the buffer removal of
# timing-driven placement from taking the feed out.
set broadcast_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set broadcast_width  [ord::dbu_to_microns [$broadcast_master getWidth]]
set broadcast_nets  0
set broadcast_feeds 0
set broadcasts {}
set feeds {}
foreach net [$block getNets] {
  set slice_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rf_slice" && [$iterm isInputSignal]
        && [[$iterm getMTerm] getName] ne "clk"} {
      lappend slice_pins $iterm
    }
  }
  if {[llength $slice_pins] < 8} continue

  set x_sum 0.0
  set halves {south {} north {}}
  foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + [ord::dbu_to_microns $x]}]
    set y [ord::dbu_to_microns $y]
    dict lappend halves [expr {$y < $channel_low ? "south" : "north"}] [list $iterm $y]
  }
  if {$x_sum / [llength $slice_pins] < ($slice_west + $slice_east) / 2} {
    set x [expr {$slice_west - $halo_x - $broadcast_width - 0.2}]
  } else {
    set x [expr {$slice_east + $halo_x + 0.2}]
  }

  set feed_net $net
  if {[llength [dict get $halves south]] && [llength [dict get $halves north]]} {
    set feed     [odb::dbInst_create $block $broadcast_master "broadcast${broadcast_nets}_feed"]
    set feed_net [odb::dbNet_create $block "broadcast${broadcast_nets}_feed"]
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $feed_net
    $feed setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $channel_low]
    $feed setPlacementStatus PLACED
    lappend feeds $feed_net
    incr broadcast_feeds
  }

  dict for {half group} $halves {
    if {![llength $group]} continue
    set group  [lsort -real -index 1 $group]
    set y      [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
    set name   "broadcast${broadcast_nets}_$half"
    set driver [odb::dbInst_create $block $broadcast_master $name]
    set output [odb::dbNet_create $block $name]
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $output
    }
    [$driver findITerm A] connect $feed_net
    [$driver findITerm Y] connect $output
    $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $driver setPlacementStatus FIRM
    lappend broadcasts $driver
  }
  if {$feed_net ne $net} {
    $feed_net setDoNotTouch 1
  }
  incr broadcast_nets
}
puts "global_place: $broadcast_nets broadcasts into the slices, with [llength $broadcasts] drivers at the middle of their slice pins and $broadcast_feeds feeds"

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------

# A first pass without the pins gives the west pins their place near their
# logic. The regions of the pin stage are kept in the database.
global_placement -skip_io -density 0.6
place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance_in_tracks -min_distance 1

global_placement -timing_driven -routability_driven -density 0.6

# The broadcast drivers stood fixed through global placement, which would
# otherwise pull each toward its source, and are legalized with the rest.
foreach driver $broadcasts {
  $driver setPlacementStatus PLACED
}
foreach feed_net $feeds {
  $feed_net setDoNotTouch 0
}

# The fences only guide global placement. Removed now, they let repair
# buffers sit among the fenced registers instead of being legalized out.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_stage 3_1_global_place

write_stage 3_1_global_place
