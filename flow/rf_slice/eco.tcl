# ============================================================================
# eco.tcl    slew repair on the routed slice
# ============================================================================

# Global routing's parasitics undercount the routed wires: in slice run 10,
# place5333/A read 317 ps of slew at SS on the global routes and 409 ps once
# routed, against the 320 ps limit, and 59 pins ended over it. The routed
# wires are extracted, repair_design runs on them, and only the nets that it
# changed are routed again. With no slew or capacitance miss the database
# passes through unchanged.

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
report_corner_slack $build/reports/5_3_before_eco.rpt
puts "eco: $before slew and capacitance misses on the routed wires"
if {$before == 0} {
    save_stage 5_3_eco
    return
}

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------

foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
eco_repair $eco_slew_margin $eco_cap_margin

detailed_route \
    -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -verbose 1

save_stage 5_3_eco
