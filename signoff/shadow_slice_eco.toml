# ============================================================================
# shadow_slice_eco.toml: sign-off configuration of the ECO revision's slice
# ============================================================================
include = "signoff/shadow_slice.limits.toml"
design  = "designs/shadow_slice.json"

[vars]
base = "build/shadow_slice"
eco  = "build/shadow_slice_eco"

# The ECO revision takes the base slice as it is, copied by make eco-slice.
[files]
synth = "$eco/01_synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------
# Sign-off refuses a start that is byte for byte the final database, which
# an unchanged copy is, so the base's DEF of the same layout is the start.
[frozen]
start  = "$base/final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]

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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge", "u_ring_node.alive", "u_ring_node.request"]
reason = "ring node handshake flags, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_status[0]", "u_ring_node.core_read_data"]
to     = ["u_ring_node.response_status", "u_ring_node.response_data"]
reason = "the core's answer is held while acknowledge is up and taken once the synchronised acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_word"]
reason = "the request word is held while request is up and taken once the synchronised request is seen"

[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "tied to the slice's instance number at the top"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ring_node"
text   = ["default: begin"]
reason = "the state register holds one of five codes from reset, so the other three never occur"
