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
