# ============================================================================
# route_global.tcl: top global route and repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]
source [file join [file dirname [info script]] trace_hold.tcl]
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

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
route_layers
set_wire_rc -clock -layer M5
route_design -congestion_report_file $env(REPORT_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
legalize_held
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100

# With scan_en held at 0, hold repair after the clock tree left about 1,400
# scan inputs failing by up to 73 ps (RSZ-0064). The slice's flow, which
# frees scan_en, mended all of its own, so it is freed for hold repair.
# The nets from the trace port buffers to their registers are held from
# repair; they are released while hold repair runs (trace_hold.tcl).
set trace_nets [trace_ports::register_nets]
foreach net $trace_nets { $net setDoNotTouch 0 }
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 5
set_case_analysis 0 [get_ports scan_en]
foreach net $trace_nets { $net setDoNotTouch 1 }
puts "route_global: after hold repair, before legalization"
report_worst_slack -max
report_worst_slack -min
report_tns

# The repaired design is routed incrementally, with the trace port cells
# held where they were fixed (legalize.tcl). A fresh global route of run
# T21's repaired design still had overflow in the trace cluster and the
# north band over column 3 after 100 congestion iterations, and then
# began dropping the clock nets' wide-wire rule one net at a time.
global_route -start_incremental
legalize_held
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/congestion_timing.rpt

# In run T19 setup read +10.1 ps after its repair and -54.3 ps (TNS
# -482.2 ps) once hold repair had run and the new cells had been
# legalized and routed, which left the routed repair stage a setup miss
# as well as the routed wires' own. Setup is therefore repaired once more
# on the legalized, rerouted design, keeping every buffer (see
# route_eco.tcl), and the new cells are legalized and routed again. The
# reports before and after give the two steps' shares.
estimate_parasitics -global_routing
puts "route_global: after legalization and reroute"
report_worst_slack -max
report_worst_slack -min
report_tns
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
legalize_held
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/congestion_setup.rpt
puts "route_global: after the second setup repair, legalized and rerouted"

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
