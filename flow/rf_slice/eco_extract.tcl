# ============================================================================
# eco_extract.tcl    parasitics of the routed slice for the ECO stage
# ============================================================================

# A session of its own, since extraction drops the router's patches from the
# database in memory, and the ECO stage saves the database it reads.

source flow/rf_slice/common.tcl
source flow/common/final.tcl
load_stage $::env(RF_SLICE_ECO_STAGE)

# The SPEF names nets that share a buffer's name as that buffer's pins, so
# they are renamed first, as in the ECO stage itself.
rename_clashing_nets [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(RCX_RULES)
write_spef $::env(RF_SLICE_ECO_SPEF)
