# ============================================================================
# slice_inputs.tcl    slice slack at its input transition budget, one corner
# ============================================================================

set side   $::env(CHECKS_SIDE)
set check  [dict get {max setup min hold} $side]
set report $::env(CHECKS_REPORT)

# ----------------------------------------------------------------------------
# design and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(CHECKS_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(CHECKS_NETLIST)
link_design rf_slice
read_spef $::env(CHECKS_SPEF)

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------

set ::input_transition_budget 1
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)

if {$::env(CHECKS_TRANSITION) ne ""} {
    set ::input_transition $::env(CHECKS_TRANSITION)
}
if {[info exists ::input_transition]} {
    set_input_transition $::input_transition [all_inputs -no_clocks]
}

# ----------------------------------------------------------------------------
# transition at the ports and their first loads
# ----------------------------------------------------------------------------

# Ports held by case analysis (scan_en) are left out, because they carry no
# transition.
set data_ports {}
foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
        lappend data_ports $port
    }
}

set port_least ""
set load_worst 0.0
set load_pin ""
foreach port $data_ports {
    set name [get_full_name $port]
    set slew [get_property [sta::get_port_pin $port] slew_max]
    if {$port_least eq "" || $slew < $port_least} {
        set port_least $slew
        set port_name $name
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $load_worst} {
            set load_worst $slew
            set load_pin [get_full_name $pin]
        }
    }
}
set clock_slew [get_property [sta::get_port_pin [get_ports clk]] slew_max]

if {$port_least ne "" && $load_pin ne ""} {
    puts [format "SLICE ports %d %.1f %s %.1f" [llength $data_ports] $port_least $port_name $clock_slew]
    puts [format "SLICE loads %.1f %s" $load_worst $load_pin]
}

# ----------------------------------------------------------------------------
# slack
# ----------------------------------------------------------------------------

puts [format "SLICE all %s %.1f %.1f %d" $check \
          [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]]

# Each search frees the paths of the one before, and sta crashes on exit
# while Tcl still holds a path, so every figure is read at once.
set worst ""
foreach path [find_timing_paths -from $data_ports -path_delay $side -group_path_count 1 -sort_by_slack] {
    set worst [list [format %.1f [get_property $path slack]] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    break
}
set failing 0
foreach path [find_timing_paths -from $data_ports -path_delay $side -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
        incr failing
    }
}
unset -nocomplain path
if {$worst ne ""} {
    lassign $worst slack start end
    puts "SLICE inputs $check $slack $failing $start $end"
}

file delete $report
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -from $data_ports -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} >> $report
puts "SLICE END"
