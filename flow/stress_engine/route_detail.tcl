# ============================================================================
# route_detail.tcl: top detailed route
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $env(IN_DB)

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
# These wires serve the extraction on which the routed repair stage
# (route_eco.tcl) times and repairs the design; that stage then routes
# every signal net again. Ten iterations leave a few hundred local
# violations, against 27,640 after the first (run T27's log, where the
# count reached 237 at iteration 10 and held at 2 from iteration 21 to
# 45, the late iterations taking up to 9 minutes each on one thread).
detailed_route -output_drc $env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 10

check_antennas
save_stage $env(OUT_DB)
