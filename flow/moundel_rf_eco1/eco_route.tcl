# ============================================================================
# eco_route.tcl    detailed routing and fill after ECO 1
# ============================================================================

source flow/moundel_rf/setup.tcl

set eco_build $::env(ECO1_BUILD)
read_db $eco_build/eco_global_route.odb
set block [ord::get_db_block]

# The clock nets' wider spacing is set aside while the router works. On the
# routed database it read 23 markers on the start clock nets' own wires away
# from the ECO (clknet_0_clock_east against VSS on M2, for one), which the
# technology rules pass, and in repairing them it stopped on a pass-through
# flop's pin without an access point (DRT-1231), as the top's rerouting ECO
# did in release 1.0. The rules are put back after routing.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "eco1: [expr {[llength $rules] / 2}] clock nets routed with the default rule"

# Signals stop at M7, as in the top's own detailed routing.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $eco_build/reports/eco_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 10 \
  -verbose 1
if {![design_is_routed]} {
  error "eco1: some nets are left unrouted"
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# The M7 obstructions over the slices served the routers only.
set released 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
puts "eco1: $released M7 obstructions released"

# fill back into the sites that the new cells left free
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/5_4_fill.odb
