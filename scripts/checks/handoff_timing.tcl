# ============================================================================
# handoff_timing.tcl    netlist, parasitics and constraints of one view
# ============================================================================

# Runs a command with its messages caught, then prints each of them as one
# line under its kind, so that the driver can count them. An error is raised
# again once the messages are out.
proc captured {kind command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
    if {[string trim $line] ne ""} {
      puts "$kind $line"
    }
  }
  if {$failed} {
    error $message
  }
}

foreach lib $::env(CHECKS_LIBERTY) {
  read_liberty $lib
}

captured LINK {
  read_verilog $::env(CHECKS_NETLIST)
  link_design  $::env(CHECKS_CELL)
}

# ----------------------------------------------------------------------------
# parasitics and constraints
# ----------------------------------------------------------------------------

captured SPEF {read_spef $::env(CHECKS_SPEF)}

set ::clock_tree_built 1
captured SDC {read_sdc $::env(CHECKS_SDC)}

# ----------------------------------------------------------------------------
# endpoints
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# so the registers behind it launch nothing and their paths go untimed
# (sign-off times them). Such a register is found by its clock pin in the
# fan-out of the gate's output.
set behind_held_gate [dict create]
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICGx*_ASAP7_*"] {
  set held {}
  foreach enable {SE ENA} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $enable"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $enable
    }
  }
  if {![llength $held]} continue
  puts "HELD_GATE [get_full_name $gate] [join $held /]"
  foreach pin [get_fanout -flat -from [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] {
    if {[get_property $pin is_register_clock]} {
      dict set behind_held_gate [get_full_name $pin] [get_full_name $gate]
    }
  }
}

# check_setup also lists an endpoint that only a set_max_delay from an
# unclocked input bounds, such as a reset synchronizer's first stage. Such an
# endpoint has a finite slack and is counted as bounded. An endpoint whose
# every startpoint is a register behind a held gate is counted as gated, and
# every other one as unconstrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {There (are|is) \d+ unconstrained endpoints?\.} $line]} {
    puts "CHECK_SETUP $line"
    continue
  }
  set name [string trim $line]
  set endpoint [get_pins -quiet $name]
  set pin $endpoint
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set endpoint [get_ports $name]
    set pin [sta::get_port_pin $endpoint]
  }
  if {[llength $pin] != 1} {
    puts "UNPARSED $line"
  } elseif {[get_property $pin slack_max] ne "INF"} {
    puts [format "ENDPOINT bounded %s %.1f" $name [get_property $pin slack_max]]
  } else {
    set gates {}
    set others 0
    foreach start [get_fanin -flat -startpoints_only -to $endpoint] {
      if {[dict exists $behind_held_gate [get_full_name $start]]} {
        dict set gates [dict get $behind_held_gate [get_full_name $start]] 1
      } else {
        incr others
      }
    }
    if {[dict size $gates] && !$others} {
      puts "ENDPOINT gated $name [dict size $gates] [lindex [dict keys $gates] 0]"
    } else {
      puts "ENDPOINT unconstrained $name"
    }
  }
}

# ----------------------------------------------------------------------------
# annotation
# ----------------------------------------------------------------------------

# An output left open, such as a clock tree's dummy load, has no net and so
# no parasitics. It is counted apart from the nets.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match Found* $name]} {
    puts "ANNOTATION $name"
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
    puts "OPEN $name"
  } else {
    puts "UNANNOTATED $name"
  }
}

puts [format "SLACK setup %.1f hold %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts "HANDOFF END"
