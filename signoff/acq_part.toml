# ============================================================================
# acq_part.toml  Sign-off configuration of the subcarrier partition
# ============================================================================
include = "signoff/acq_part.limits.toml"
design = "designs/acq_part.json"

[files]
synth = "build/acq_part/1_synth.v"
odb   = "build/acq_part/6_final.odb"
gds   = "build/acq_part/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acq_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_part.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived from the top's plan
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.45, 0.45]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into four chains after placement"
