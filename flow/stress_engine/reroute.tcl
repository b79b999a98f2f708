# ============================================================================
# reroute.tcl: top global route afresh after repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] estimate_rc.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
open_stage $env(IN_DB)

scale_layer_capacitance $estimate_factor
set ::clock_tree_built 1
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_budgets.tcl]

# The design is routed afresh once the global route stage's repair is
# legalized, and again after the setup repair below, and the detailed
# route follows these guides. Routed incrementally after hold repair, run
# T21 went from +1.2 ps to -93.8 ps, and to -866 ps after one more
# repair and incremental route, on nets that the incremental router took
# round the full trace cluster (up to 1,100 um of guide for a port net).

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
route_layers
set_wire_rc -clock -layer M5
route_design -congestion_report_file $env(REPORT_DIR)/congestion_reroute.rpt -verbose

estimate_parasitics -global_routing
puts "reroute: on fresh global routes"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Every buffer is kept (see route_eco.tcl).
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
puts "reroute: after setup repair, on its estimates"
report_worst_slack -max
report_worst_slack -min
report_tns
legalize_held

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------
route_design -congestion_report_file $env(REPORT_DIR)/congestion_final.rpt -verbose
repair_antennas
check_placement -verbose

estimate_parasitics -global_routing
puts "reroute: on the final global routes"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $env(OUT_DB)
