# ============================================================================
# route_detail.tcl: top detailed route
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $env(IN_DB)

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas
save_stage $env(OUT_DB)
