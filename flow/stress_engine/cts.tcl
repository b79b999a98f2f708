# ============================================================================
# cts.tcl: designed clock trunks, column taps and leaf trees
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]
# Seconds since the stage began, in the log at each step
set start_time [clock seconds]
proc phase {text} {
  puts [format "cts: %6d s, %s" [expr {[clock seconds] - $::start_time}] $text]
}
open_stage $env(IN_DB)
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]

# The platform's clock wire estimate (51 ohm/um) is far above M5's.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree parameters
# ----------------------------------------------------------------------------
set root_cell        BUFx16f_ASAP7_75t_L
set trunk_cell       BUFx12f_ASAP7_75t_L
set tap_cell         BUFx16f_ASAP7_75t_L
set band_cell        BUFx12f_ASAP7_75t_L
set leaf_cell        BUFx4_ASAP7_75t_L
set delay_cells      {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_R}
set delay_cell       BUFx4_ASAP7_75t_R
set leaf_sinks       20
set trace_leaf_sinks 6
set leaf_span        30.0
set trunk_segment    42.0
set band_loads       16
set gate_sinks       16
set gate_tap_loads   6
set small_gate_cell  ICGx4
set large_gate_cell  ICGx5
set trunk_y          15.0
set north_split      65.0
set delay_pitch      1.512
set balance_window   6.0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc um {value} { return [expr {round($value * $::dbu)}] }

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# A clock buffer at (x, y) um, driven by the input net, with a new output net.
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "cts: could not create $name of $master" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  if {$input ne "NULL"} { [$inst findITerm A] connect $input }
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Splits {item x y} entries at the median of their longer side until each
# part holds at most limit entries and spans at most span um.
proc clusters {entries limit span} {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $limit && $width + $height <= $span || [llength $entries] < 2} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [clusters [lrange $sorted $half end] $limit $span]]
}

# ----------------------------------------------------------------------------
# Slices and sinks
# ----------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "shadow_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $slices]
if {[llength $slices] != 8} { error "cts: expected 8 slices, found [llength $slices]" }

proc slice_latency {file clock} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$clock\\s+(\\S+)\\s*$" $text -> value]} {
    error "cts: no mean latency of $clock in $file"
  }
  return $value
}

# Every register and clock gate on the port net, the slices' pins apart.
# A gate with many registers is a band-level load and gets leaves of its
# own; a small one is a leaf itself.
proc take_sinks {clock} {
  set net [[$::block findBTerm $clock] getNet]
  set flops {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  return [list $flops $gates]
}

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Leaves and band drivers
# ----------------------------------------------------------------------------
# Registers are grouped into leaves of at most leaf_sinks within leaf_span,
# each driven by one leaf buffer at its centre. The leaf buffers of one
# band of a column are driven by band buffers, at most band_loads each.
proc leaves {prefix net flops {limit 0}} {
  if {!$limit} { set limit $::leaf_sinks }
  set entries [lmap iterm $flops { concat [list $iterm] [location $iterm] }]
  set inputs {}
  set index 0
  foreach cluster [clusters $entries $limit $::leaf_span] {
    set centre [centroid [lmap entry $cluster { lrange $entry 1 2 }]]
    set leaf_net [clock_buffer ${prefix}_leaf_$index $::leaf_cell $net {*}$centre]
    foreach entry $cluster { [lindex $entry 0] connect $leaf_net }
    lappend inputs [concat [list [[$::block findInst ${prefix}_leaf_$index] findITerm A]] $centre]
    incr index
  }
  return $inputs
}

proc band {prefix tap flops {limit 0}} {
  set entries [leaves $prefix NULL $flops $limit]
  set inputs {}
  set index 0
  foreach cluster [clusters $entries $::band_loads 1e9] {
    set centre [centroid [lmap entry $cluster { lrange $entry 1 2 }]]
    set band_net [clock_buffer ${prefix}_band_$index $::band_cell $tap {*}$centre]
    foreach entry $cluster { [lindex $entry 0] connect $band_net }
    lappend inputs $centre
    incr index
  }
  return $inputs
}

# Gates with more than gate_sinks registers hang on the tap beside the
# band buffers and drive leaves of their own. The others drive their
# registers, and hang in groups of at most gate_tap_loads on gate taps
# that the tap drives beside its band buffers, so that a gate stands where
# a leaf buffer stands. Every gate is sized up and taken to LVT. With the
# gate taps beside the tap, on the tap's input (a band buffer earlier),
# run T19's registers behind the configuration gates were clocked up to
# 71.7 ps before the top's mean at SS on global routes (40 ps allowed),
# the early end of the top's registers. On run T16's routed top (extracted, SS) the small gates
# that drove 21 to 33 registers gave their clock pins 60 to 95 ps of
# slew (the notice bus's lane gates, 30 registers each, 85 to 95 ps), and
# sign-off read up to 73.3 ps at TT on 119 clock pins against 60 ps; its
# leaves, with at most 21 registers, stayed at 65 ps or less at SS. So a
# gate with more than 16 registers drives leaves of its own.
#
# A column's north loads (its band buffers and large gates, about 100 um
# north of the tap) hang on a feed buffer at their centre, which the tap
# drives over one wire. Hung on the tap's net itself, with the south
# loads and gate taps, they made that net 235 to 282 um long in columns
# 0, 2, 4 and 5 on run T27's global routes, and 391 um in column 3, whose
# north side has two band buffers and six large gates (one more than the
# others: the region registers' gate). Its north bands then saw 282 to
# 325 ps of slew at SS (156 to 196 ps in the other columns) and were
# clocked 87 and 96 ps after the tap's output (42 to 57 ps elsewhere), so
# all 485 top registers more than 40 ps after the top's mean hung on
# column 3's north band.
proc tap_loads {chain prefix tap flops gates {side_buffer 0} {feed_buffer 0}} {
  if {![llength $flops] && ![llength $gates]} return
  set small {}
  set load_net $tap
  set feed_points {}
  if {$feed_buffer} {
    set large 0
    foreach gate $gates { if {[llength [gate_sinks $gate]] > $::gate_sinks} { incr large } }
    if {$large || [llength $flops]} {
      set load_net [clock_buffer ${prefix}_side_0 $::band_cell $tap 0 0]
    } else {
      set feed_buffer 0
    }
  }
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    set inst [$gate getInst]
    if {[llength $sinks] > $::gate_sinks} {
      resize_gate $inst $::large_gate_cell
      $gate connect $load_net
      lappend feed_points [location $gate]
      set gated [[$inst findITerm GCLK] getNet]
      foreach sink $sinks { $sink disconnect }
      leaves ${prefix}_gate_[incr ::gate_index] $gated $sinks
    } else {
      resize_gate $inst $::small_gate_cell
      lappend small $gate
    }
  }
  if {[llength $small]} {
    set main [$::block findInst ${chain}_tap]
    set box [$main getBBox]
    set entries [lmap gate $small { concat [list $gate] [location $gate] }]
    foreach cluster [clusters $entries $::gate_tap_loads 1e9] {
      set index [llength [gate_taps $chain]]
      set net [clock_buffer ${chain}_gate_tap_$index $::tap_cell [[$main findITerm Y] getNet] \
        [expr {[$box xMax] / double($::dbu) + 1.0 + $index}] [expr {[$box yMin] / double($::dbu)}]]
      foreach entry $cluster { [lindex $entry 0] connect $net }
    }
  }
  if {[llength $flops]} {
    set feed $load_net
    if {$side_buffer} {
      set feed [clock_buffer ${prefix}_side_1 $::band_cell NULL 0 0]
    }
    set band_centres [band $prefix $feed $flops]
    lappend feed_points {*}$band_centres
    lassign [centroid $band_centres] x y
    if {$side_buffer} {
      set side [$::block findInst ${prefix}_side_1]
      $side setLocation [um $x] [um $y]
      [$side findITerm A] connect [clock_buffer ${prefix}_side_0 $::band_cell $tap $x $y]
    }
  }
  if {$feed_buffer} {
    lassign [centroid $feed_points] x y
    [$::block findInst ${prefix}_side_0] setLocation [um $x] [um $y]
  }
}

proc resize_gate {inst size} {
  set name ${size}_ASAP7_75t_L
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "cts: no clock gate $name" }
  $inst swapMaster $master
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# A binary trunk of matched buffers runs along the south band to one node
# under each slice's clock pin. Every column node drives its slice pin and a
# chain of delay buffers that ends in the column's tap, so the band
# registers are clocked after the slice pins by about the slices' own
# insertion delay. A centre node of the same depth, with its own chain,
# serves the router and the trace port cluster.
proc trunk {name input parent_x pins} {
  set xs [lmap pin $pins { lindex [location $pin] 0 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set segments [expr {max(1, round(abs($x - $parent_x) / $::trunk_segment))}]
  set net $input
  for {set segment 1} {$segment < $segments} {incr segment} {
    set net [clock_buffer ${name}_repeater_$segment $::trunk_cell $net \
      [expr {$parent_x + ($x - $parent_x) * $segment / $segments}] $::trunk_y]
  }
  set net [clock_buffer $name $::trunk_cell $net $x $::trunk_y]
  if {[llength $pins] == 1} {
    return [list $net]
  }
  set half [expr {[llength $pins] / 2}]
  return [concat [trunk ${name}_0 $net $x [lrange $pins 0 [expr {$half - 1}]]] \
                 [trunk ${name}_1 $net $x [lrange $pins $half end]]]
}

proc trunk_depth {name} {
  set depth 0
  set inst [$::block findInst $name]
  while {$inst ne "NULL" && [string match *_trunk* [$inst getName]]} {
    incr depth
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $depth
}

# A chain of delay stages from a column node to its tap, placed along the
# band beside the node.
proc chain {name input stages x} {
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [clock_buffer ${name}_delay_$stage $::delay_cell $net \
      [expr {$x + $stage * $::delay_pitch}] [expr {$::trunk_y - 1.08}]]
  }
  return [clock_buffer ${name}_tap $::tap_cell $net [expr {$x + ($stages + 1) * $::delay_pitch}] \
    [expr {$::trunk_y - 1.08}]]
}

proc chain_stages {name} {
  set count 0
  while {[$::block findInst ${name}_delay_[expr {$count + 1}]] ne "NULL"} { incr count }
  return $count
}

# Adds or removes the last delay stage of a chain ahead of its tap. A
# centre chain without stages is moved up its trunk instead, one buffer at
# a time. Returns 0 where no change is possible.
proc change_chain {name step} {
  set tap [$::block findInst ${name}_tap]
  set stages [chain_stages $name]
  if {$step > 0 && [regexp {^(.*)_centre$} $name -> clock] && [centre_lift $clock] > 0} {
    set last [$::block findInst ${clock}_trunk_centre_[expr {[centre_depth $clock] - 1}]]
    set output [[$last findITerm Y] getNet]
    set box [$last getBBox]
    set level [centre_depth $clock]
    set x [expr {$::die_width / 2.0 + ($level % 2 ? -1 : 1) * $::trunk_segment / 2.0}]
    set loads [input_iterms $output]
    set net [clock_buffer ${clock}_trunk_centre_$level $::trunk_cell $output $x [expr {$::trunk_y + 2.16}]]
    foreach iterm $loads { $iterm disconnect; $iterm connect $net }
    incr ::centre_lifted($clock) -1
    return 1
  }
  if {$step > 0} {
    set input [[$tap findITerm A] getNet]
    set box [$tap getBBox]
    [$tap findITerm A] disconnect
    set net [clock_buffer ${name}_delay_[expr {$stages + 1}] $::delay_cell $input \
      [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    [$tap findITerm A] connect $net
    follow_tap $name
    return 1
  }
  if {$stages > 0} {
    set last [$::block findInst ${name}_delay_$stages]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    [$tap findITerm A] disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    [$tap findITerm A] connect $input
    follow_tap $name
    return 1
  }
  if {[regexp {^(.*)_centre$} $name -> clock] && [centre_depth $clock] > 1} {
    set last [$::block findInst ${clock}_trunk_centre_[expr {[centre_depth $clock] - 1}]]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    set loads [input_iterms $output]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $input }
    incr ::centre_lifted($clock)
    return 1
  }
  return 0
}

proc gate_taps {name} {
  set found {}
  while {[set inst [$::block findInst ${name}_gate_tap_[llength $found]]] ne "NULL"} { lappend found $inst }
  return $found
}

# The gate taps hang on the tap's output, so they follow it when a chain
# changes; this holds them there.
proc follow_tap {name} {
  set tap_net [[[$::block findInst ${name}_tap] findITerm Y] getNet]
  foreach gate_tap [gate_taps $name] {
    if {[[$gate_tap findITerm A] getNet] ne $tap_net} { error "cts: [$gate_tap getName] is off its tap" }
  }
}

proc input_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc centre_depth {clock} {
  set depth 0
  while {[$::block findInst ${clock}_trunk_centre_$depth] ne "NULL"} { incr depth }
  return $depth
}

proc centre_lift {clock} {
  return [expr {[info exists ::centre_lifted($clock)] ? $::centre_lifted($clock) : 0}]
}

proc build_clock {clock stages centre_stages} {
  global block slices dbu trunk_y north_split die_width
  lassign [take_sinks $clock] flops gates
  set pins [lmap inst $slices { $inst findITerm $clock }]
  set xs [lmap pin $pins { lindex [location $pin] 0 }]

  # Root at the port; the ring clock's west pin is brought to the band
  set port_net [[$block findBTerm $clock] getNet]
  set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$port_x < 10.0} {
    set feed [clock_buffer ${clock}_feed_0 $::trunk_cell $port_net 3.0 $port_y]
    set feed [clock_buffer ${clock}_feed_1 $::trunk_cell $feed 20.0 $trunk_y]
    set feed [clock_buffer ${clock}_feed_2 $::trunk_cell $feed [expr {$die_width / 4.0}] $trunk_y]
    set root [clock_buffer ${clock}_root $::root_cell $feed [expr {$die_width / 2.0}] $trunk_y]
  } else {
    set root [clock_buffer ${clock}_root $::root_cell $port_net $port_x 3.0]
  }

  # Column nodes under the slice pins, and the centre node
  # The centre node has as many trunk buffers as a column node, and runs
  # to and fro along the band with about the same wire.
  set columns [trunk ${clock}_trunk $root [expr {$die_width / 2.0}] $pins]
  foreach column $columns pin $pins { $pin connect $column }
  set depth [trunk_depth [[$::block findInst [[lindex $columns 0] getName]] getName]]
  set centre $root
  for {set level 0} {$level < $depth} {incr level} {
    set x [expr {$level == 0 ? $die_width / 2.0 : $die_width / 2.0 + ($level % 2 ? -1 : 1) * $::trunk_segment / 2.0}]
    set centre [clock_buffer ${clock}_trunk_centre_$level $::trunk_cell $centre $x [expr {$trunk_y + 2.16}]]
  }

  # Band sinks by column: north by request stop, south by the nearest slice
  # pin, and the south band between the two middle pins to the centre
  set x_low  [lindex $xs 3]
  set x_high [lindex $xs 4]
  set taps {}
  set sinks {}
  foreach iterm [concat $flops $gates] {
    lassign [location $iterm] x y
    if {$y > $north_split} {
      set tap [expr {min(7, int($x / ($die_width / 8.0)))}]
      set side north
    } elseif {$clock eq "ring_clk" || ($x >= $x_low && $x <= $x_high)} {
      set tap centre
      set side south
    } else {
      set best 0
      for {set index 1} {$index < 8} {incr index} {
        if {abs($x - [lindex $xs $index]) < abs($x - [lindex $xs $best])} { set best $index }
      }
      set tap $best
      set side south
    }
    if {$clock eq "ring_clk"} { set tap centre }
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
    dict lappend sinks $tap,$side,$kind $iterm
    dict set taps $tap 1
  }

  # Streams 0 and 1 enter over short pin wires, and run T21's global route
  # stage clocked their input registers 27 ps after the top's mean at SS
  # from the centre's full leaves, so hold repair put 723 buffers in the
  # trace cluster. Their registers get light leaves of their own, which
  # clock them earlier, and stay out of the centre's balance.
  set early {}
  if {$clock eq "core_clk"} {
    foreach stream {0 1} {
      foreach name [trace_ports::port_names $stream] {
        foreach register [lrange [trace_ports::input_cells $name] 1 end] { dict set early [$register getName] 1 }
      }
    }
  }
  set trace_flops {}
  if {[dict exists $sinks centre,south,flops]} {
    set rest {}
    foreach iterm [dict get $sinks centre,south,flops] {
      if {[dict exists $early [[$iterm getInst] getName]]} { lappend trace_flops $iterm } else { lappend rest $iterm }
    }
    dict set sinks centre,south,flops $rest
  }

  foreach tap [dict keys $taps] {
    if {$tap eq "centre"} {
      set tap_net [chain ${clock}_centre $centre $centre_stages [expr {$die_width / 2.0 + 9.0}]]
    } else {
      set tap_net [chain ${clock}_column_$tap [lindex $columns $tap] $stages [lindex $xs $tap]]
    }
    foreach side {north south} {
      set side_flops [expr {[dict exists $sinks $tap,$side,flops] ? [dict get $sinks $tap,$side,flops] : {}}]
      set side_gates [expr {[dict exists $sinks $tap,$side,gates] ? [dict get $sinks $tap,$side,gates] : {}}]
      set chain [expr {$tap eq "centre" ? "${clock}_centre" : "${clock}_column_$tap"}]
      tap_loads $chain ${chain}_$side $tap_net $side_flops $side_gates \
        [expr {$side eq "south" && $tap ne "centre"}] [expr {$side eq "north" && $tap ne "centre"}]
    }
    if {$tap eq "centre" && [llength $trace_flops]} {
      band ${clock}_trace_south $tap_net $trace_flops $::trace_leaf_sinks
    }
  }
  puts [format "cts: %s built, %d registers and %d gates on %d taps" $clock \
    [llength $flops] [llength $gates] [dict size $taps]]
}

set gate_index 0
build_clock core_clk 3 3
build_clock ring_clk 0 1
global_connect
detailed_placement
phase "trees built"

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# A slice's flops are clocked at its pin's arrival plus the mean latency of
# its flops at SS, which its view stage writes. Every column and centre
# chain gets one stage more or less at a time until the top's and the
# slices' means meet within the window, and the centre chain then until the
# centre taps meet the columns.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

proc pin_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

proc slice_mean {clock corner latency} {
  set sum 0.0
  foreach inst $::slices {
    set sum [expr {$sum + [pin_arrival [get_pins [$inst getName]/$clock] $clock $corner]}]
  }
  return [expr {$sum / 8.0 + $latency}]
}

proc tap_mean {prefix clock corner} {
  set sum 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    if {![string match *_leaf_* [$inst getName]]} continue
    set pin [get_pins [$inst getName]/Y]
    set sum [expr {$sum + [pin_arrival $pin $clock $corner]}]
    incr count
  }
  return [expr {$count ? $sum / $count : "nan"}]
}

proc balance {clock chains measure} {
  set previous ""
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set offset [{*}$measure]
    puts [format "cts: %s %s offset %+.1f ps at SS with %d delay stages" $clock \
      [lindex $chains 0] $offset [chain_stages [lindex $chains 0]]]
    if {abs($offset) <= $::balance_window} return
    set step [expr {$offset > 0 ? 1 : -1}]
    if {$previous ne "" && $step != [lindex $previous 0]} {
      if {abs([lindex $previous 1]) < abs($offset)} {
        foreach name $chains { change_chain $name $step }
        detailed_placement
      }
      return
    }
    set previous [list $step $offset]
    set changed 0
    foreach name $chains { incr changed [change_chain $name $step] }
    if {!$changed} return
    detailed_placement
  }
}

# The last delay stage of every chain takes the cell of the list that
# brings the offset closest to zero, with the chains as they are and with
# one stage more or less each, on the side where the offset changes sign.
proc trim {clock chains measure} {
  set base {}
  foreach name $chains { dict set base $name [chain_stages $name] }
  set best ""
  set delta 0
  foreach round {0 1} {
    foreach cell $::delay_cells {
      foreach name $chains { set_last_stage $name $cell }
      estimate_parasitics -placement
      set offset [{*}$measure]
      puts [format "cts: %s %+d stages, last %s, offset %+.1f ps at SS" $clock $delta $cell $offset]
      if {$best eq "" || abs($offset) < abs([lindex $best 2])} { set best [list $delta $cell $offset] }
    }
    if {abs([lindex $best 2]) <= $::balance_window || $round} break
    set step [expr {[lindex $best 2] > 0 ? 1 : -1}]
    if {$step < 0 && [tcl::mathfunc::min {*}[dict values $base]] < 2} break
    foreach name $chains {
      set_last_stage $name $::delay_cell
      change_chain $name $step
    }
    incr delta $step
    detailed_placement
  }
  lassign $best delta cell
  foreach name $chains {
    set_last_stage $name $::delay_cell
    set stages [expr {[dict get $base $name] + $delta}]
    while {[chain_stages $name] > $stages} { change_chain $name -1 }
    while {[chain_stages $name] < $stages} { change_chain $name 1 }
    set_last_stage $name $cell
  }
  detailed_placement
}

proc set_last_stage {name cell} {
  set stages [chain_stages $name]
  if {$stages} {
    [$::block findInst ${name}_delay_$stages] swapMaster [[ord::get_db] findMaster $cell]
  }
}

proc level_offset {clock latency} {
  return [expr {[slice_mean $clock ss $latency] - [mean_clock_arrival $clock ss]}]
}

proc centre_offset {clock} {
  return [expr {[tap_mean ${clock}_column $clock ss] - [tap_mean ${clock}_centre $clock ss]}]
}

foreach clock {core_clk ring_clk} {
  set chains {}
  foreach inst [$block getInsts] {
    if {[regexp "^(${clock}_(column_\[0-9\]|centre))_tap$" [$inst getName] -> name]} { lappend chains $name }
  }
  if {$clock eq "core_clk"} {
    balance $clock core_clk_centre [list centre_offset $clock]
    trim $clock core_clk_centre [list centre_offset $clock]
  }
  set measure [list level_offset $clock [slice_latency $env(SLICE_CLOCK_SS) $clock]]
  balance $clock $chains $measure
  if {$clock eq "core_clk"} { trim $clock $chains $measure }
  phase "$clock balanced on M5 estimates"
}

# ----------------------------------------------------------------------------
# Arrival by group
# ----------------------------------------------------------------------------
# Mean and extreme clock arrival at the registers of each group, and at the
# slices' flops as their pins' arrival plus their mean latency.
proc register_group {name} {
  if {[regexp {^u_agent([0-7])\.} $name -> agent]} {
    return [expr {$agent < 4 ? "west agents" : "east agents"}]
  }
  if {[string match u_router.* $name] || [string match trace_open* $name]} { return "router and streams" }
  return "other top registers"
}

set ::arrival_estimate placement
proc arrival_table {clock} {
  puts "cts: arrival on $::arrival_estimate estimates"
  estimate_parasitics -$::arrival_estimate
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set group [register_group [get_full_name [$pin instance]]]
    foreach corner {ss ff} {
      set time [expr {[dict get $arrivals $clock $corner] * 1e12}]
      dict lappend times "$group,$corner" $time
      dict lappend times "all top registers,$corner" $time
    }
  }
  foreach corner {ss ff} file [list $::env(SLICE_CLOCK_SS) $::env(SLICE_CLOCK_FF)] {
    set latency [slice_latency $file $clock]
    foreach inst $::slices {
      dict lappend times "slice flops (mean),$corner" \
        [expr {[pin_arrival [get_pins [$inst getName]/$clock] $clock $corner] + $latency}]
    }
  }
  puts [format "cts: %-8s %-22s %6s %8s %8s %8s %8s %8s %8s" clock group count \
    "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max"]
  foreach group {"west agents" "east agents" "router and streams" "other top registers"
                 "all top registers" "slice flops (mean)"} {
    if {![dict exists $times "$group,ss"]} continue
    set line [format "cts: %-8s %-22s %6d" $clock $group [llength [dict get $times "$group,ss"]]]
    foreach corner {ss ff} {
      set values [dict get $times "$group,$corner"]
      append line [format " %8.1f %8.1f %8.1f" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $line
  }
}

foreach clock {core_clk ring_clk} { arrival_table $clock }

# ----------------------------------------------------------------------------
# Balance on global routes
# ----------------------------------------------------------------------------
# Balanced on M5 estimates, run T15's tree read on its global routes (the
# route stage's layers and capacitance) with the top's registers 16.0 ps
# after the slices' flops at SS and 13.4 ps at FF for core_clk, and 6.8
# and 18.0 ps for ring_clk, against 10 ps allowed: the chains, taps, band
# and leaf nets route on M4 and M5 with vias and detours that the M5
# estimate leaves out, and the wire share of the top's side grows at FF,
# where the cells are faster. So the whole design is routed globally here,
# as the route stage will route it, and every chain of a clock gets one
# stage more, none or one less, with the last stage of each cell of the
# list; the choice whose worse corner lies nearest zero is kept.
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] estimate_rc.tcl]

proc level_offsets {clock} {
  set offsets {}
  foreach corner {ss ff} file [list $::env(SLICE_CLOCK_SS) $::env(SLICE_CLOCK_FF)] {
    lappend offsets [expr {[slice_mean $clock $corner [slice_latency $file $clock]] \
      - [mean_clock_arrival $clock $corner]}]
  }
  return $offsets
}

proc worse_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
}

# ----------------------------------------------------------------------------
# Wide, spaced wires above the leaves
# ----------------------------------------------------------------------------
# Run T16's routed top (extracted, before repair) put the column taps'
# north bands 20 to 71 ps behind their taps at SS, against 21 to 41 ps
# on the M5 estimate: each tap's net runs 149 to 214 um on M6 and M7 at
# the layers' least width and spacing, with 2.1 to 3.1 kohm, and its
# coupling to the signal wires beside it, 0.00 to 0.01 pF at the strip's
# ends and 0.02 to 0.04 pF in its middle (columns 1 to 5), doubled the
# net's capacitance there, so the middle columns' registers came up to
# 70 ps late. Every net of the tree above the leaves (port to root,
# feeds, trunks, chains, taps, gate taps and bands) is therefore routed
# at twice the spacing, which keeps the neighbours away, and at the
# layers' least width. The leaves' nets to their registers stay at the
# least width and spacing. Twice the width is no legal wire in this kit:
# each routing layer allows only the widths of its LEF58_WIDTHTABLE (M4
# and M5: 24 nm, then 120 nm) and rectangles only (LEF58_RECTONLY), and
# the detailed router could not clear the joints of such wires. In run
# T26, 2,177 of the 2,436 violations left after ten iterations lay on the
# tree's nets under a rule of twice the width, 2,085 of them RECTONLY on
# M2 to M6, and the count fell by about 150 an iteration; run T19's
# route, under the same rule, had stopped at 2,926. The global route
# estimate leaves coupling out, which the rule's spacing reduces.
create_ndr -name clock_2s -width {*1} -spacing {*2}
set tree_ndr [$block findNonDefaultRule clock_2s]
if {$tree_ndr eq "NULL"} { error "cts: the rule clock_2s was not made" }

proc assign_tree_ndr {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      # The clock ports' nets
      if {![llength [$net getBTerms]]} continue
    } else {
      set name [[$driver getInst] getName]
      if {![regexp {^(core|ring)_clk_} $name] || [regexp {_leaf_[0-9]+$} $name]} continue
    }
    if {[$net getNonDefaultRule] ne $::tree_ndr} {
      $net setNonDefaultRule $::tree_ndr
      incr count
    }
  }
  return $count
}

# Moves every chain by step stages, with the global routes kept up to date.
# A step is a trial whose routes serve only the trim's estimates; the
# design is routed afresh, and must route without overflow, before the
# table below and again at the global route stage. So a trial's
# incremental route may end with overflow, which its log gives. In run
# T20 the trial that took ring_clk's centre chain one trunk buffer
# shorter ended in GRT-0116 (congestion after the incremental router's 50
# iterations) and stopped the stage 4,300 s in.
proc routed_step {chains step} {
  if {!$step} return
  global_route -start_incremental
  foreach name $chains {
    set_last_stage $name $::delay_cell
    for {set count 0} {$count < abs($step)} {incr count} {
      if {![change_chain $name [expr {$step > 0 ? 1 : -1}]]} {
        error "cts: chain $name cannot take $step stages"
      }
    }
  }
  detailed_placement
  assign_tree_ndr
  global_route -end_incremental -allow_congestion -verbose
}

# A chain is one stage shorter by its last delay stage, or a centre chain
# without stages by its last trunk buffer.
proc can_shorten {chains} {
  foreach name $chains {
    if {[chain_stages $name]} continue
    if {[regexp {^(.*)_centre$} $name -> clock] && [centre_depth $clock] > 1} continue
    return 0
  }
  return 1
}

# The slices' own trees are RVT (their flops' Vt), and the top's tap, band
# and leaf stages LVT, so a slice's flops and the top's registers scale
# differently between the corners: on run T16's global routes ring_clk's
# top registers were 6.4 ps early at SS and 19.9 ps late at FF, and a
# chain stage more or less moves both corners the same way (+42.0 and
# +2.6 ps one trunk buffer earlier). The top's tree stages of a clock
# therefore also take the slices' Vt, by stage kind from the registers up
# (leaves, then bands, then taps), at each chain length; a Vt change keeps
# every footprint and route, so it is timed on the same routes. On run
# T16's tree, on placement estimates, RVT leaves put ring_clk's top
# registers 11.0 ps later at SS and 4.1 ps at FF, leaves and bands 25.5
# and 11.2 ps, leaves, bands and tap 34.5 and 14.2 ps.
set tree_vts {{leaf} {leaf band} {leaf band tap}}

proc tree_cells {clock kinds} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^${clock}_(centre|column_\[0-9\]|trace)_" $name]} continue
    foreach kind $kinds {
      set pattern [dict get {leaf {_leaf_[0-9]+$} band {_(band_[0-9]+|side_[01])$}
                             tap {_(tap|gate_tap_[0-9]+)$}} $kind]
      if {[regexp $pattern $name]} { lappend found $inst; break }
    }
  }
  return $found
}

proc set_tree_vt {clock kinds vt} {
  foreach inst [tree_cells $clock $kinds] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" new]} { error "cts: $master has no Vt" }
    if {$new ne $master} { $inst swapMaster [[ord::get_db] findMaster $new] }
  }
}

proc routed_trim {clock chains} {
  set cells [expr {[tcl::mathfunc::min {*}[lmap name $chains { chain_stages $name }]] ? $::delay_cells : [list $::delay_cell]}]
  set best ""
  set at 0
  foreach delta {0 -1 1} {
    if {$delta < 0 && ![can_shorten $chains]} continue
    routed_step $chains [expr {$delta - $at}]
    set at $delta
    set here ""
    foreach cell $cells {
      foreach name $chains { set_last_stage $name $cell }
      estimate_parasitics -global_routing
      set offsets [level_offsets $clock]
      puts [format "cts: %s on global routes, %+d stages, last %s, offset %+.1f ps at SS, %+.1f ps at FF" \
        $clock $delta $cell {*}$offsets]
      if {$here eq "" || [worse_offset $offsets] < [worse_offset [lindex $here 1]]} {
        set here [list $cell $offsets]
      }
      if {$best eq "" || [worse_offset $offsets] < [worse_offset [lindex $best 2]]} {
        set best [list $delta $cell $offsets {}]
      }
    }
    set cell [lindex $here 0]
    foreach name $chains { set_last_stage $name $cell }
    foreach kinds $::tree_vts {
      set_tree_vt $clock $kinds R
      # A changed cell drops its nets' estimates, which are made again.
      estimate_parasitics -global_routing
      set offsets [level_offsets $clock]
      puts [format "cts: %s on global routes, %+d stages, last %s, %s RVT, offset %+.1f ps at SS, %+.1f ps at FF" \
        $clock $delta $cell [join $kinds ", "] {*}$offsets]
      if {[worse_offset $offsets] < [worse_offset [lindex $best 2]]} {
        set best [list $delta $cell $offsets $kinds]
      }
    }
    set_tree_vt $clock [lindex $::tree_vts end] L
  }
  lassign $best delta cell offsets kinds
  routed_step $chains [expr {$delta - $at}]
  foreach name $chains { set_last_stage $name $cell }
  if {[llength $kinds]} { set_tree_vt $clock $kinds R }
  puts [format "cts: %s kept %+d stages, last %s, %s RVT, offset %+.1f ps at SS, %+.1f ps at FF" \
    $clock $delta $cell [expr {[llength $kinds] ? [join $kinds ", "] : "no stage"}] {*}$offsets]
}

puts "cts: [assign_tree_ndr] nets of the tree above the leaves routed at twice the spacing"
scale_layer_capacitance $estimate_factor
route_layers
route_design
phase "design routed globally"
foreach clock {core_clk ring_clk} {
  set chains {}
  foreach inst [$block getInsts] {
    if {[regexp "^(${clock}_(column_\[0-9\]|centre))_tap$" [$inst getName] -> name]} { lappend chains $name }
  }
  routed_trim $clock $chains
  phase "$clock trimmed on global routes"
}
# The table is read on the trim's last routes. Run T20 routed the design
# afresh for it (about 1,950 s on its machine, a third of the stage), since
# a step back and forth leaves the incremental router's detours on the
# nets that it rebuilt (in a trial on run T15's tree, ring_clk read
# -4.8 ps on the first routes and -15.6 ps after such a round trip); that
# run's table, on fresh routes of the same trees, is in its record. The
# global route stage routes the design afresh and reports the skew there.
set ::arrival_estimate global_routing
foreach clock {core_clk ring_clk} { arrival_table $clock }
set ::arrival_estimate placement
scale_layer_capacitance 1.0

global_connect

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

# Shift paths need hold repair too, so scan_en is freed while it runs.
repair_timing -setup -setup_margin 20 -repair_tns 100
phase "setup repaired"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 10
set_case_analysis 0 [get_ports scan_en]
phase "hold repaired"
foreach inst $held { $inst setPlacementStatus PLACED }
detailed_placement
optimize_mirroring
foreach inst $held { $inst setPlacementStatus FIRM }
check_placement -verbose

foreach clock {core_clk ring_clk} { arrival_table $clock }
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $env(OUT_DB)
