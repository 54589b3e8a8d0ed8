# ============================================================================
# scan_replace.tcl    replace every flop by its scan twin
# ============================================================================

source flow/rf_slice/common.tcl
source flow/common/scan_flops.tcl
load_stage 2_1_floorplan

set block  [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]
puts "scan_replace: [replace_scan_flops $block $enable] flops replaced"

save_stage 2_2_scan
