# ============================================================================
# eco_extract.tcl    parasitics of the routed top for the swaps
# ============================================================================

# A session of its own, since extraction drops the router's patches from the
# database in memory, and the swap stage saves the database it reads.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/final.tcl

read_stage 5_2_detail_route
# The SPEF names nets that share a buffer's name as that buffer's pins, so
# they are renamed first, as in the swap stage itself.
rename_clashing_nets [ord::get_db_block]
set_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_swap.spef
