# ============================================================================
# stress_engine_eco.toml: sign-off configuration of the top's ECO revision
# ============================================================================
include = ["signoff/stress_engine_eco.limits.toml", "signoff/stress_engine.limits.toml"]
design  = "design.json"
patience = 3

[vars]
base = "build/stress_engine"
eco  = "build/stress_engine_eco"

# The ECO changes no logic, so the base's synthesized netlist stays the
# reference for equivalence.
[files]
synth = "$base/01_synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------
[frozen]
start  = "$base/final.odb"
keep   = ["ports", "logic", "clock_tree", "outline", "pins"]
except = ["trace3_*"]
reason = "stream 3's 74 pins move from the west quarter of the south edge to its free east end"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stress_engine_eco/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stress_engine_eco/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The ECO revision's slice is the base slice, copied and signed off under
# shadow_slice_eco.toml.
[[macro]]
name   = "shadow_slice"
lef    = "build/shadow_slice_eco/shadow_slice.lef"
gds    = "build/shadow_slice_eco/final.gds"
lib    = { slow = "build/shadow_slice_eco/shadow_slice_ss.lib", typical = "build/shadow_slice_eco/shadow_slice_tt.lib", fast = "build/shadow_slice_eco/shadow_slice_ff.lib" }
report = "build/signoff/shadow_slice_eco/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------
# Agent K's flits carry K in the tag (bits 7:5) and in the token's top bits
# (63:61, zero for RD and FL), so the bits of K that are 0, and the whole
# agent field of the tag, never change.
[[allow]]
what   = "constant_output"
names  = [
  "req0_data[5]", "req0_data[6]", "req0_data[7]", "req1_data[5]", "req1_data[6]", "req1_data[7]",
  "req2_data[5]", "req2_data[6]", "req2_data[7]", "req3_data[5]", "req3_data[6]", "req3_data[7]",
  "req4_data[5]", "req4_data[6]", "req4_data[7]", "req5_data[5]", "req5_data[6]", "req5_data[7]",
  "req6_data[5]", "req6_data[6]", "req6_data[7]", "req7_data[5]", "req7_data[6]", "req7_data[7]",
  "req0_data[61]", "req0_data[62]", "req0_data[63]", "req1_data[62]", "req1_data[63]", "req2_data[61]",
  "req2_data[63]", "req3_data[63]", "req4_data[61]", "req4_data[62]", "req5_data[62]", "req6_data[61]",
]
reason = "the agent's number, fixed by its position, in the flit's tag and token"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge", "u_ring_node.alive", "u_ring_node.request"]
reason = "ring node handshake flags, each through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
reason = "the asynchronous core reset enters the two-flop synchroniser u_core_reset, whose output is registered before it resets any logic or closes a port"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_status", "u_ring_node.core_read_data"]
to     = ["u_ring_node.response_status", "u_ring_node.response_data"]
reason = "the core's answer is held while acknowledge is up and taken once the synchronised acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_word"]
reason = "the request word is held while request is up and taken once the synchronised request is seen"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ring_node"
text   = ["default: begin"]
reason = "the state register holds one of five codes from reset, so the other three never occur"

[[coverage.exclude]]
module = "request_agent"
text   = ["default: begin"]
reason = "the phase register holds one of three codes from reset, so code 3 never occurs"

[[coverage.exclude]]
module = "run_control"
text   = ["default: begin"]
reason = "the run state holds one of three codes from reset, so code 3 never occurs"
