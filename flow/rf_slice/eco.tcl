# ============================================================================
# eco.tcl    slew, hold and router-marker repair on the routed slice
# ============================================================================

# Global routing's parasitics undercount the routed wires: in slice run 10,
# place5333/A read 317 ps of slew at SS on the global routes and 409 ps once
# routed, against the 320 ps limit, and 59 pins ended over it. The routed
# wires are extracted, repair_design runs on them, and only the nets that it
# changed are routed again. The same round repairs hold at the fast corner
# on those parasitics, where routing left an endpoint under a few
# picoseconds (slice run 12: -0.4 ps at FF in sign-off), and routes again the
# nets of the detailed router's remaining markers. With no miss and no marker
# the database passes through unchanged.

source flow/rf_slice/common.tcl
source flow/common/eco.tcl
source flow/common/final.tcl
load_stage 5_2_detail_route {slow fast}
puts "eco: [rename_clashing_nets [ord::get_db_block]] nets renamed"

# The repair aims at 85% of each limit, since rerouting the changed nets
# moves their slews a little. They are set here, so that a change to them
# reruns this stage and not the whole flow.
set eco_slew_margin 15
set eco_cap_margin  15
# The router's first passes settle a few hundred rerouted nets. Slice run
# 12's ECO stopped after four passes with 12 markers left, a third fewer
# than after its third pass; the later passes work on the markers'
# neighbourhoods only (two of them took 8 minutes in that run's main route).
set eco_drt_end_iteration 10
# The nets of every cell within this distance, in um, of a marker are routed
# again with the nets that the marker names.
set eco_marker_margin 1.0
# Clock buffers are sized up where a load's extracted slew at the slow
# corner is over this, in ps. Sign-off bounds the clock slew at 60 ps at the
# typical corner; on slice run 12's extracted leaf wires the slow corner
# read 1.11 times the typical one (82.9 ps against 74.6 ps at
# port[0].u_read_port.stage2_valid), so 62 ps here is about 56 ps there.
set eco_clock_slew_bound 62
# Loads over that bound, further than this (um) from their driver, are split
# off to a buffer of their own (see eco_clock_far_loads).
set eco_clock_far_load 40
set eco_clock_far_buffer BUFx4f_ASAP7_75t_L
# Hold is repaired at the fast corner where the extracted slack is under
# this, in ps, which leaves the margin that sign-off's own extraction moves.
set eco_hold_margin 5

# ----------------------------------------------------------------------------
# parasitics of the routed wires
# ----------------------------------------------------------------------------

set log $build/logs/5_3_eco_extract.log
if {[catch {exec openroad -no_init -no_splash -threads [thread_count] -exit \
        flow/rf_slice/eco_extract.tcl >& $log} message]} {
    error "eco: extraction failed, see $log: $message"
}
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco.spef
}
set ::clock_tree_built 1
read_constraints

set before [eco_electrical_misses]
set hold_worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set markers [eco_marker_nets $build/reports/5_2_route_drc.rpt]
set marker_named [llength $markers]
set markers [lsort -unique [concat $markers \
    [eco_marker_window_nets $build/reports/5_2_route_drc.rpt $eco_marker_margin]]]
set clock_over 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $eco_clock_slew_bound} {
        incr clock_over
    }
}
report_corner_slack $build/reports/5_3_before_eco.rpt
puts [format "eco: %d slew and capacitance misses, %d clock pins over %.0f ps, worst hold %.1f ps at the fast corner, %d nets named at router markers, %d with their neighbours" \
    $before $clock_over $eco_clock_slew_bound $hold_worst $marker_named [llength $markers]]
if {$before == 0 && $clock_over == 0 && $hold_worst >= $eco_hold_margin && ![llength $markers]} {
    save_stage 5_3_eco
    return
}

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------

foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
eco_repair $eco_slew_margin $eco_cap_margin $eco_hold_margin $markers \
    [list $eco_clock_slew_bound $clock_slew_buffers $eco_clock_far_load $eco_clock_far_buffer]

detailed_route \
    -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter $eco_drt_end_iteration \
    -verbose 1

save_stage 5_3_eco
