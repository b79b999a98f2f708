# ============================================================================
# route_eco.tcl: top hold and slew repair on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]
source [file join [file dirname [info script]] trace_hold.tcl]
source [file join [file dirname [info script]] estimate_rc.tcl]
source [file join [file dirname [info script]] extraction.tcl]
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

# New cells are legalized with the trace port cells held.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend held $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus FIRM }
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# The wires of every net whose pins changed, or that a moved cell touches,
# are removed, and the router connects them again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]
      || [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend moved [[$iterm getNet] getName] }
    }
  }
}
set moved [lsort -unique $moved]

# Nets that the detailed route left in a violation are routed again too.
set marked {}
set report [open $env(REPORT_DIR)/route_drc.rpt]
foreach line [split [read $report] \n] {
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] { lappend marked [string map {\\ {}} $name] }
}
close $report
set marked [lsort -unique $marked]
foreach name $marked {
  if {[$block findNet $name] eq "NULL"} { set name ${name}_net }
  if {[$block findNet $name] eq "NULL"} { error "route_eco: net $name of route_drc.rpt not found" }
  lappend moved $name
}
set moved [lsort -unique $moved]
puts "route_eco: [llength $marked] nets in the detailed route's violations"

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]
      || [lsearch -sorted -exact $moved $name] >= 0} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "route_eco: $changed nets rerouted"
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/congestion_eco.rpt

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# On a routed database the router can stop with DRT-1231, a pin without an
# access point, on a net that repair did not touch. The wires of every net
# on the named cells are then removed as well and the router runs again,
# at most three times; a fourth stop ends the stage.
proc route_changed {report} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set cells {}
    foreach {all pin} [regexp -all -inline {DRT-1231\]\s+(?:Inst pin |Pin )?(\S+)} $log] {
      lappend cells [file dirname $pin]
    }
    if {$round > 3 || ![llength $cells]} { error "route_eco: detailed_route stopped: $message" }
    set cleared 0
    foreach name [lsort -unique $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "route_eco: DRT-1231 names $name, which is no cell" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "route_eco: round $round stopped at DRT-1231 on [llength [lsort -unique $cells]] cells; $cleared more nets rerouted"
  }
}
route_changed $env(REPORT_DIR)/route_eco_drc.rpt
check_antennas

read_extraction
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $env(OUT_DB)
