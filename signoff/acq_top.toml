# ============================================================================
# acq_top.toml  Sign-off configuration of the top level
# ============================================================================
include  = "signoff/acq_top.limits.toml"
design   = "design.json"
# The top holds eight partitions' netlists in its flat checks
patience = 4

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

[[macro]]
name = "acq_part"
lef  = "build/acq_part/acq_part.lef"
gds  = "build/acq_part/6_final.gds"
lib  = { slow = "build/acq_part/acq_part_ss.lib", typical = "build/acq_part/acq_part_tt.lib", fast = "build/acq_part/acq_part_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 32 chains with lockup latches after placement"

# ----------------------------------------------------------------------------
# Port drivers and the budgets of the shift mode
# ----------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name     = "rx*"
modes    = ["shift"]
input_ns = [0.45, 0.45]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.8, 0.8]
output_ns = [0.8, 0.8]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [4.0, 4.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [4.0, 4.0]
output_ns = [0.1, 0.1]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [4.0, 4.0]
output_ns = [4.0, 4.0]
