# ============================================================================
# moundel_rf.toml    sign-off configuration of the top level
# ============================================================================

include  = ["signoff/moundel_rf.limits.toml", "signoff/moundel_rf_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/moundel_rf/1_synth.v"
odb   = "build/moundel_rf/final.odb"
gds   = "build/moundel_rf/final.gds"

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# goals of release 1.1
# ----------------------------------------------------------------------------

# Power at the workload with the eight slices, at sign-off's power corner (TT).
[[goal]]
figure = "power_mw"
max    = 110
