# ============================================================================
# study_5_1.tcl    checkpoint path on global route parasitics
# ============================================================================

source flow/rf_slice/common.tcl
source [file dirname [info script]]/study_common.tcl
load_stage 5_1_global_route {slow fast}
read_constraints_on_tree -global_routing

set nets [study_report 5_1]
catch {report_wire_length -net $nets -global_route -verbose -file $out/5_1_wire_length.txt} message
puts "report_wire_length: $message"
estimate_parasitics -global_routing -spef_file $out/5_1_estimate.spef
