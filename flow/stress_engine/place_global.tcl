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
# Global placement
# ----------------------------------------------------------------------------
# The buffers that timing-driven placement inserts are not kept. Kept, they
# strung scan_en through one chain of 40 buffers, which later repair could
# not undo. The repair stage builds every tree afresh.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

save_stage $env(OUT_DB)
