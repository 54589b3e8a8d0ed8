# ============================================================================
# cts_repair.tcl    setup and hold repair on the built trees
# ============================================================================

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/clock_slew.tcl

read_db $build/4_1_cts.odb

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints_on_parasitics

file delete $build/reports/4_2_before_repair.rpt $build/reports/4_2_cts_repair.rpt
report_stage_timing $build/reports/4_2_before_repair.rpt

# Clock buffers first, so that timing repair sees the tree as it stays.
repair_clock_slew $clock_slew_bound $clock_slew_buffers

# ----------------------------------------------------------------------------
# setup at the slow corner, then hold at both
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Routing moves hold by a few picoseconds, so hold is repaired with a margin.
# Every input may change at the mean clock arrival, which the later half of
# the registers sees before its own edge, so each input path needs some
# delay. The kit's delay cells, barred with the other weak cells, give it in
# one cell where buffers took three, and the count passes the tool's default
# ceiling.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
  -max_buffer_percent $hold_buffer_percent -verbose

# ----------------------------------------------------------------------------
# legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 4_2_cts_repair

estimate_parasitics -placement
report_stage 4_2_cts_repair
report_stage_timing $build/reports/4_2_cts_repair.rpt
foreach line [clock_balance] {
  puts $line
}
