# ============================================================================
# eco_pins.tcl: stream 3 pins and repeaters moved east
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]
open_stage $env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set stream                3
set free_east_end         40.0
set input_repeaters       2
set input_repeater_master BUFx4f_ASAP7_75t_L
set ready_repeaters       5
set ready_repeater_master BUFx12f_ASAP7_75t_L

# global_connect passes over cells marked do-not-touch, so the marks are
# lifted while it runs, as in the final stage.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Filler comes back in the final stage. The edits are made inside an
# incremental global route, which routes the changed nets at its end and
# stores their guides for the repair stage.
remove_fillers

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
puts "eco_pins: base has [llength [$block getInsts]] instances, $routed nets with detailed wires"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-$max_routing_layer 0.10
global_route -start_incremental

# ----------------------------------------------------------------------------
# Stream 3 pins to the free east end
# ----------------------------------------------------------------------------
# Same layer, pitch and track rule as the base's pins, with the group
# centred in the last 40 um of the south edge.
proc track {value layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$grid getGridPatternX 0] origin count step
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

set names [concat [trace_ports::port_names $stream] trace${stream}_ready]
set centre [expr {$die_width - $free_east_end / 2.0}]
set first [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2.0}]
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set width [expr {[$layer getWidth] / double($dbu)}]

# No other pin may stand on the span that the group takes.
set span_low  [expr {round(($first - $pin_pitch) * $dbu)}]
set span_high [expr {round(($first + [llength $names] * $pin_pitch) * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $names [$bterm getName]] >= 0} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0 && [$box xMax] > $span_low && [$box xMin] < $span_high} {
        error "eco_pins: pin [$bterm getName] stands in the free east end"
      }
    }
  }
}

set index 0
foreach name $names {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set along [track [expr {$first + $index * $pin_pitch}] $pin_layer_vertical]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along 0] \
    -pin_size [list $width $pin_length] -force_to_die_boundary -placed_status
  incr index
}
puts "eco_pins: $index pins of stream $stream placed from [format %.3f $first] um, centre [format %.3f $centre] um"

# ----------------------------------------------------------------------------
# Stream 3 repeaters
# ----------------------------------------------------------------------------
# The west repeaters are removed. Each input then gets a chain of repeaters
# evenly spaced between its new pin and its port buffer, in one row from the
# bottom of the core, and the ready output a chain of its own in the next
# row up. New names keep a removed repeater and its successors apart in the
# ECO's change count. Of 3, 5 and 7 ready repeaters tried on run T06's
# global route, 5 left the least setup miss after repair.
set rows [trace_ports::rows_by_height]

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Puts COUNT repeaters on NET between x = FROM and x = TO, driven from the
# FROM end. The cell pin MOVED, at the TO end when it is a load, leaves NET
# for the last new net, and at the FROM end when it is the driver, for the
# first. The nets are kept from repair, as in the base.
proc add_chain {net moved from to count master row base} {
  set block [ord::get_db_block]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set driven [$moved isOutputSignal]
  $net setDoNotTouch 0
  $moved disconnect
  set previous $net
  if {$driven} {
    set previous [odb::dbNet_create $block ${base}_east_driven]
    $moved connect $previous
  }
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from + ($to - $from) * $index / ($count + 1)}]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${base}_east_repeater_$index]
    $repeater setOrient [$row getOrient]
    $repeater setLocation $x [[$row getBBox] yMin]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $previous
    if {$driven && $index == $count} {
      set next $net
    } else {
      set next [odb::dbNet_create $block ${base}_east_repeated_$index]
    }
    [$repeater findITerm Y] connect $next
    $previous setDoNotTouch 1
    set previous $next
  }
  if {!$driven} { $moved connect $previous }
  $previous setDoNotTouch 1
}

set removed 0
set row_index 0
foreach name [trace_ports::port_names $stream] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set base [string map {[ _ ] {}} $name]
  set old [$block findInst ${base}_repeater]
  if {$old eq "NULL"} { error "eco_pins: $name has no repeater ${base}_repeater" }
  set half [[$old findITerm Y] getNet]
  set loads [trace_ports::loads $half]
  if {[llength $loads] != 1} { error "eco_pins: [$half getName] has [llength $loads] loads, not the port buffer alone" }
  set buffer [lindex $loads 0]

  $net setDoNotTouch 0
  $half setDoNotTouch 0
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $old
  odb::dbNet_destroy $half
  incr removed

  add_chain $net [$buffer findITerm A] [pin_x $bterm] [lindex [$buffer getLocation] 0] \
    $input_repeaters $input_repeater_master [lindex $rows $row_index 0] $base
  incr row_index
}

# The ready gate's port buffer keeps its place, so the chain starts there.
set bterm [$block findBTerm trace${stream}_ready]
set driver [trace_ports::driver [$bterm getNet]]
add_chain [$bterm getNet] [$driver findITerm Y] [lindex [$driver getLocation] 0] [pin_x $bterm] \
  $ready_repeaters $ready_repeater_master [lindex $rows $row_index 0] trace${stream}_ready
puts "eco_pins: $removed west repeaters removed, [expr {$row_index * $input_repeaters + $ready_repeaters}] repeaters added"

# ----------------------------------------------------------------------------
# Legalization of the new repeaters
# ----------------------------------------------------------------------------
# Every other cell is locked, so that only the new repeaters move.
set locked {}
foreach inst [$block getInsts] {
  if {[string match *_east_repeater_* [$inst getName]] || [$inst getPlacementStatus] eq "LOCKED"} continue
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked { $inst setPlacementStatus $status }
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/eco_pins_congestion.rpt

save_stage $env(OUT_DB)
