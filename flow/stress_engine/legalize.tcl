# ============================================================================
# legalize.tcl: legalization after the clock tree, with the tree held
# ============================================================================

# The trace port cells stay FIRM on the sites that trace_ports.tcl found.
# Only those that now overlap one another, after repair resized one of
# them, are legalized with the rest. In run T21's global route stage
# every one of them was free, and hold repair's buffers pushed 189 of the
# 608 up to 12.9 um along their rows; the incremental router then took
# their port nets round detours of up to 1,100 um of guide through the
# full trace cluster (trace1_data[2], 120 fF and 804 ps), and setup read
# -866 ps where repair had left +1.2 ps.
#
# The clock tree's own cells are LOCKED while the rest is legalized. At
# run T12's global route the legalizer moved 9 of them by a row, among
# them core_clk_trunk_centre_4 and _6 and core_clk_centre_tap; the
# incremental global router then routed their nets again through the
# trace port cluster on M2 and M4 (8 to 27 um of M2 guide a segment, 1 um
# before), the centre tap's registers came 708 ps after the clock pin
# against 546 ps for column 4's, and setup read -53.7 ps on the arbiter's
# event data. The tree is built and balanced at its own stage; later
# stages move no cell of it.
proc clock_tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc overlapping_cells {cells} {
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
  set found {}
  set previous ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lassign $entry y x_min x_max inst
    if {$previous ne "" && [lindex $previous 0] == $y && [lindex $previous 2] > $x_min} {
      lappend found [lindex $previous 3] $inst
    }
    if {$previous eq "" || [lindex $previous 0] != $y || $x_max > [lindex $previous 2]} {
      set previous $entry
    }
  }
  return [lsort -unique $found]
}

proc legalize_held {} {
  set firm {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      lappend firm $inst
    }
  }
  set freed [overlapping_cells $firm]
  foreach inst $freed { $inst setPlacementStatus PLACED }
  set tree {}
  foreach inst [clock_tree_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend tree $inst
      $inst setPlacementStatus LOCKED
    }
  }
  if {![llength $tree]} { error "legalize_held: no clock tree cell found" }
  set places [dict create]
  foreach inst $tree { dict set places [$inst getName] [$inst getLocation] }
  detailed_placement
  foreach inst $tree {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
      error "legalize_held: clock tree cell [$inst getName] moved"
    }
  }
  foreach inst $freed { $inst setPlacementStatus FIRM }
  puts "legalize_held: [llength $tree] clock tree cells held, [expr {[llength $firm] - [llength $freed]}]\
    trace port cells held, [llength $freed] overlapping ones legalized"
}
