# ============================================================================
# shadow_slice.toml: sign-off configuration of the slice partition
# ============================================================================
include = "signoff/shadow_slice.limits.toml"
design  = "designs/shadow_slice.json"

[files]
synth = "build/shadow_slice/01_synth.v"
odb   = "build/shadow_slice/final.odb"
gds   = "build/shadow_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/shadow_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shadow_slice/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["evt_*", "issue_*", "armed", "age_limit*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = ["err_pulse", "done_*"]
modes     = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*", "ring_rst_n"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ring_node"
text   = ["default: begin"]
reason = "the state register holds one of five codes from reset, so the other three never occur"
