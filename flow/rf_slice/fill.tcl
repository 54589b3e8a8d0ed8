# ============================================================================
# fill.tcl    filler cells in every free site
# ============================================================================

source flow/rf_slice/common.tcl
load_stage 5_3_eco

# Plain fillers only. Decap cells carry M1 shapes that can break spacing to
# the routed wires.
filler_placement $fill_cells
global_connect
check_placement

save_stage 5_4_fill
