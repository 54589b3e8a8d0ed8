# ============================================================================
# study_final.tcl    checkpoint path on the final database
# ============================================================================

source flow/rf_slice/common.tcl
source [file dirname [info script]]/study_common.tcl
load_stage final {slow fast}
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints
set nets [study_report final]

# the path from stage2_index[3], the worst one before the ECO stage
set pin [endpoint_pin]
set start [get_pins -of_objects [get_cells -hierarchical *stage2_index*] -filter "lib_pin_name == QN"]
set start_pin {}
foreach candidate $start {
    if {[string match {u_checkpoint.thread?0?.stage2_index?3?$*} [string map {\\ {}} [get_full_name $candidate]]]} {
        set start_pin $candidate
    }
}
tee -file $out/final_from_index3.rpt -quiet [list report_checks -through $start_pin -to $pin \
    -path_delay max -scenes slow -fields {slew cap input_pin net fanout} -digits 1]

set handle [open $out/final_masters.txt w]
foreach name {_43315_ _43316_ place4314 wire5898 place4313 place4312 _43971_ _45438_ place4191 _45439_ place4106 wire8044 wire5673 _43262_} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        puts $handle "$name [[$inst getMaster] getName]"
    }
}
close $handle
