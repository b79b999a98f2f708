# ============================================================================
# final.tcl: filler, supply connection and final views of a level
# ============================================================================

source $env(OPEN_TCL)
open_stage $env(IN_DB)

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Decap cells are left out, because after routing they can break spacing to
# the wires over them.
set fillers {}
foreach tag $env(FILL_TAGS) {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers

# global_connect passes over cells marked do-not-touch, such as the top's
# scan_en spine, so the mark is lifted while it runs.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "final: $unrouted nets have no wires" }

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# Synthesis names the constant net of a port tied in the RTL after the port.
# Once scan stitching has moved the port to its chain, write_verilog would
# join the port to that net again by name, so such a net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_released"
    puts "final: net [$bterm getName] renamed, its port is on [[$bterm getNet] getName]"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
save_stage $env(OUT_DB)
write_def $env(OUT_DEF)
write_verilog $env(OUT_V)
