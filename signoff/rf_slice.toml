# ============================================================================
# rf_slice.toml    sign-off configuration of the bit-slice partition
# ============================================================================

include = "signoff/rf_slice.limits.toml"
design  = "designs/rf_slice.json"

[files]
synth = "build/rf_slice/1_synth.v"
odb   = "build/rf_slice/final.odb"
gds   = "build/rf_slice/final.gds"

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/rf_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rf_slice_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow after placement"

# ----------------------------------------------------------------------------
# supply
# ----------------------------------------------------------------------------

# The top's M7 pairs stand over the slice at slice-local x = 7 + 50i um, over
# its middle (151.146 um) and 5 um inside its east end (the grid note). Each
# feeds the six M6 straps of its rail, whose centres lie 3.78 um apart.
[power]
sources.VDD = [
  ["M6",    7.0,  2.833], ["M6",    7.0,  6.613], ["M6",    7.0, 10.393], ["M6",    7.0, 14.173], ["M6",    7.0, 17.953], ["M6",    7.0, 21.733],
  ["M6",   57.0,  2.833], ["M6",   57.0,  6.613], ["M6",   57.0, 10.393], ["M6",   57.0, 14.173], ["M6",   57.0, 17.953], ["M6",   57.0, 21.733],
  ["M6",  107.0,  2.833], ["M6",  107.0,  6.613], ["M6",  107.0, 10.393], ["M6",  107.0, 14.173], ["M6",  107.0, 17.953], ["M6",  107.0, 21.733],
  ["M6",  151.146,  2.833], ["M6",  151.146,  6.613], ["M6",  151.146, 10.393], ["M6",  151.146, 14.173], ["M6",  151.146, 17.953], ["M6",  151.146, 21.733],
  ["M6",  157.0,  2.833], ["M6",  157.0,  6.613], ["M6",  157.0, 10.393], ["M6",  157.0, 14.173], ["M6",  157.0, 17.953], ["M6",  157.0, 21.733],
  ["M6",  207.0,  2.833], ["M6",  207.0,  6.613], ["M6",  207.0, 10.393], ["M6",  207.0, 14.173], ["M6",  207.0, 17.953], ["M6",  207.0, 21.733],
  ["M6",  257.0,  2.833], ["M6",  257.0,  6.613], ["M6",  257.0, 10.393], ["M6",  257.0, 14.173], ["M6",  257.0, 17.953], ["M6",  257.0, 21.733],
  ["M6",  297.3,  2.833], ["M6",  297.3,  6.613], ["M6",  297.3, 10.393], ["M6",  297.3, 14.173], ["M6",  297.3, 17.953], ["M6",  297.3, 21.733],
]
sources.VSS = [
  ["M6",    7.0,  0.943], ["M6",    7.0,  4.723], ["M6",    7.0,  8.503], ["M6",    7.0, 12.283], ["M6",    7.0, 16.063], ["M6",    7.0, 19.843],
  ["M6",   57.0,  0.943], ["M6",   57.0,  4.723], ["M6",   57.0,  8.503], ["M6",   57.0, 12.283], ["M6",   57.0, 16.063], ["M6",   57.0, 19.843],
  ["M6",  107.0,  0.943], ["M6",  107.0,  4.723], ["M6",  107.0,  8.503], ["M6",  107.0, 12.283], ["M6",  107.0, 16.063], ["M6",  107.0, 19.843],
  ["M6",  151.146,  0.943], ["M6",  151.146,  4.723], ["M6",  151.146,  8.503], ["M6",  151.146, 12.283], ["M6",  151.146, 16.063], ["M6",  151.146, 19.843],
  ["M6",  157.0,  0.943], ["M6",  157.0,  4.723], ["M6",  157.0,  8.503], ["M6",  157.0, 12.283], ["M6",  157.0, 16.063], ["M6",  157.0, 19.843],
  ["M6",  207.0,  0.943], ["M6",  207.0,  4.723], ["M6",  207.0,  8.503], ["M6",  207.0, 12.283], ["M6",  207.0, 16.063], ["M6",  207.0, 19.843],
  ["M6",  257.0,  0.943], ["M6",  257.0,  4.723], ["M6",  257.0,  8.503], ["M6",  257.0, 12.283], ["M6",  257.0, 16.063], ["M6",  257.0, 19.843],
  ["M6",  297.3,  0.943], ["M6",  297.3,  4.723], ["M6",  297.3,  8.503], ["M6",  297.3, 12.283], ["M6",  297.3, 16.063], ["M6",  297.3, 19.843],
]

# ----------------------------------------------------------------------------
# port budgets of the partition, derived in the specification
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["rd_select*"]
modes    = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name     = ["wr_data*"]
modes    = ["func"]
input_ns = [0.0, 0.740]

[[timing.port]]
name     = ["rd_valid*", "rd_index*", "wr_valid*", "wr_index*", "wr_half*",
            "cp_*", "ck_read", "ck_thread", "ck_row*", "bist_active", "bist_enable",
            "bist_write", "bist_addr*", "bist_pattern*", "bist_clear", "rst_n",
            "cg_override", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["op_data*"]
modes     = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["bist_fail*", "ck_error*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# goals of release 1.1
# ----------------------------------------------------------------------------

# Power at the workload, at sign-off's power corner (TT): 13% under release
# 1.0's 14.29 mW, so that the top with its eight slices stays under 110 mW.
[[goal]]
figure = "power_mw"
max    = 12.4
