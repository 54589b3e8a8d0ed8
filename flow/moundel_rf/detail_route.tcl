# ============================================================================
# detail_route.tcl    detailed routing and its checks
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage 5_1_global_route

# Signals stop at M7: M8 stood in the global router's range only to free M7.
set_routing_layers -signal M2-M7 -clock M4-M7
# Left to run, the router met 17 markers by its seventh pass and then spent
# about nine minutes on each stubborn pass without removing one, so it stops
# after the seventh.
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 7 \
  -verbose 1

# The kit's technology file states no antenna rule, so this check has
# nothing to hold the wires to and no diode cell exists to repair with.
check_antennas -report_file $build/reports/5_2_antennas.rpt

if {![design_is_routed]} {
  error "some nets are left unrouted"
}

write_stage 5_2_detail_route
