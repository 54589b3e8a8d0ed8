# ============================================================================
# cts_repair.tcl    setup and hold repair on the built tree
# ============================================================================

source flow/rf_slice/common.tcl
source flow/common/clock_slew.tcl
load_stage 4_1_cts {slow fast}
set_wire_rc -clock -layer $cts_wire_layer
read_constraints_on_tree -placement

report_corner_slack $build/reports/4_2_before_repair.rpt

# Clock buffers first, so that timing repair sees the tree as it stays.
repair_clock_slew $clock_slew_bound $clock_slew_buffers

# ----------------------------------------------------------------------------
# setup at the slow corner, then hold at both
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $post_cts_setup_margin -repair_tns 100 -verbose

# The slice's hold reads 4 to 6 ps worse inside a flat top than alone, and
# routing moves it a little more, so hold is repaired with a margin.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

detailed_placement
check_placement -verbose
global_connect

save_stage 4_2_cts_repair

estimate_parasitics -placement
report_corner_slack $build/reports/4_2_cts_repair.rpt
