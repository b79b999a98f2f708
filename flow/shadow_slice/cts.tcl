# ============================================================================
# cts.tcl: shadow_slice clock trees and post-tree repair
# ============================================================================

source $env(FLOW_COMMON)/session.tcl
open_stage $env(IN_DB)
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]
free_scan_enable

# The platform's clock wire estimate (51 ohm/um) is far above M5's.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register files off the register tree
# ----------------------------------------------------------------------------
# The register files need 50 ps of hold on every input. Their clock pins are
# taken off before the tree is built and fed from the port by a buffer for
# each macro, so that they are clocked well ahead of the registers that
# drive them.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lappend macros $inst
  foreach name {rclk wclk} { [$inst findITerm $name] disconnect }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Register file branch
# ----------------------------------------------------------------------------
# One BUFx12f drives both clock pins of a macro, which keeps their slew near
# that of the register tree's leaves.
set clock_net [[$block findBTerm core_clk] getNet]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach inst $macros {
  set name [string map {. _} [$inst getName]]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set box [[$inst findITerm wclk] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clk_buffer]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} { [$inst findITerm $pin] connect $net }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, so the SDC
# is read again once the tree is there.
set ::clock_tree_built 1
read_sdc $env(SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $env(OUT_DB)
