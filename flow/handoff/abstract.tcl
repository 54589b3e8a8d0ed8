# ============================================================================
# abstract.tcl    LEF abstract of the routed top
# ============================================================================

read_db $::env(HANDOFF_DATABASE)

# Every layer that the top uses is blocked whole over its outline, as in the
# slice's abstract.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
