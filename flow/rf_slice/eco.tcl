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
#
# A second round extracts the routed result again and repairs what the first
# left. Clock nets are never changed here: in slice run 13 a round that sized
# leaf clock buffers on the extracted wires and gave a far register its own
# buffer left 12 clock pins over 60 ps at TT (88.7 ps, 74.6 ps before) once
# the router had drawn those nets again, and six hold misses at FF.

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
# Hold is repaired at the fast corner where the extracted slack is under
# this, in ps, which leaves the margin that sign-off's own extraction moves.
set eco_hold_margin 8
# Setup is repaired where the extracted slack at SS is under this, in ps:
# slice run 18 lost 60 ps on one checkpoint path between global routing
# and the routed wires, which no earlier stage saw.
set eco_setup_margin 25
# Each array's clock buffer stands beside the array's clock pin, on a row
# whose rail reaches the straps only far from the pin, and its current set
# the slice's worst static drop there (slice run 19: 4.47 mV at
# clock_array1, 0.638% against 0.6%, the neighbouring rows 1.3 mV). Moved
# four rows, it was legalised back onto its own site in the crowded column.
# A BUFx6f drives the array's 25 fF pin beside it with less current.
set eco_array_clock_buffer BUFx6f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# rounds of extraction, repair and routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_constraints

# Sign-off's functional mode holds scan_en low, so the ECO does not spend
# setup repair on the paths into the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

# Extraction runs in a session of its own, since it drops the router's
# patches from the database in memory.
set resizes {}
foreach inst [get_cells clock_array*] {
    lappend resizes [get_full_name $inst] $eco_array_clock_buffer
}
puts "eco: [expr {[llength $resizes] / 2}] array clock buffers to resize"

set source  5_2_detail_route
set markers_report $build/reports/5_2_route_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
    set log $build/logs/5_3_eco_extract_$round.log
    if {[catch {exec env RF_SLICE_ECO_STAGE=$source RF_SLICE_ECO_SPEF=$build/5_3_eco_$round.spef \
            openroad -no_init -no_splash -threads [thread_count] -exit \
            flow/rf_slice/eco_extract.tcl >& $log} message]} {
        error "eco: extraction failed, see $log: $message"
    }
    foreach corner $corners {
        read_spef -corner $corner $build/5_3_eco_$round.spef
    }

    set before [eco_electrical_misses]
    set hold_worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
    set setup_worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    set markers [eco_marker_nets $markers_report]
    set marker_named [llength $markers]
    set markers [lsort -unique [concat $markers \
        [eco_marker_window_nets $markers_report $eco_marker_margin]]]
    report_corner_slack $build/reports/5_3_before_eco_$round.rpt
    puts [format "eco round %d: %d slew and capacitance misses, worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner, %d nets named at router markers, %d with their neighbours" \
        $round $before $setup_worst $hold_worst $marker_named [llength $markers]]
    if {$before == 0 && $setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin
        && ![llength $markers] && ![llength $resizes]} {
        break
    }

    eco_repair $eco_slew_margin $eco_cap_margin $eco_hold_margin $markers $eco_setup_margin $resizes
    set resizes {}
    set markers_report $build/reports/5_3_eco_${round}_drc.rpt
    detailed_route \
        -output_drc $markers_report \
        -droute_end_iter $eco_drt_end_iteration \
        -verbose 1
    set source 5_3_eco_$round
    save_stage $source
}

save_stage 5_3_eco
