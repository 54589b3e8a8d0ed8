# ============================================================================
# repair.tcl    electrical and setup repair after placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 3_2_scan_chains
set_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# broadcast drivers
# ----------------------------------------------------------------------------

# Each driver of a broadcast into the slices (global_place.tcl), and then
# each feed of a pair of drivers, takes the smallest buffer that holds its
# loads to this slew at the slow corner on the placement's estimate. They are sized again after repair_design,
# whose buffers on the long nets into them change their input slew, and
# finally on the global routes (global_route.tcl), since the estimate read
# 150 ps where the global routes read up to 268 ps.
set broadcast_slew  150.0
set broadcast_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}

# Drivers first, then the feeds, whose loads are the drivers' inputs.
proc broadcast_cells {} {
  return [concat [get_cells -quiet {broadcast*_south broadcast*_north}] [get_cells -quiet broadcast*_feed]]
}

proc size_broadcast_drivers {} {
  global broadcast_slew broadcast_sizes
  set sizes [dict create]
  set worst_slew 0.0
  foreach driver [broadcast_cells] {
    set output [get_nets -of_objects [get_pins -of_objects $driver -filter direction==output]]
    set loads  [get_pins -of_objects $output -filter direction==input]
    foreach size $broadcast_sizes {
      replace_cell $driver [lindex [get_lib_cells */${size}_ASAP7_75t_L] 0]
      set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
      if {$slew <= $broadcast_slew} break
    }
    dict incr sizes $size
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  estimate_parasitics -placement
  puts [format "repair: broadcast drivers %s, worst load pin %.1f ps" $sizes $worst_slew]
}

size_broadcast_drivers

# ----------------------------------------------------------------------------
# electrical and setup repair
# ----------------------------------------------------------------------------

repair_design
size_broadcast_drivers
repair_timing -setup -repair_tns 100

report_stage 3_3_repair

write_stage 3_3_repair
