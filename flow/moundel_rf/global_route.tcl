# ============================================================================
# global_route.tcl    M7 lane, global routing and repair on its parasitics
# ============================================================================

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $build/4_2_cts_repair.odb
set ::clock_tree_built 1
read_constraints
set_parasitics

set block      [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]

# ----------------------------------------------------------------------------
# layers
# ----------------------------------------------------------------------------

# M8 and M9 carry the supply only. The clock stays off M2 and M3, whose
# narrow wires would slow its edges.
#
# The global router blocks the top routing layer over a macro that blocks
# the layer below it, so with M7 on top it saw no track at all over the
# slices, and the bus overflowed by 100,000 tracks. M8 is therefore in the
# router's range with no capacity, which frees M7 and keeps M8 empty. The
# detailed router stops at M7.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# ----------------------------------------------------------------------------
# clock ports
# ----------------------------------------------------------------------------

# The tree gives its root nets double spacing, the net from a clock port to
# its first buffer too, while the ports stand one track apart on the west
# edge. In top run 26 the router's one marker was that spacing between the
# ring_clk and ring_update pins on M6. These short nets take the default
# rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || ![llength [$net getBTerms]]} continue
  $net setNonDefaultRule NULL
  puts "[$net getName]: default rule from its port to its first buffer"
}

# ----------------------------------------------------------------------------
# M7 over the slices
# ----------------------------------------------------------------------------

# Over a slice, M7 belongs to the load-return bus and the supply straps.
# Obstructions keep every other net off M7 over the slices, except in the gap
# between the two M7 pairs around the lane and in the gap on each side of it,
# so nets that cross the slice stack use those gaps, the west column or the
# east strip. The 20 um lane alone held the 514 bus wires across the slices
# at 89% of its tracks, and global routing had not converged after 28 rounds.
# With the lane's gap alone open, a repair buffer's net from the south strip
# to the middle channel at x = 208 to 245 um found no way across in top run
# 14's first attempt (163 tiles of overflow, and the incremental routing
# after repair did not end). The obstructions are taken out again after
# detailed routing.
set m7 [[ord::get_db_tech] findLayer M7]
lassign [lane_bounds $die_width] lane_low lane_high
set gap_centre [expr {($lane_low + $lane_high) / 2}]
set gap_low    [expr {$gap_centre - 3 * $m7_pitch / 2 + 1.0}]
set gap_high   [expr {$gap_centre + 3 * $m7_pitch / 2 - 1.0}]
foreach box [slice_boxes] {
  lassign $box x_low y_low x_high y_high
  foreach {left right} [list $x_low $gap_low $gap_high $x_high] {
    odb::dbObstruction_create $block $m7 \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $y_high]
  }
}
puts [format "M7 over the slices open from %.1f to %.1f um, lane %.1f to %.1f um" \
  $gap_low $gap_high $lane_low $lane_high]

# ----------------------------------------------------------------------------
# global routing
# ----------------------------------------------------------------------------

# The router's rounds against overflow are capped, and what overflow is left
# goes to the detailed router, so that a congested design still reaches its
# DRC count.
pin_access
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints_on_parasitics
file delete $build/reports/5_1_before_repair.rpt $build/reports/5_1_global_route.rpt
report_stage_timing $build/reports/5_1_before_repair.rpt

# ----------------------------------------------------------------------------
# repair on global-route parasitics
# ----------------------------------------------------------------------------

# Routing lengthens nets beyond the global routes (top run 10 ended with 394
# pins over the slew limit at SS), so the repair aims at 80% of each limit.
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
  -max_buffer_percent $hold_buffer_percent -verbose

# Legal places for the new cells, and routes for the nets they touch. The
# incremental router stops on congestion (GRT-0232) unless it is allowed at
# the start, as the first routing allows it: a trial of this flow on the
# placed slice's views stopped there with 24 tiles of overflow.
global_route -start_incremental -allow_congestion
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# ----------------------------------------------------------------------------
# broadcast drivers on the global routes
# ----------------------------------------------------------------------------

# Each broadcast driver (global_place.tcl), and then each feed of a pair of
# drivers (repair.tcl), takes the smallest buffer that holds its loads to
# this slew at the slow corner on the global routes.
# The routed wires read up to 17% more than the global routes in the trial
# with one driver a net (268 ps against 313 ps), so this leaves the slice
# views' 250 ps after routing. It stays under repair_design's 200 ps, which
# would otherwise add buffers to these nets in the rounds below. The masters
# are swapped in the database, and the slews read on the parasitics that the
# repair above left. An estimate here registers the estimator's database
# callbacks, the swaps then mark their nets stale, and the next repair stops
# on EST-0104, as replace_cell does (top run 29).
set broadcast_slew  180.0
set broadcast_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set broadcast_count [dict create]
set broadcast_worst 0.0

# size_driver DRIVER SIZES FLAVOUR SLEW: DRIVER takes each of SIZES in turn
# until its loads' worst slew at the slow corner is at most SLEW, or the
# last; returns that size and slew
proc size_driver {driver sizes flavour slew_limit} {
  set inst   [sta::sta_to_db_inst $driver]
  set output [get_nets -of_objects [get_pins -of_objects $driver -filter direction==output]]
  set loads  [get_pins -of_objects $output -filter direction==input]
  foreach size $sizes {
    set master [[ord::get_db] findMaster ${size}${flavour}]
    if {$master eq "NULL"} continue
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    if {$slew <= $slew_limit} break
  }
  return [list $size $slew]
}

global_route -start_incremental -allow_congestion
foreach driver [concat [get_cells -quiet {broadcast*_south broadcast*_north}] [get_cells -quiet broadcast*_feed]] {
  lassign [size_driver $driver $broadcast_sizes _ASAP7_75t_L $broadcast_slew] size slew
  dict incr broadcast_count $size
  set broadcast_worst [expr {max($broadcast_worst, $slew)}]
}
puts [format "global route: broadcast drivers and feeds %s, worst load pin %.1f ps" $broadcast_count $broadcast_worst]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# Legalising the repair's buffers in the crowded channels moves them off the
# places that the repair chose, and the nets routed again after it were not
# judged. Their slew and the hold at the fast corner are read on the new
# routes and repaired again, until both hold or three rounds have passed.
# Each round repairs before it opens the incremental route, as the first
# repair does.
# Hold is repaired again when it falls under the floor: in top run 23 the
# first repair ended at +15.0 ps, the new routes read +11.8 ps, and the
# routed wires +0.3 ps at FF.
set grt_hold_floor 12.0
set fast_scene     [sta::find_scene fast]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $fast_scene min]}]
  puts [format "global route: %d slew and capacitance misses, hold %+.1f ps at the fast corner after legalisation, round %d" \
    $misses $hold $round]
  if {$misses == 0 && $hold >= $grt_hold_floor} break
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
    -max_buffer_percent $hold_buffer_percent -verbose
  global_route -start_incremental -allow_congestion
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
}

# ----------------------------------------------------------------------------
# long repair chains
# ----------------------------------------------------------------------------

# The repair's chains along the middle channel read more on the routed wires
# than here: in top run 29, place2535/A read 335.6 ps against 320 ps after
# routing. Each repair buffer whose farthest load lies over 120 um away is
# sized like a broadcast driver, never below its own size and in its own
# threshold flavour. This comes after the last repair, since the swaps mark
# their nets' parasitics stale and a repair after them stops on EST-0104.
set chain_length 120.0
set chain_sizes  {BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx12f BUFx16f}
set chain_count  [dict create]
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
foreach driver [get_cells -quiet place*] {
  set inst [sta::sta_to_db_inst $driver]
  if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} continue
  set first [lsearch -exact $chain_sizes $size]
  if {$first < 0} continue
  set output [$inst findITerm Y]
  lassign [$output getAvgXY] -> x y
  set far 0
  foreach iterm [[$output getNet] getITerms] {
    lassign [$iterm getAvgXY] -> load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {[ord::dbu_to_microns $far] <= $chain_length} continue
  set before [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets -of_objects \
    [get_pins -of_objects $driver -filter direction==output]] -filter direction==input] {get_property $pin slew_max}]]
  lassign [size_driver $driver [lrange $chain_sizes $first end] $flavour $broadcast_slew] new_size slew
  dict incr chain_count "$size to $new_size"
  puts [format "global route: chain %s %.0f um, %s to %s, worst load pin %.1f to %.1f ps" \
    [get_full_name $driver] [ord::dbu_to_microns $far] $size $new_size $before $slew]
}
puts "global route: chain drivers $chain_count"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
global_connect

write_stage 5_1_global_route

estimate_parasitics -global_routing
report_stage 5_1_global_route
report_stage_timing $build/reports/5_1_global_route.rpt

# ----------------------------------------------------------------------------
# nets on M7 over the slices
# ----------------------------------------------------------------------------

set stack_low  [ord::microns_to_dbu [lindex [slice_boxes] 0 1]]
set stack_high [ord::microns_to_dbu [lindex [slice_boxes] end 3]]
set bus    0
set others {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] ne $m7 || [$box yMax] <= $stack_low || [$box yMin] >= $stack_high} continue
    set members [concat [lmap bterm [$net getBTerms] {$bterm getName}] \
      [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
    if {[lsearch -regexp $members {^(pt_|u_passthrough\.|bus_driver)}] >= 0} {
      incr bus
    } else {
      lappend others [$net getName]
    }
    break
  }
}
puts "M7 over the slices: $bus load-return nets, [llength $others] others"
if {[llength $others]} {
  puts "  [join [lrange $others 0 19] {, }]"
}
