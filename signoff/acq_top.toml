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
hold   = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 32 chains with lockup latches after placement, each chain running through one partition chain, whose scan inputs the partition reads only with scan_en high"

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
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [4.0, 4.0]
output_ns = [4.0, 4.0]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes between clock branches of different latency"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the two low address bits are not decoded"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["busy_div2_reg", "ctrl_enable_reg", "land_ack_reg", "land_req_reg"]
reason = "single-bit levels: search busy and enable between the core and pclk, and the four-phase request and acknowledge of each result"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset.u_pclk_sync.sync_q[*]_reg"]
reason = "pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n"]
to     = ["u_reset.u_dsp_sync.sync_q[*]_reg"]
reason = "clk_dsp reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["held_result[*]_reg"]
to     = ["u_apb.result_q[*]_reg"]
reason = "the held result is stable while the synchronized request is high, and result_q loads only then"

[[crossing]]
scheme = "qualified"
from   = ["sc_enable[*]_reg", "thresh[*]_reg"]
to     = ["u_capture.sc_copy_q[*]_reg", "cfg_thresh[*]_reg"]
reason = "subcarrier enables and thresholds are copied into clk_dsp registers only while the synchronized enable is low"

[[crossing]]
scheme = "static"
from   = ["ref_words[*]_reg"]
to     = ["u_fine.ref_symbol[*]_reg"]
reason = "a reference write while the block is enabled or a search runs ends with PSLVERR and changes nothing, and the fine correlator reads the references only while its synchronized enable is high"

[[crossing]]
scheme = "static"
from   = ["u_part*.det_pos[7]", "u_part*.det_pos[8]"]
reason = "det_pos lies between 63 and 96, so bits 7 and 8 are constant 0 and the partition's timing view gives them no arc"
