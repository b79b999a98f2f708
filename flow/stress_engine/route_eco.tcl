# ============================================================================
# route_eco.tcl: top hold and slew repair on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]
source [file join [file dirname [info script]] trace_hold.tcl]
source [file join [file dirname [info script]] estimate_rc.tcl]
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] legalize.tcl]
open_stage $env(IN_DB)
scale_layer_capacitance $estimate_factor
set ::clock_tree_built 1
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_budgets.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# In a SPEF a node NAME:N is read as pin N of cell NAME where such a cell
# exists, so a net named like a cell loses its wires when the extraction is
# read back (STA-1652 on the clock tree's leaf nets in run T10, where setup
# then read -195 ps). Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL"} { error "route_eco: $new already exists" }
  $net rename $new
  incr renamed
}
puts "route_eco: $renamed nets named like a cell renamed"

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
# Repair re-estimates the nets that it changes from their global routes
# (with the layer capacitance of estimate_rc.tcl); without an estimate to
# start from it used wire load models (EST-0027 in run T10). Every net
# keeps its extracted parasitics until repair changes it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
read_extraction
report_worst_slack -max
report_worst_slack -min
report_tns

# Each net's pins before repair, to find the nets that repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Shift paths need hold repair too, so scan_en is freed while it runs, as at
# global route. The margins are small, since these are the sign-off wires.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-$max_routing_layer 0.10
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
# The nets from the trace port buffers to their registers are held from
# repair; they are released while hold repair runs (trace_ports.tcl).
set trace_nets [trace_ports::register_nets]
puts "route_eco: [llength $trace_nets] trace register nets released for hold repair"
foreach net $trace_nets { $net setDoNotTouch 0 }
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
foreach net $trace_nets { $net setDoNotTouch 1 }
# Setup repair keeps every buffer. Removing one joins two nets, and the
# incremental global router stopped on that in run T13's first attempt (GRT-0013, net net18492 not
# present in FastRouteCore structures when merged with net18491, both
# routed nets that no repair had touched).
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# New cells are legalized with the trace port cells and the clock tree held.
legalize_held
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# The signal nets are routed again whole, as at the global and detailed
# route stages. The incremental global router counts the wires that remain
# as obstructions, so with only the changed nets' wires removed it found
# no room in the trace port cluster and sent their new guides up to
# 150 um round the north band; it also took up nets that no change had
# touched, among them five segments of the clock trunks, which came back
# 9 to 13 times their length (ring_clk_trunk_centre_2, 45 um to 569 um,
# 721 ps on one stage), and setup read -3,197 ps after the reroute (run
# T14's trial on run T10's routed database). The incremental routes now
# serve only repair's estimates. Every signal wire is then removed and
# the global route stage's own command routes those nets again. The clock
# nets keep the wires that repair was timed with, except where a pin
# changed or a cell on the net moved; the tree's own cells are locked.
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/congestion_eco.rpt

set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]
      || [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
    }
  }
}
set touched [lsort -unique $touched]
set changed 0
set reroute {}
set clock_kept 0
set clock_rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set new_pins [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
  if {$new_pins} { incr changed }
  if {[$net getSigType] eq "CLOCK"} {
    if {!$new_pins && [lsearch -sorted -exact $touched $name] < 0 && [$net getWire] ne "NULL"} {
      incr clock_kept
      continue
    }
    lappend clock_rerouted $name
  }
  lappend reroute $net
}
puts "route_eco: $changed nets with new pins, $moved cells added, resized or moved"

# Where repair changed nothing, the routed wires stand as they are.
if {$changed || $moved} {
  set removed 0
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route_eco: wires of $removed nets removed; $clock_kept clock nets keep theirs,\
    [llength $clock_rerouted] are routed again: [lrange $clock_rerouted 0 19]"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  # The router favours the 10% of nets with the worst slack. With the
  # extracted parasitics still loaded, the strip-crossing nets of the
  # notice bus kept the slack of their M6 wires; the router put them on M2
  # and M3 with detours, and setup read -635.7 ps after the reroute (run
  # T28). With placement estimates, as at the global route stage, a trial
  # route of that stage's design put them on M6 again (run T28's record).
  estimate_parasitics -placement
  pin_access
  global_route -resistance_aware -critical_nets_percentage 10 -congestion_iterations 100 \
    -congestion_report_file $env(REPORT_DIR)/congestion_eco.rpt -verbose
  # Run T27's route held 2 violations from iteration 21 to 45, with the
  # late iterations mostly on one thread; the route stops after iteration
  # 30, and the violations that remain are listed in its report.
  detailed_route -output_drc $env(REPORT_DIR)/route_eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter 30
  check_antennas
} else {
  puts "route_eco: repair changed no net and moved no cell; the routed wires stand"
}

read_extraction
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $env(OUT_DB)
