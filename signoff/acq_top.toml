# ============================================================================
# acq_top.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/acq_top.limits.toml"
design  = "design.json"

[files]
synth = "build/acq_top/1_synth.v"
odb   = "build/acq_top/6_final.odb"
gds   = "build/acq_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 32 chains with lockup latches after placement"
