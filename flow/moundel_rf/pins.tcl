# ============================================================================
# pins.tcl    die pins by interface and edge
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 2_2_scan

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# slice bands, south to north
set bands [lmap box [slice_boxes] {list [lindex $box 1] [lindex $box 3]}]
set channel_low  [lindex $bands 3 1]
set channel_high [lindex $bands 4 0]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc edge_range {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# ----------------------------------------------------------------------------
# east: results and operands by slice, tags at the middle channel
# ----------------------------------------------------------------------------

# Slice k holds bits 8k to 8k+7 of each half. A pair is 128 bits, the even
# half in bits 0 to 63.
for {set k 0} {$k < 8} {incr k} {
  set names {}
  foreach {bus pairs} {rs_data 3 op_data 4} {
    for {set pair 0} {$pair < $pairs} {incr pair} {
      foreach half {0 64} {
        for {set bit 0} {$bit < 8} {incr bit} {
          lappend names "$bus\[[expr {128 * $pair + $half + 8 * $k + $bit}]\]"
        }
      }
    }
  }
  lassign [lindex $bands $k] low high
  set_io_pin_constraint -pin_names $names -region right:[edge_range $low $high]
}

set east_controls [port_names {rs_tag_* op_valid* op_ckpt_*}]
set_io_pin_constraint -pin_names $east_controls \
  -region right:[edge_range $channel_low $channel_high]

# ----------------------------------------------------------------------------
# west: clock and reset at the middle row, requests around it
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region left:[edge_range $channel_low $channel_high]

set requests [port_names {rd_* lk_* al_* cp_* pr_*}]
set_io_pin_constraint -pin_names $requests \
  -region left:[edge_range [lindex $bands 2 0] [lindex $bands 5 1]]

set scan [port_names {scan_*}]
set_io_pin_constraint -pin_names $scan \
  -region left:[edge_range 0 [lindex $bands 2 0]]

set ring [port_names {ring_*}]
set_io_pin_constraint -pin_names $ring \
  -region left:[edge_range [lindex $bands 6 0] $die_height]

# ----------------------------------------------------------------------------
# north and south: load-return bus lane
# ----------------------------------------------------------------------------

# The bus keeps its bit order from north to south. An M7 supply pair runs
# down the lane's centre, so each edge's pins form two ordered groups, one
# in each half of the lane.
lassign [lane_bounds $die_width] lane_low lane_high
set lane_centre [expr {($lane_low + $lane_high) / 2}]
set halves [list [edge_range $lane_low [expr {$lane_centre - 1.0}]] \
                 [edge_range [expr {$lane_centre + 1.0}] $lane_high]]
puts "load-return lane $lane_low to $lane_high um, split at $lane_centre um"

foreach {prefix edge} {pt_in top pt_out bottom} {
  set names [list ${prefix}_valid]
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend names "${prefix}_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names [lrange $names 0 128] -region $edge:[lindex $halves 0] -group -order
  set_io_pin_constraint -pin_names [lrange $names 129 end] -region $edge:[lindex $halves 1] -group -order
}

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------

place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance_in_tracks -min_distance 1

write_stage 2_3_pins
