# ============================================================================
# eco.tcl    slew repair on the routed top
# ============================================================================

# Global routing's parasitics undercount the routed wires (top run 10 ended
# with 394 pins over the 320 ps slew limit at SS). The routed wires are
# extracted, repair_design runs on them, and only the nets that it changed
# are routed again. With no slew or capacitance miss the database passes
# through unchanged.

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/../common/final.tcl

# The repair aims at 85% of each limit, since rerouting the changed nets
# moves their slews a little.
set eco_slew_margin 15
set eco_cap_margin  15

# Top run 17 left hold at -15.8 ps at the fast corner after global route
# repair and -27.2 ps in sign-off, on the scoreboard's scan hops behind a
# slow leaf of the tree, so hold is repaired here on the routed wires, with
# a margin for sign-off's own extraction.
set eco_hold_margin 5

read_stage 5_2_detail_route
puts "eco: [rename_clashing_nets [ord::get_db_block]] nets renamed"

# ----------------------------------------------------------------------------
# parasitics of the routed wires
# ----------------------------------------------------------------------------

set log $build/logs/5_3_eco_extract.log
if {[catch {exec openroad -no_init -no_splash -threads [thread_count] -exit \
        [file dirname [info script]]/eco_extract.tcl >& $log} message]} {
    error "eco: extraction failed, see $log: $message"
}
set ::clock_tree_built 1
read_constraints
set_parasitics
foreach corner $stage_corners {
    read_spef -corner $corner $build/5_3_eco.spef
}

set before [eco_electrical_misses]
set hold_worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set markers [eco_marker_nets $build/reports/5_2_route_drc.rpt]
file delete $build/reports/5_3_before_eco.rpt
report_stage_timing $build/reports/5_3_before_eco.rpt
puts [format "eco: %d slew and capacitance misses on the routed wires, worst hold %.1f ps at the fast corner, %d nets at router markers" \
  $before $hold_worst [llength $markers]]
if {$before == 0 && $hold_worst >= $eco_hold_margin && ![llength $markers]} {
    write_stage 5_3_eco
    return
}

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------

# The global router's layers and adjustments as at global routing, with the
# M7 obstructions over the slices still in place.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
unset_dont_use [get_lib_cells $hold_cells]
eco_repair $eco_slew_margin $eco_cap_margin $eco_hold_margin $markers

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build/reports/5_3_eco_drc.rpt \
  -droute_end_iter 7 \
  -verbose 1

if {![design_is_routed]} {
  error "some nets are left unrouted"
}

write_stage 5_3_eco
