# ============================================================================
# trace_ports.tcl: trace port cells held at the die centre
# ============================================================================

namespace eval trace_ports {

  proc block {} { return [ord::get_db_block] }

  proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
  }

  proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend found [$iterm getInst] }
    }
    return $found
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }

  proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
  }

  # Port buffer (if any) and the registers behind one trace input.
  proc input_cells {name} {
    set net [[[block] findBTerm $name] getNet]
    if {$net eq "NULL"} { return {} }
    set cells [loads $net]
    if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
      set buffer [lindex $cells 0]
      return [concat $buffer [loads [output_net $buffer]]]
    }
    return [concat NULL $cells]
  }

  # Port buffer (if any), the ready gate, and the ready and port-open
  # registers behind one trace ready output.
  proc ready_cells {name} {
    set net [[[block] findBTerm $name] getNet]
    set gate [driver $net]
    set buffer NULL
    if {[is_buffer $gate]} {
      set buffer $gate
      set gate [driver [lindex [input_nets $buffer] 0]]
    }
    set cells [list $buffer $gate]
    set pending [input_nets $gate]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set source [driver $net]
      if {$source eq "NULL" || [lsearch -exact $cells $source] >= 0} continue
      if {[is_buffer $source]} {
        lappend pending {*}[input_nets $source]
      } elseif {[is_register $source]} {
        lappend cells $source
      }
    }
    return $cells
  }

  proc port_names {stream} {
    set names trace${stream}_valid
    for {set bit 0} {$bit < 72} {incr bit} { lappend names "trace${stream}_data\[$bit\]" }
    return $names
  }

  # --------------------------------------------------------------------------
  # Slots
  # --------------------------------------------------------------------------
  # Each stream has a window of the cluster, 0 1 2 3 from west to east, and
  # fills rows upwards from the bottom of the core. A buffer slot is left
  # west of every register for the port buffer that comes later. Stream 3
  # takes the east window: the ECO moves its pins to the east end of the
  # south edge, and its ready path keeps only a few ps once the registers,
  # which the ECO can move 15 um at most, are clock leaves.
  proc window {stream} {
    global die_width trace_cluster_width
    set order [lsearch -exact {0 1 2 3} $stream]
    set width [expr {$trace_cluster_width / 4.0}]
    set x1 [expr {$die_width / 2.0 - $trace_cluster_width / 2.0 + $order * $width}]
    return [list $x1 [expr {$x1 + $width}]]
  }

  proc rows_by_height {} {
    set rows {}
    foreach row [[block] getRows] {
      lappend rows [list $row [[$row getBBox] yMin] [[$row getBBox] xMin]]
    }
    return [lsort -integer -index 2 [lsort -integer -index 1 $rows]]
  }

  proc occupied {row} {
    set box [$row getBBox]
    set spans {}
    foreach inst [[block] getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
      set ibox [$inst getBBox]
      if {[$ibox yMin] >= [$box yMax] || [$ibox yMax] <= [$box yMin]} continue
      lappend spans [list [$ibox xMin] [$ibox xMax]]
    }
    return $spans
  }

  # Packs the given cells into the stream's window. A cell listed as NULL
  # reserves a slot of the buffer width.
  proc pack {stream cells slot_width} {
    lassign [window $stream] x1 x2
    if {![pack_window $x1 $x2 0.0 $cells $slot_width]} {
      error "trace_ports: stream $stream does not fit its window"
    }
  }

  # Packs cells between x1 and x2 um into the rows at or above y1 um, from
  # the lowest row up. Returns 0 if they do not fit.
  proc pack_window {x1 x2 y1 cells slot_width} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set y1 [expr {round($y1 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set x2 [expr {round($x2 * $dbu)}]
    set gap [expr {round($slot_width * $dbu)}]

    set queue $cells
    foreach entry [rows_by_height] {
      lassign $entry row
      set box [$row getBBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMin] < $y1} continue
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set spans [occupied $row]
      set cursor [expr {$origin + int(ceil(double(max($x1, $origin) - $origin) / $site)) * $site}]
      set limit [expr {min($x2, [$box xMax])}]
      while {[llength $queue]} {
        set inst [lindex $queue 0]
        set width [expr {$inst eq "NULL" ? $gap : [[$inst getMaster] getWidth]}]
        set width [expr {int(ceil(double($width) / $site)) * $site}]
        if {$cursor + $width > $limit} break
        set clash 0
        foreach span $spans {
          lassign $span a b
          if {$cursor < $b && $a < $cursor + $width} {
            set cursor [expr {$origin + int(ceil(double($b - $origin) / $site)) * $site}]
            set clash 1
            break
          }
        }
        if {$clash} continue
        if {$inst ne "NULL"} {
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor [$box yMin]
          $inst setPlacementStatus FIRM
        }
        set queue [lrange $queue 1 end]
        set cursor [expr {$cursor + $width + $site}]
      }
      if {![llength $queue]} { return 1 }
    }
    return 0
  }

  # --------------------------------------------------------------------------
  # Repeaters
  # --------------------------------------------------------------------------
  # Puts a repeater on the wire from each input pin of the stream to its
  # port buffer, halfway between the two, one per row from the bottom of
  # the core. Both halves of the net are kept from repair.
  proc add_repeaters {stream master} {
    set block [block]
    set cell [[ord::get_db] findMaster $master]
    set rows [rows_by_height]
    set index 0
    foreach name [port_names $stream] {
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      lassign [input_cells $name] buffer
      if {$buffer eq "NULL"} { error "$name has no port buffer" }
      set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {(([$pin xMin] + [$pin xMax]) / 2 + [lindex [$buffer getLocation] 0]) / 2}]
      set row [lindex $rows $index 0]
      set site [[$row getSite] getWidth]
      set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]

      # Bus brackets would make escaped names, which parasitic extraction
      # does not match, so the bit goes into the name with an underscore.
      set base [string map {[ _ ] {}} $name]
      set repeater [odb::dbInst_create $block $cell ${base}_repeater]
      set half [odb::dbNet_create $block ${base}_repeated]
      $net setDoNotTouch 0
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $half
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $half
      $repeater setOrient [$row getOrient]
      $repeater setLocation $x [[$row getBBox] yMin]
      $repeater setPlacementStatus PLACED
      $net setDoNotTouch 1
      $half setDoNotTouch 1
      incr index
    }
    return $index
  }
}
