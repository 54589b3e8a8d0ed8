# ============================================================================
# clock_arrivals.tcl    earliest and latest register of the top, flat, one corner
# ============================================================================

# The top's view takes its clock tree paths from here (timing_view.tcl).
# Read on the slices' views, the arrival at a slice's clock pin sees the
# pin's whole capacitance (22.8 fF) at the pin, while in the slice most of it
# lies behind the resistance of its clock wire. On top run 25 the pair's
# BUFx16f then took 66.5 ps in place of 58.3 ps, and the view's latency came
# 5.6 to 8.5 ps over the flat arrivals at SS. So the arrivals are taken with
# both levels' netlists and parasitics, each slice's registers counted.

source [file dirname [info script]]/view_setup.tcl
handoff_read_kit $::env(HANDOFF_CORNER)

read_verilog $::env(HANDOFF_PARTITION_NETLIST)
read_verilog $::env(HANDOFF_NETLIST)
link_design  $::env(HANDOFF_CELL)

read_spef $::env(HANDOFF_SPEF)
set partitions [get_cells -filter "ref_name == $::env(HANDOFF_PARTITION)"]
if {![llength $partitions]} {
  error "no instance of $::env(HANDOFF_PARTITION) in $::env(HANDOFF_CELL)"
}
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $::env(HANDOFF_PARTITION_SPEF)
}

# Constraints as the view takes them: no driving cell, no source latency,
# no derates.
handoff_read_constraints $::env(HANDOFF_SDC)
unset_timing_derate

# One line a clock port, edge and type: PORT EDGE TYPE ARRIVAL_PS SINK
set output [open $::env(HANDOFF_ARRIVALS).tmp w]
foreach clock [all_clocks] {
  set port  [get_name [lindex [get_property $clock sources] 0]]
  set edges [list rise [sta::time_sta_ui [lindex [$clock waveform] 0]] \
                  fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
  set pins  [all_registers -clock_pins -clock $clock]
  foreach type {min max} {
    foreach {edge time} $edges {
      set chosen {}
      foreach pin $pins {
        set arrival [get_property $pin arrival_${type}_$edge]
        if {![string is double -strict $arrival]} continue
        set value [expr {$arrival - $time}]
        if {![llength $chosen]
            || ($type eq "min" && $value < [lindex $chosen 0])
            || ($type eq "max" && $value > [lindex $chosen 0])} {
          set chosen [list $value [get_full_name $pin]]
        }
      }
      if {![llength $chosen]} {
        error "no register of $port has a $type arrival on the $edge edge"
      }
      puts $output [format "%s %s %s %.5f %s" $port $edge $type {*}$chosen]
    }
  }
}
close $output
file rename -force $::env(HANDOFF_ARRIVALS).tmp $::env(HANDOFF_ARRIVALS)
puts "handoff: flat clock arrivals at $::env(HANDOFF_CORNER) in $::env(HANDOFF_ARRIVALS)"
