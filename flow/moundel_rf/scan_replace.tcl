# ============================================================================
# scan_replace.tcl    the top's flops replaced by scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan_flops.tcl

read_stage 2_1_floorplan

set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
puts "scan_replace: [replace_scan_flops $block $enable] flops replaced"

write_stage 2_2_scan
