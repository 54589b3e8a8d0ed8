# ============================================================================
# pdn.tcl    power grid of the top level
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 2_4_tapcell

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core       [$block getCoreArea]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_y     [ord::dbu_to_microns [$core yMin]]
set core_top   [ord::dbu_to_microns [$core yMax]]

# slice bands, south to north
set bands [lmap box [slice_boxes] {list [lindex $box 1] [lindex $box 3]}]

# ----------------------------------------------------------------------------
# supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Under the lane, the rows of the strips are 24 um from the nearest M7 pair,
# and the M6 straps carry their current that far: with M6 straps of 0.288 um
# every 4.32 um, top run 10 dropped 2.37% at the pass-through's north
# registers there against 0.73% elsewhere. M6 holds almost no signal at the
# top (3.5% of its tracks after global routing in top run 10), so its straps
# are now the widest the layer allows, twice as often.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 0.54

# ----------------------------------------------------------------------------
# M7: pairs at the bump pitch over the slices, and over the side regions
# ----------------------------------------------------------------------------

# A pair is two 0.544 um straps 0.544 um apart, centred on its position. The
# offset of a stripe is that of its first strap's centre line from the core.
set m7_width   0.544
set m7_spacing 0.544
set m7_half    [expr {($m7_width + $m7_spacing) / 2}]

proc add_m7_pairs {first pitch count} {
  global core_x m7_width m7_spacing m7_half
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $pitch -offset [expr {$first - $m7_half - $core_x}] -number_of_straps $count \
    -extend_to_boundary
}

# Pairs at x = 31 + 50i over the slices, which leave a 48 um gap for the
# load-return lane.
set slice_east  [lindex [lindex [slice_boxes] 0] 2]
set slice_pairs [expr {int(($slice_east - $m7_origin) / $m7_pitch) + 1}]
add_m7_pairs $m7_origin $m7_pitch $slice_pairs

# The slices run 45 um past the last pair, where the M6 run alone would drop
# more than the slice's share (grid note), so one more pair stands 5 um inside
# their east end. It also feeds the east strip.
add_m7_pairs [expr {$slice_east - 5.0}] $m7_pitch 1

# two pairs in the west column
add_m7_pairs 8.0 8.0 2

# The sign-off's grid model feeds each slice at its pins' ends and middle.
# The middle, x = 175.1 um, lies 6.4 um from the nearest pair at x = 181, and
# in top run 12 that run of the slices' M6 straps took 9.6 of the 21.5 mV
# that slice 7 dropped. A pair over the slices' middle feeds it directly; it
# stands 8.6 um east of the load-return lane.
set slice_west [lindex [lindex [slice_boxes] 0] 0]
add_m7_pairs [expr {($slice_west + $slice_east) / 2}] $m7_pitch 1

# The pass-through's north and middle registers sit under the lane, in
# fences from x = 126 to 186 um, up to 25 um from the pairs at x = 131 and
# 175.1 um, and their M6 straps carried the current that far: in top run 14
# the north strip's cells there dropped 13.5 mV on VSS against 12.6 mV
# (1.8%), and 8 to 9.5 mV under those two pairs. A pair at the lane's centre
# feeds them directly. It splits the bus into the lane's two halves, 9.5 um
# each, and takes 1.6 um of the M7 open over the slices.
lassign [lane_bounds $die_width] lane_low lane_high
add_m7_pairs [expr {($lane_low + $lane_high) / 2}] $m7_pitch 1

# ----------------------------------------------------------------------------
# M8: 2 um pairs, two over each slice and one over each strip and the channel
# ----------------------------------------------------------------------------

set m8_width   2.0
set m8_spacing 1.0
set m8_half    [expr {($m8_width + $m8_spacing) / 2}]

# Two pairs over each slice, each centred on the M6 supply straps of one half
# of the slice, keep the M7 run between M8 and M6 short.
set slice_master [[ord::get_db] findMaster rf_slice]
set slice_middle [expr {[ord::dbu_to_microns [$slice_master getHeight]] / 2}]
set halves {{} {}}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set center [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set half [expr {$center < $slice_middle ? 0 : 1}]
      lset halves $half [concat [lindex $halves $half] $center]
    }
  }
}

set m8_rows {}
foreach straps $halves {
  if {![llength $straps]} {
    error "rf_slice has no M6 supply strap in one half"
  }
  set local [expr {([tcl::mathfunc::min {*}$straps] + [tcl::mathfunc::max {*}$straps]) / 2}]
  foreach band $bands {
    lappend m8_rows [expr {[lindex $band 0] + $local}]
  }
}

# A stripe must lie inside the core, so the strip pairs are centred on the
# core's part of each strip.
lappend m8_rows [expr {($core_y + [lindex $bands 0 0]) / 2}]
lappend m8_rows [expr {([lindex $bands 3 1] + [lindex $bands 4 0]) / 2}]
lappend m8_rows [expr {([lindex $bands end 1] + $core_top) / 2}]

foreach row [lsort -real $m8_rows] {
  add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
    -offset [expr {$row - $m8_half - $core_y}] -pitch $die_height -number_of_straps 1 \
    -extend_to_boundary
}

# ----------------------------------------------------------------------------
# M9: 2 um straps at half the bump pitch, two of each net under each bump column
# ----------------------------------------------------------------------------

set m9_width   2.0
set m9_spacing 1.0
set m9_pitch   [expr {$bump_pitch / 2}]

# Each net has two straps under each pad, the nets alternating 1 um apart.
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing \
  -nets {VSS VDD VSS VDD} -pitch $m9_pitch \
  -offset [expr {$m9_pitch - 2 * $m9_width - 1.5 * $m9_spacing - $core_x}] -extend_to_boundary

# ----------------------------------------------------------------------------
# connections
# ----------------------------------------------------------------------------

# The default via arrays of the upper layers break the cut spacing rules, so
# their cut pitch is set.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# slices
# ----------------------------------------------------------------------------

# The M7 straps join the supply pins of each slice on M6. The halo is half
# that of the rows, so that the M5 and M6 straps of the side regions reach
# past their last row and keep its vias.
set pdn_halo [list [expr {$halo_x / 2}] [expr {$halo_y / 2}] [expr {$halo_x / 2}] [expr {$halo_y / 2}]]
define_pdn_grid -macro -name slices -cells rf_slice -voltage_domains CORE \
  -halo $pdn_halo -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_5_pdn
