# ============================================================================
# timing_view.tcl    Liberty view of the routed top for one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
source [file dirname [info script]]/view_setup.tcl

# ----------------------------------------------------------------------------
# libraries of this corner only
# ----------------------------------------------------------------------------

handoff_read_kit $corner
read_liberty $::env(HANDOFF_PARTITION_LIB)

# ----------------------------------------------------------------------------
# routed top and its parasitics
# ----------------------------------------------------------------------------

read_db   $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------

handoff_read_constraints $::env(HANDOFF_SDC)

write_timing_model -library_name moundel_rf_$corner -cell_name moundel_rf $::env(HANDOFF_VIEW)

# ----------------------------------------------------------------------------
# clock tree paths
# ----------------------------------------------------------------------------

# write_timing_model picks the earliest and latest sink counting a slice's
# own tree, but writes only the arrival at the slice's clock pin, so that
# the view's maximum fell below its minimum. The paths are written over the
# model's from the flat arrivals at every register of both levels
# (clock_arrivals.tcl, same corner and constraints, no derates), since on
# the slices' views the arrival at a slice's clock pin sees the pin's whole
# capacitance at the pin and came 5.6 to 8.5 ps late at SS on top run 25.

# clock_tree_paths TEXT, PIN: {type sense first last} of each clock tree
# path group in a pin's group of a Liberty text, by character index
proc clock_tree_paths {text pin} {
  regsub -all {\W} $pin {\\&} quoted
  if {![regexp -indices "\\mpin\\s*\\(\\s*\"?$quoted\"?\\s*\\)\\s*\\x7b" $text found]} {
    return {}
  }
  set groups {}
  set depth 0
  set index [lindex $found 1]
  while {1} {
    set opening [string first "\{" $text $index]
    set closing [string first "\}" $text $index]
    if {$closing < 0} {
      error "pin $pin has no closing brace"
    }
    if {$opening >= 0 && $opening < $closing} {
      if {$depth == 1 && [regexp {timing\s*\(\s*\)\s*$} [string range $text [expr {$opening - 40}] [expr {$opening - 1}]]]} {
        set first $opening
      }
      incr depth
      set index [expr {$opening + 1}]
      continue
    }
    incr depth -1
    if {$depth == 1 && [info exists first]} {
      set body [string range $text $first $closing]
      if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $body -> type]} {
        set sense positive_unate
        regexp {timing_sense\s*:\s*(\w+)\s*;} $body -> sense
        lappend groups [list $type $sense $first $closing]
      }
      unset first
    }
    if {$depth == 0} {
      return $groups
    }
    set index [expr {$closing + 1}]
  }
}

# clock_tree_values TEXT, GROUP: edge and value pairs of one group
proc clock_tree_values {text group} {
  set body [string range $text [lindex $group 2] [lindex $group 3]]
  set pairs {}
  foreach {match edge value} [regexp -all -inline \
      {cell_(rise|fall)\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"} $body] {
    lappend pairs $edge $value
  }
  return $pairs
}

# PORT EDGE TYPE ARRIVAL_PS SINK, one line each
set latency [dict create]
set handle [open $::env(HANDOFF_ARRIVALS)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
    error "$::env(HANDOFF_ARRIVALS): unparsed line '$line'"
  }
  lassign $line port edge type value sink
  dict set latency $port $type $edge [list $value $sink]
}
close $handle

set handle [open $::env(HANDOFF_VIEW)]
set view_text [read $handle]
close $handle

foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  if {![dict exists $latency $port]} {
    error "$::env(HANDOFF_ARRIVALS) has no arrival for $port"
  }
  set port_latency [dict get $latency $port]

  # the view's groups, from the last one back
  foreach group [lreverse [clock_tree_paths $view_text $port]] {
    lassign $group type sense first last
    if {$sense ne "positive_unate"} {
      error "the view's $port has a $sense clock tree path"
    }
    set body [string range $view_text $first $last]
    foreach {edge written} [clock_tree_values $view_text $group] {
      if {![dict exists $port_latency $type $edge]} {
        error "no register of $port has a $type arrival on the $edge edge"
      }
      lassign [dict get $port_latency $type $edge] value sink
      puts [format "handoff: %s %s %s clock tree path %.3f ps at %s, model wrote %.3f ps" \
        $port $edge $type $value $sink $written]
      regsub "(cell_$edge\\s*\\(\\s*scalar\\s*\\)\\s*\\x7b\\s*values\\s*\\(\\s*\")\[^\"\]*" $body \
        [format {\1%.5f} $value] body
    }
    set view_text [string replace $view_text $first $last $body]
  }
}

set handle [open $::env(HANDOFF_VIEW) w]
puts -nonewline $handle $view_text
close $handle
