# ============================================================================
# extract_5_2_nets.tcl    RCX of the routed slice, path nets with coordinates
# ============================================================================

source [file dirname [info script]]/study_common.tcl
source flow/rf_slice/common.tcl
source flow/common/final.tcl
load_stage 5_2_detail_route
rename_clashing_nets [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(RCX_RULES)

set block [ord::get_db_block]
set names {}
set handle [open $out/5_2_netlist.txt]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net ne "NULL"} {
        lappend names [$net getName]
    }
}
close $handle
puts "study: [llength $names] nets"
write_spef -nets $names -coordinates $out/5_2_path_nets_coordinates.spef
