# ============================================================================
# handoff_latency.tcl    flat clock arrival at every register, one corner
# ============================================================================

foreach lib $::env(CHECKS_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(CHECKS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECKS_CELL)

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------

read_spef $::env(CHECKS_SPEF)
foreach {partition spef} $::env(CHECKS_PARTITION_SPEF) {
  foreach instance [get_cells -filter "ref_name == $partition"] {
    read_spef -path [get_full_name $instance] $spef
  }
}

# ----------------------------------------------------------------------------
# constraints as the timing view saw them
# ----------------------------------------------------------------------------

# The view is written with no driving cell, no source latency and no
# derates, so the arrivals here are taken the same way.
rename set_driving_cell checks_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::scan_en_free     1
read_sdc $::env(CHECKS_SDC)
rename set_driving_cell {}
rename checks_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# earliest and latest register of each clock edge
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set edges [list rise [sta::time_sta_ui [lindex [$clock waveform] 0]] \
                  fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
  set registers [all_registers -clock_pins -clock $clock]
  foreach type {min max} {
    foreach {edge time} $edges {
      set values {}
      foreach pin $registers {
        set arrival [get_property $pin arrival_${type}_$edge]
        if {[string is double -strict $arrival]} {
          lappend values [list [expr {$arrival - $time}] [get_full_name $pin]]
        }
      }
      set values [lsort -real -index 0 $values]
      set chosen [expr {$type eq "min" ? [lindex $values 0] : [lindex $values end]}]
      if {[llength $chosen]} {
        puts [format "LATENCY %s %s %s %.3f %d %s" $port $edge $type [lindex $chosen 0] \
          [llength $values] [lindex $chosen 1]]
      }
    }
  }
}

puts "HANDOFF END"
