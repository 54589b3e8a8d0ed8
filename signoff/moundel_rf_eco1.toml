# ============================================================================
# moundel_rf_eco1.toml    sign-off configuration of the top after ECO 1
# ============================================================================

include  = ["signoff/moundel_rf.limits.toml", "signoff/moundel_rf_common.toml"]
design   = "designs/moundel_rf_eco1.json"
patience = 3

# The resynthesized patched RTL stands for equivalence, and the final layout
# is the ECO's own.
[files]
synth = "build/moundel_rf_eco1/1_synth.v"
odb   = "build/moundel_rf_eco1/final.odb"
gds   = "build/moundel_rf_eco1/final.gds"

[[macro]]
name  = "fakeram7_64x28"
model = ["build/moundel_rf_eco1/src/tb/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# what the ECO keeps from release 1.1's routed top
# ----------------------------------------------------------------------------

# The four gates that fed u_ring.shift_register[36] from ring_in lost their
# last load when that register took bit 37 instead, and the ECO removed them.
[frozen]
start  = "build/moundel_rf/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_12621_", "_12622_", "_12623_", "_12624_"]
reason = "ECO 1 adds the BIST first-fail capture to release 1.1's routed top and moves no start cell; the excepted gates are the old data cone of u_ring.shift_register[36], left without a load and removed"

# ----------------------------------------------------------------------------
# goals of release 1.2
# ----------------------------------------------------------------------------

# Power at the workload with the eight slices, at sign-off's power corner (TT).
[[goal]]
figure = "power_mw"
max    = 110
