# ============================================================================
# timing_view.tcl    Liberty timing view of the slice for one corner
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(RF_SLICE_VIEW_CORNER)
set stage  $::env(RF_SLICE_VIEW_STAGE)
set view   $::env(RF_SLICE_VIEW)

source flow/rf_slice/common.tcl
read_corner_libraries $corner
read_db $build/$stage.odb

# The final slice brings its extracted parasitics and its clock tree, whose
# latency the view carries. A placed slice has no tree, and its view's
# clock paths are then no estimate of the final ones.
source $::platform(SET_RC_TCL)
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set ::clock_tree_built 1
} else {
    if {![string match 3_* $stage]} {
        set_wire_rc -clock -layer $cts_wire_layer
        set ::clock_tree_built 1
    }
    estimate_parasitics -placement
}

# The driving cell of the ports would be counted into every arc of the view,
# so the view is written without it.
set ::timing_view 1
read_constraints
if {[info exists ::clock_tree_built]} {
    set_clock_latency -source 0 [all_clocks]
}

# The top drives each slice's clock pin through one BUFx16f for a pair of
# slices, and the slice's tree takes that slew, not an ideal edge: with an
# ideal edge the top's view came 10.6 ps short of the flat arrivals at SS
# (top run 17). On top run 25's sign-off extraction the eight clock pins read
# 63.1 to 68.6 ps at SS, 48.9 to 55.6 ps at TT and 42.2 to 49.6 ps at FF; the
# worst pin's figure of each corner is applied. The figures of top run 17's
# branch (84, 75 and 66 ps) left the top's view 5.6 to 8.5 ps over the flat
# arrivals at SS on top run 25.
array set clock_pin_slew {slow 69 typical 56 fast 50}
set_input_transition $clock_pin_slew($corner) [get_ports $clock_port]

write_timing_model -library_name rf_slice_$corner -cell_name rf_slice $view

# Input transition budget, as the slice's SDC times it. write_timing_model
# writes no max_transition, so it is added to each input pin of the view.
set input_budget_ps 250
set clock_budget_ps 100
set f [open $view]
set text [read $f]
close $f
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "timing view $view: time unit is not 1ps, max_transition not added"
}
set out {}
set added 0
set pin_name ""
foreach line [split $text \n] {
    append out $line \n
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} { set pin_name $name }
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
        set budget [expr {$pin_name eq $clock_port ? $clock_budget_ps : $input_budget_ps}]
        append out "${indent}max_transition : $budget;\n"
        incr added
    }
}
if {$added == 0} { error "timing view $view: no input pin found for max_transition" }
set f [open $view w]
puts -nonewline $f [string trimright $out \n]
puts $f ""
close $f
puts "timing view: max_transition on $added input pins"
