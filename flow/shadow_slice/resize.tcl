# ============================================================================
# resize.tcl: shadow_slice port buffers, design rules and setup repair
# ============================================================================

source $env(FLOW_COMMON)/session.tcl
open_stage $env(IN_DB)
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]

# scan_en is left free while repairing, so that its tree is buffered like
# any other net and the shift paths into SI are timed at the core period.
free_scan_enable

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The margin covers legalisation and the clock tree that follows.
repair_timing -setup -setup_margin 30 -repair_tns 100

global_connect
report_worst_slack -max
report_tns
report_design_area

save_stage $env(OUT_DB)
