# ============================================================================
# scan_swap.tcl: top-level flops to scan flops
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $env(FLOW_COMMON)/scan.tcl
open_stage $env(IN_DB)

# The ring reset's synchronizer uses DFFASRHQNx1, which the swap leaves
# alone. The core reset's synchronizer is two plain flops and is left out
# by name, so that no chain starts a synchronizer or shifts into it.
scan::swap scan_en {u_core_reset.*}
global_connect

save_stage $env(OUT_DB)
