# ============================================================================
# route_detail.tcl: shadow_slice detailed route
# ============================================================================

source $env(FLOW_COMMON)/session.tcl
open_stage $env(IN_DB)

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas
save_stage $env(OUT_DB)
