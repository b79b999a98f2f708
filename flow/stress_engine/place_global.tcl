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
# at a median x of 254 um against its stop at 49 um). Each agent's
# registers and its request port-open register are fenced over its stop
# for global placement, so that the column's clock tap serves its own
# agent and the request ports keep short wires. Synthesis kept no names on
# the agents' gates, which follow their registers. The fences are taken
# off after global placement, so that repair and the clock tree place
# freely around the agents.
set block    [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set band_y1  [[$block getCoreArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > round(($south_band + 1.0) * $dbu)} { set band_y1 [expr {min($band_y1, [$box yMin])}] }
}
set band_y2  [[$block getCoreArea] yMax]
set fences {}
for {set stop 0} {$stop < 8} {incr stop} {
  set x [expr {($stop + 0.5) * $die_width / 8.0}]
  set region [odb::dbRegion_create $block agent${stop}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round(($x - $agent_fence_width / 2.0) * $dbu)}] $band_y1 \
    [expr {round(($x + $agent_fence_width / 2.0) * $dbu)}] $band_y2
  set group [odb::dbGroup_create $region agent${stop}]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_agent${stop}.*" $name] ||
        ([regexp {^request_open\\?\[([0-9]+)\\?\]} $name -> index] && $index == $stop)} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "agent %d: %d registers fenced at x %.1f to %.1f um" $stop $members \
    [expr {$x - $agent_fence_width / 2.0}] [expr {$x + $agent_fence_width / 2.0}]]
  if {$members == 0} { error "no cells found for agent $stop" }
  lappend fences $group $region
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The buffers that timing-driven placement inserts are not kept. Kept, they
# strung scan_en through one chain of 40 buffers, which later repair could
# not undo. The repair stage builds every tree afresh.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

foreach {group region} $fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

save_stage $env(OUT_DB)
