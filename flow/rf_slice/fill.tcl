# ============================================================================
# fill.tcl    filler cells in every free site
# ============================================================================

source flow/rf_slice/common.tcl
# after the slew-repair ECO, or after detailed routing where the flow
# leaves the ECO out (RF_SLICE_ECO in rules.mk)
load_stage $::env(RF_SLICE_FILL_FROM)

# Plain fillers only. Decap cells carry M1 shapes that can break spacing to
# the routed wires.
filler_placement $fill_cells
global_connect
check_placement

save_stage 5_4_fill
