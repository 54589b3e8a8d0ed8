# ============================================================================
# study_5_2.tcl    checkpoint path on the routed wires' extraction
# ============================================================================

source flow/rf_slice/common.tcl
source flow/common/final.tcl
source [file dirname [info script]]/study_common.tcl
load_stage 5_2_detail_route {slow fast}
puts "study: [rename_clashing_nets [ord::get_db_block]] nets renamed"

set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]

# The ECO stage's first extraction is of this database.
foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco_1.spef
}
set nets [study_report 5_2]
catch {report_wire_length -net $nets -global_route -detailed_route -verbose -file $out/5_2_wire_length.txt} message
puts "report_wire_length: $message"
