# ============================================================================
# final.tcl    final database, netlist, parasitics and reports
# ============================================================================

source flow/rf_slice/common.tcl
source flow/common/final.tcl
load_stage 5_4_fill {slow typical fast}

global_connect

puts "final: [rename_clashing_nets [ord::get_db_block]] nets renamed"

save_stage final

# ----------------------------------------------------------------------------
# layout and netlist
# ----------------------------------------------------------------------------

# The DEF is written before extraction, which drops the router's patches.
write_def $build/final.def
write_verilog -remove_cells [physical_masters] $build/final.v

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(RCX_RULES)
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
report_corner_slack $build/reports/6_final.rpt

set report $build/reports/6_final.rpt
foreach command {
    {report_clock_skew}
    {report_cell_usage}
    {report_power -corner typical}
} {
    tee -file $report -append -quiet $command
}
