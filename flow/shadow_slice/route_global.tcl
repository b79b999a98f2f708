# ============================================================================
# route_global.tcl: shadow_slice global route and repair
# ============================================================================

source $env(FLOW_COMMON)/session.tcl
open_stage $env(IN_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]
free_scan_enable
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M6 carries the block's supply pins and is left to short over-the-cell
# hops, so the router gets M2 to M6 with the usual quarter held back.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 100 -congestion_report_file $env(REPORT_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $env(OUT_DB)
