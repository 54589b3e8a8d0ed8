# ============================================================================
# final.tcl    final database, DEF, netlist and timing on extracted wires
# ============================================================================

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/final.tcl

read_db $build/5_4_fill.odb
set ::clock_tree_built 1
read_constraints

puts "final: [rename_clashing_nets [ord::get_db_block]] nets renamed"

# The router's patches are lost once parasitics are extracted, so every
# view is written first.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells [physical_masters] $build/final.v

# ----------------------------------------------------------------------------
# timing on extracted parasitics
# ----------------------------------------------------------------------------

set_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $stage_corners {
  read_spef -corner $corner $build/final.spef
}
read_constraints_on_parasitics

report_stage final
report_stage_timing $build/reports/final.rpt
foreach line [clock_balance] {
  puts $line
}
report_clock_skew >> $build/reports/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/final.rpt
report_design_area
