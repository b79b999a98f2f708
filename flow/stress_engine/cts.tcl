# ============================================================================
# cts.tcl: top clock trees balanced against the slices
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $env(IN_DB)
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]

# The platform's clock wire estimate (51 ohm/um) is far above M5's.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slices off the register trees
# ----------------------------------------------------------------------------
# The slices' views give the register files' early branch as the minimum
# clock tree path, and the builder balanced the slice pins to it, so the
# slices' registers came out hundreds of ps before the top's. The slice
# pins are taken off here and get a tree of their own below.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "shadow_slice"} { lappend slices $inst }
}
foreach inst $slices {
  foreach clock {core_clk ring_clk} { [$inst findITerm $clock] disconnect }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Slice trees
# ----------------------------------------------------------------------------
# Each clock reaches the eight slice pins through a binary tree of BUFx12f
# in the south band, one buffer at the centre of the row, of each half and
# of each quarter, so that every slice pin sees the same wire and cells.
# The ring clock's pin is on the west edge, so its tree is fed by repeaters
# along the band.
set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch_y     [expr {round(($south_band - 2.0) * $dbu)}]

proc clock_buffer_at {name input x y} {
  global block clock_buffer
  set inst [odb::dbInst_create $block $clock_buffer $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

proc slice_tree {name input pins} {
  global branch_y
  set xs {}
  foreach pin $pins { lappend xs [[$pin getBBox] xMin] }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set net [clock_buffer_at $name $input $x $branch_y]
  if {[llength $pins] <= 2} {
    foreach pin $pins { $pin connect $net }
    return
  }
  set half [expr {[llength $pins] / 2}]
  slice_tree ${name}_0 $net [lrange $pins 0 [expr {$half - 1}]]
  slice_tree ${name}_1 $net [lrange $pins $half end]
}

set sorted [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $slices]
foreach clock {core_clk ring_clk} {
  set pins {}
  foreach inst $sorted { lappend pins [$inst findITerm $clock] }
  set feed [[$block findBTerm $clock] getNet]
  if {$clock eq "ring_clk"} {
    set pin [lindex [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBoxes] 0]
    set feed [clock_buffer_at slice_ring_clk_feed_0 $feed [expr {[$pin xMax] + 2 * $dbu}] [$pin yMin]]
    set feed [clock_buffer_at slice_ring_clk_feed_1 $feed [expr {[$pin xMax] + 20 * $dbu}] $branch_y]
    set feed [clock_buffer_at slice_ring_clk_feed_2 $feed [expr {round($die_width / 4 * $dbu)}] $branch_y]
  }
  set root_net $feed
  slice_tree slice_$clock $root_net $pins
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# A slice's registers are clocked at its pin's arrival plus the insertion
# delay that its slow view states (max_clock_tree_path). One BUFx12f at a
# time goes ahead of the earlier side, the slice tree's root or the roots
# of the top's own trees, until that sum is within 8 ps of the mean arrival
# at the top's registers at SS.
proc view_insertion {file pin} {
  set text [read [open $file]]
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} { error "cts: no insertion delay for $pin in $file" }
  regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
  return $value
}

proc mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $arrivals $clock ss] * 1e12}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Moves the given pins of a net behind a new buffer placed beside the first.
proc delay_stage {name net iterms} {
  global dbu
  set box [[lindex $iterms 0] getBBox]
  foreach iterm $iterms { $iterm disconnect }
  set out [clock_buffer_at $name $net [expr {[$box xMin] - 2 * $dbu}] [$box yMin]]
  foreach iterm $iterms { $iterm connect $out }
}

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
foreach clock {core_clk ring_clk} {
  set insertion [view_insertion $env(SLICE_LIB_SS) $clock]
  set pins {}
  foreach inst $slices { lappend pins [get_pins [$inst getName]/$clock] }
  set port_net [[$block findBTerm $clock] getNet]
  set slice_root [$block findInst [expr {$clock eq "ring_clk" ? "slice_ring_clk_feed_0" : "slice_core_clk"}]]
  set stages 0
  while 1 {
    estimate_parasitics -placement
    set registers [mean_clock_arrival $clock ss]
    set slice [expr {[mean_arrival $pins $clock] + $insertion}]
    puts [format "cts: %s top registers %.1f ps, slice registers %.1f ps after %d delay stages" \
      $clock $registers $slice $stages]
    if {abs($slice - $registers) <= 8.0} break
    if {$stages >= 30} { error "cts: $clock does not balance" }

    incr stages
    set input [$slice_root findITerm A]
    if {$slice < $registers} {
      delay_stage slice_${clock}_delay_$stages [$input getNet] [list $input]
    } else {
      set roots {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match slice_* [[$iterm getInst] getName]]} {
          lappend roots $iterm
        }
      }
      delay_stage top_${clock}_delay_$stages $port_net $roots
    }
  }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, so the SDC
# and the ECO budgets are read again once the tree is there.
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_budgets.tcl]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# The trace port cells are fixed, and legalized with the rest.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend held $inst
  }
}

repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 10
foreach inst $held { $inst setPlacementStatus PLACED }
detailed_placement
optimize_mirroring
foreach inst $held { $inst setPlacementStatus FIRM }
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $env(OUT_DB)
