# ============================================================================
# place_global.tcl: trace port cells at the centre, then global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]
open_stage $env(IN_DB)
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]

# Synthesis buffers are rebuilt from placement by the repair stage.
remove_buffers

# ----------------------------------------------------------------------------
# Trace port cells
# ----------------------------------------------------------------------------
# Every trace input register, ready register, ready gate and port-open
# register is fixed beside the router before placement. The ECO that
# moves stream 3's pins can move none of them more than 15 um, so they stay
# at the centre in both revisions and only wire runs to the pins.
for {set stream 0} {$stream < 4} {incr stream} {
  set cells {}
  foreach name [trace_ports::port_names $stream] {
    set registers [lrange [trace_ports::input_cells $name] 1 end]
    if {[llength $registers]} { lappend cells NULL {*}$registers }
  }
  # The ready buffer is a BUFx12f, so its slot is two wide.
  lappend cells NULL NULL {*}[lrange [trace_ports::ready_cells trace${stream}_ready] 1 end]
  trace_ports::pack $stream $cells $trace_buffer_slot
  puts "trace stream $stream: [llength [lsearch -all -not -exact $cells NULL]] cells fixed"

  # Timing-driven placement repairs as it goes. The pin nets are kept from
  # it, since a repeater there could never be removed by the ECO.
  foreach name [concat [trace_ports::port_names $stream] trace${stream}_ready] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
}

# ----------------------------------------------------------------------------
# Request agents over their stops
# ----------------------------------------------------------------------------
# Left free, the agents gathered at the centre of the north band, pulled
# by the notice bus and the configuration registers (agent 0's registers
# at a median x of 254 um against its stop at 49 um). Fences stop the
# global placer here (GPL-0304, with no free area seen in the fence), so
# each agent's registers and its request port-open register are packed
# over its stop instead, with two free slots after each, and held for
# global placement. The agent's configuration registers (control, mix
# and seed, 75 a stop) are packed with it: left free they sat halfway to
# the centre (median x 290 um for agents 0 to 3, 485 um for 4 to 7), and
# the gates that join them to the agent's ready port went with them, so
# that req7_ready ran from x 755 um to 527 um and back to agent 7 at
# 739 um, -30.9 ps against the ECO's 556 ps budget at run T11's global
# route. Synthesis kept no names on the agents' gates, which follow their
# registers. The registers are released afterwards, so that
# repair and detailed placement move them like any other cell.
set block     [ord::get_db_block]
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}] }
}
set slice_top [expr {$slice_top / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set released {}
for {set stop 0} {$stop < 8} {incr stop} {
  set x [expr {($stop + 0.5) * $die_width / 8.0}]
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_agent${stop}.*" $name] ||
        ([regexp {^request_open\\?\[([0-9]+)\\?\]} $name -> index] && $index == $stop) ||
        ([regexp {^u_registers\.g_agent\\?\[([0-9]+)\\?\]\.} $name -> index] && $index == $stop)} {
      lappend members $inst
    }
  }
  if {![llength $members]} { error "no registers found for agent $stop" }
  set cells {}
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $members] {
    lappend cells $inst NULL NULL
  }
  set x1 [expr {$x - $agent_window / 2.0}]
  set x2 [expr {$x + $agent_window / 2.0}]
  if {![trace_ports::pack_window $x1 $x2 $slice_top $cells $trace_buffer_slot]} {
    error "agent $stop does not fit between $x1 and $x2 um"
  }
  puts [format "agent %d: %d registers held at x %.1f to %.1f um" $stop [llength $members] $x1 $x2]
  lappend released {*}$members
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The buffers that timing-driven placement inserts are not kept. Kept, they
# strung scan_en through one chain of 40 buffers, which later repair could
# not undo. The repair stage builds every tree afresh.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

foreach inst $released { $inst setPlacementStatus PLACED }

save_stage $env(OUT_DB)
