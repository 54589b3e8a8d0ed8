# ============================================================================
# timing_view.tcl    Liberty view of the routed top for one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set kit    $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# libraries of this corner only
# ----------------------------------------------------------------------------

# With several corners loaded, the fast view takes the slow clock-to-output,
# so each corner is written in a session of its own.
source $kit/liberty_suppressions.tcl
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {L R SL} {
  dict for {group release} $releases {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${suffix}_nldm_$release.lib*]
  }
}
read_liberty $::env(HANDOFF_PARTITION_LIB)

# ----------------------------------------------------------------------------
# routed top and its parasitics
# ----------------------------------------------------------------------------

read_db   $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------

# The top's SDC names a driving cell for every input, which the model would
# count into every arc, so set_driving_cell does nothing while it is read.
# The scan paths stay timed, as in the slice's views.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::scan_en_free     1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name moundel_rf_$corner -cell_name moundel_rf $::env(HANDOFF_VIEW)

# ----------------------------------------------------------------------------
# clock tree paths
# ----------------------------------------------------------------------------

# write_timing_model picks the earliest and latest sink counting a slice's
# own tree, but writes only the arrival at the slice's clock pin, so that
# the view's maximum fell below its minimum. The paths are taken again from
# every register and written over the model's: a top register at its clock
# pin, a slice at its clock pin plus the slice view's own path. The model
# drops the derates, so they go here too.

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

unset_timing_derate

set handle [open $::env(HANDOFF_PARTITION_LIB)]
set partition_text [read $handle]
close $handle
regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $partition_text -> partition

set handle [open $::env(HANDOFF_VIEW)]
set view_text [read $handle]
close $handle

foreach clock [all_clocks] {
  set edges [list rise [sta::time_sta_ui [lindex [$clock waveform] 0]] \
                  fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]

  # earliest and latest register
  set latency [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set tree {min {rise 0 fall 0} max {rise 0 fall 0}}
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $partition} {
      set tree {}
      foreach group [clock_tree_paths $partition_text [get_property $pin lib_pin_name]] {
        if {[lindex $group 1] ne "positive_unate"} {
          error "$partition [get_property $pin lib_pin_name] has a [lindex $group 1] clock tree path"
        }
        dict set tree [lindex $group 0] [clock_tree_values $partition_text $group]
      }
    }
    foreach type {min max} {
      foreach {edge time} $edges {
        if {![dict exists $tree $type $edge]} {
          error "[get_full_name $pin] has no $type clock tree path on the $edge edge"
        }
        set arrival [get_property $pin arrival_${type}_$edge]
        if {![string is double -strict $arrival]} continue
        set value [expr {$arrival - $time + [dict get $tree $type $edge]}]
        if {![dict exists $latency $type $edge]
            || ($type eq "min" && $value < [lindex [dict get $latency $type $edge] 0])
            || ($type eq "max" && $value > [lindex [dict get $latency $type $edge] 0])} {
          dict set latency $type $edge [list $value [get_full_name $pin]]
        }
      }
    }
  }

  # the view's groups, from the last one back
  set port [get_name [lindex [get_property $clock sources] 0]]
  foreach group [lreverse [clock_tree_paths $view_text $port]] {
    lassign $group type sense first last
    if {$sense ne "positive_unate"} {
      error "the view's $port has a $sense clock tree path"
    }
    set body [string range $view_text $first $last]
    foreach {edge written} [clock_tree_values $view_text $group] {
      if {![dict exists $latency $type $edge]} {
        error "no register of $port has a $type arrival on the $edge edge"
      }
      lassign [dict get $latency $type $edge] value sink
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
