#!/bin/sh
# ============================================================================
# flat_timing.tcl: flat timing and clock skew across both levels
# ============================================================================
# sta passes no arguments to a script, so the shell hands them over in the
# environment, with FLAT_TIMING_THREADS for a machine shared with other
# runs. The backslash that ends this line hides the exec from Tcl. \
exec env FLAT_TIMING_ARGS="$*" sta -no_init -no_splash -threads "${FLAT_TIMING_THREADS:-4}" -exit "$0"

set top    stress_engine
set block  shadow_slice
set copies 8

proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

# Tool messages are caught, and a warning fails the run, because the SPEF
# and SDC readers only warn of a name that the netlist lacks.
proc quiet {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} { error "$step: $result" }
  if {[regexp -line {^(Warning|Error).*$} $messages first]} { error "$step not clean: $first" }
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
if {![info exists env(FLAT_TIMING_ARGS)]} { fail "run as scripts/flat_timing.tcl ARGUMENTS, not by sta" }
set usage "-corner slow|fast -mode NAME -sdc FILE -top_netlist FILE -slice_netlist FILE\
  -top_spef FILE -slice_spef FILE -report FILE -summary FILE \[-level_offset_limit PS\]\
  \[-top_deviation_limit PS\] \[-slice_deviation_limit PS\] \[-skew_limit PS\]"
set limits {-level_offset_limit -top_deviation_limit -slice_deviation_limit -skew_limit}
array set option {
  -level_offset_limit    10
  -top_deviation_limit   40
  -slice_deviation_limit 35
  -skew_limit            100
}
set words $env(FLAT_TIMING_ARGS)
while {[llength $words]} {
  set words [lassign $words key]
  switch -- $key {
    -corner - -mode - -sdc - -top_netlist - -slice_netlist - -top_spef - -slice_spef -
    -report - -summary - -level_offset_limit - -top_deviation_limit - -slice_deviation_limit -
    -skew_limit {
      if {![llength $words]} { fail "$key needs a value" }
      set words [lassign $words option($key)]
    }
    default { fail "unknown argument $key; usage: $usage" }
  }
}
foreach key {-corner -mode -sdc -top_netlist -slice_netlist -top_spef -slice_spef -report -summary} {
  if {![info exists option($key)]} { fail "missing $key; usage: $usage" }
}
file delete -force $option(-summary) $option(-report)
foreach key {-sdc -top_netlist -slice_netlist -top_spef -slice_spef} {
  if {![file readable $option($key)]} { fail "$key $option($key) is missing or unreadable" }
}
if {![dict exists {slow SS fast FF} $option(-corner)]} { fail "-corner is slow or fast, not $option(-corner)" }
foreach key $limits {
  if {![string is double -strict $option($key)] || $option($key) < 0} {
    fail "$key $option($key) is no number of ps at or above 0"
  }
}
if {![info exists env(FLOW_HOME)]} { fail "FLOW_HOME is not set, so the ASAP7 Liberty can't be found" }

set problems {}
set lines {}
if {[catch {

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
# Standard cells come first, so the session takes their ps and fF units. The
# register file has only a typical view, which serves both corners.
suppress_msg 1212 1521
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $option(-corner)]
quiet "Liberty" {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
quiet "netlists" {
  read_verilog $option(-slice_netlist)
  read_verilog $option(-top_netlist)
  link_design -no_black_boxes $top
}
set slices [get_cells -quiet -filter "ref_name == $block"]
if {[llength $slices] != $copies} { error "the top holds [llength $slices] copies of $block, not $copies" }

quiet "SPEF" {
  read_spef $option(-top_spef)
  foreach slice $slices { read_spef -path [get_full_name $slice] $option(-slice_spef) }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
quiet "SDC" { read_sdc $option(-sdc) }
if {![llength [all_clocks]]} { error "the SDC creates no clock" }
set_propagated_clock [all_clocks]

# The register file has only a typical view, so its cell delays are derated
# by 10% at both corners, as in the slice's own constraints, where the top's
# SDC sets 5% on everything.
set register_file_derate {early 0.90 late 1.10}
set register_file [get_lib_cells -quiet */fakeregfile_128x64]
if {![llength $register_file]} { error "no Liberty cell fakeregfile_128x64 is loaded" }
quiet "register file derate" {
  dict for {side factor} $register_file_derate {
    set_timing_derate -$side -cell_delay $factor $register_file
  }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1 by an
# SDC, and leaves the registers behind it unclocked. SE is held at 0
# instead, as in the flow's own timing, so that the gate passes the clock.
set held_gates {}
foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_gates $pin
    }
  }
}
if {[llength $held_gates]} { quiet "case analysis" { set_case_analysis 0 $held_gates } }

# Every driver whose net has a load must carry parasitics. The register
# files' unused read data has none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
set unannotated {}
foreach line [split $messages \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set edges [[lindex [[get_pins $name] vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { lappend unannotated $name; break }
  }
  $edges finish
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
lappend lines "Flat timing of $top with $copies copies of $block, mode $option(-mode),\
  $option(-corner) corner ($tag), [llength $held_gates] ICG test enables held at 0." ""
lappend lines "| check | worst slack (ps) | TNS (ps) | violating endpoints | limit | verdict | worst path |"
lappend lines "|---|---:|---:|---:|---|---|---|"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst > 1e20} { error "no $check path is constrained" }
  set verdict [expr {$worst >= 0 ? "pass" : "FAIL"}]
  if {$worst < 0} { lappend problems "$check slack [format %.1f $worst] ps" }
  set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set path_pins [lreverse [[$path_end path] pins]]
  set start [lindex $path_pins 0]
  foreach pin $path_pins {
    if {![sta::is_clock $pin]} { set start $pin; break }
  }
  lappend lines [format "| %s | %.1f | %.1f | %d | >= 0 | %s | %s to %s |" $check $worst \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side] $verdict \
    [get_full_name $start] [get_full_name [lindex $path_pins end]]]
}

# ----------------------------------------------------------------------------
# Register file paths
# ----------------------------------------------------------------------------
# The derate in force is read back from the timing graph, on the register
# file arc of the worst path through the files' outputs: its delay with the
# derate, against its delay with the derate set to 1 for a moment.
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {![llength $macros]} { error "no register file instance is found" }
set macro_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && is_clock == 0"]

proc pin_arrival {pin side {edges {rise fall}}} {
  set found {}
  foreach edge $edges {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} { lappend found [[$paths next] arrival] }
    $paths finish
  }
  if {![llength $found]} { error "[get_full_name $pin] has no $side arrival" }
  return [tcl::mathfunc::$side {*}$found]
}

proc register_file_arc {side} {
  set path_end [lindex [find_timing_paths -path_delay $side -through $::macro_outputs \
    -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq ""} { error "no $side path leaves a register file" }
  set previous ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {$previous ne "" && [lsearch -exact $::macro_outputs $pin] >= 0} { return [list $previous $pin] }
    set previous $pin
  }
  error "the worst $side path through the register files holds no arc of a file"
}

lappend lines "" "Register file paths, and the derate on the files' cell delays read back from the timing graph." ""
lappend lines "| check | value | limit | verdict |" "|---|---|---|---|"
foreach {check side} {setup max hold min} {
  set from_files [lindex [find_timing_paths -path_delay $side -through $macro_outputs \
    -sort_by_slack -group_path_count 1] 0]
  set into_files [lindex [find_timing_paths -path_delay $side -to $macro_inputs \
    -sort_by_slack -group_path_count 1] 0]
  foreach {direction path_end} [list "from the register files" $from_files "into the register files" $into_files] {
    if {$path_end eq ""} { error "no $check path runs $direction" }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < 0} { lappend problems "$check slack [format %.1f $slack] ps $direction" }
    lappend lines [format "| %s %s | %.1f ps | >= 0 | %s |" $check $direction $slack \
      [expr {$slack >= 0 ? "pass" : "FAIL"}]]
  }
}

dict for {side factor} $register_file_derate {
  set extreme [expr {$side eq "late" ? "max" : "min"}]
  lassign [register_file_arc $extreme] clock_pin output_pin
  set derated [expr {[pin_arrival $output_pin $extreme] - [pin_arrival $clock_pin $extreme rise]}]
  set_timing_derate -$side -cell_delay 1.0 $register_file
  set plain [expr {[pin_arrival $output_pin $extreme] - [pin_arrival $clock_pin $extreme rise]}]
  set_timing_derate -$side -cell_delay $factor $register_file
  if {$plain <= 0} { error "the register file arc at [get_full_name $output_pin] has no delay" }
  set measured [expr {$derated / $plain}]
  set pass [expr {abs($measured - $factor) < 0.002}]
  if {!$pass} { lappend problems [format "register file %s derate %.3f, not %.2f" $side $measured $factor] }
  lappend lines [format "| %s derate of the register file | %.3f (%.1f of %.1f ps at %s) | %.2f | %s |" \
    $side $measured [sta::time_sta_ui $derated] [sta::time_sta_ui $plain] [get_full_name $output_pin] $factor \
    [expr {$pass ? "pass" : "FAIL"}]]
}

# ----------------------------------------------------------------------------
# Trace port registers
# ----------------------------------------------------------------------------
# The input registers sit behind port buffers and, on streams 2 and 3, a
# repeater. The ready and port-open registers drive the ready gate, which
# reaches its pin through a port buffer. Both are found on the timing
# graph, so their names need not follow the RTL.
set flops {}
foreach pin [sta::all_registers -clock_pins] {
  dict set flops [get_full_name [get_cells -of_objects $pin]] 1
}

proc wire_pins {pin direction} {
  set vertex [lindex [$pin vertices] [expr {$direction eq "out" ? 0 : "end"}]]
  set edges [expr {$direction eq "out" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set found {}
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire"} continue
    lappend found [[expr {$direction eq "out" ? [$edge to] : [$edge from]}] pin]
  }
  $edges finish
  return $found
}

proc is_buffer {cell} {
  return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

proc cell_pins {cell direction} {
  return [get_pins -quiet -of_objects $cell -filter "direction == $direction"]
}

# Registers that a pin drives, or that drive it, through buffers alone.
proc buffered_registers {pin direction} {
  set found {}
  foreach other [wire_pins $pin $direction] {
    if {[$other is_top_level_port]} continue
    set cell [get_cells -of_objects $other]
    if {[dict exists $::flops [get_full_name $cell]]} {
      lappend found [get_full_name $cell]
    } elseif {[is_buffer $cell]} {
      foreach next [cell_pins $cell [expr {$direction eq "out" ? "output" : "input"}]] {
        lappend found {*}[buffered_registers $next $direction]
      }
    }
  }
  return $found
}

proc ready_registers {pin} {
  while {1} {
    set drivers [wire_pins $pin in]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} { return {} }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {![is_buffer $cell]} break
    set pin [lindex [cell_pins $cell input] 0]
  }
  if {[dict exists $::flops [get_full_name $cell]]} { return [list [get_full_name $cell]] }
  set found {}
  foreach input [cell_pins $cell input] { lappend found {*}[buffered_registers $input in] }
  return $found
}

set stream_registers {}
set trace_ports [get_ports -quiet trace*]
if {![llength $trace_ports]} { error "the top has no trace ports" }
foreach port $trace_ports {
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] eq "input"} {
    set found [buffered_registers $pin out]
  } else {
    set found [ready_registers $pin]
  }
  if {![llength $found]} { error "no register found at trace port [get_full_name $port]" }
  foreach name $found { dict set stream_registers $name 1 }
}

# ----------------------------------------------------------------------------
# Clock latency at every register clock pin
# ----------------------------------------------------------------------------
# Flops come from all_registers. The register files' clock pins are added,
# because OpenSTA counts only rclk as a register clock. A pin's latency is
# the mean of its early and late arrival of the rising edge, from the
# clock's own edge.
set pins [sta::all_registers -clock_pins]
set macro_pins {}
foreach pin [get_pins -quiet -of_objects $macros -filter "is_clock == 1"] {
  dict set macro_pins [get_full_name $pin] 1
  if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
}

proc register_class {pin} {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::macro_pins $name]} { return "register files" }
  if {[regexp {^u_slice\d+/} $name]} { return "slice flops" }
  if {[regexp {^u_agent(\d+)\.} $cell -> index]} {
    return [expr {$index < $::copies / 2 ? "west agents" : "east agents"}]
  }
  if {[regexp {^u_router\.} $cell] || [dict exists $::stream_registers $cell]} { return "router and streams" }
  return "other top flops"
}

set latency {}
set unclocked 0
set unread 0
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} { incr unread; continue }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend arrivals $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  if {![dict size $arrivals]} { incr unclocked; continue }
  set name [get_full_name $pin]
  set class [register_class $pin]
  dict for {clock times} $arrivals {
    set mean [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
    if {![string is double -strict $mean] || abs($mean) > 1e6} { error "$name has no finite $clock arrival ($mean)" }
    dict lappend latency $clock [list $mean $name $class]
  }
}
if {![dict size $latency]} { error "no register clock pin has a clock arrival" }
if {$unclocked} { lappend problems "$unclocked register clock pins see no clock" }
if {$unread} { lappend problems "$unread arrivals at register clock pins have a tag that could not be read" }

# ----------------------------------------------------------------------------
# Latency by group
# ----------------------------------------------------------------------------
set top_classes {"west agents" "east agents" "router and streams" "other top flops"}
set groups [list \
  "west agents"        {"west agents"} \
  "east agents"        {"east agents"} \
  "router and streams" {"router and streams"} \
  "other top flops"    {"other top flops"} \
  "top flops"          $top_classes \
  "slice flops"        {"slice flops"} \
  "register files"     {"register files"} \
  "both levels"        [concat $top_classes {"slice flops"}]]
set required {
  core_clk {"west agents" "east agents" "router and streams" "other top flops" "top flops"
            "slice flops" "register files" "both levels"}
  ring_clk {"top flops" "slice flops" "both levels"}
}
dict for {clock names} $required {
  if {![dict exists $latency $clock]} { error "no register clock pin sees $clock" }
}

proc statistics {entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  return [dict create count [llength $entries] mean [expr {$total / [llength $entries]}] \
    earliest $earliest latest $latest spread [expr {$latest - $earliest}] \
    earliest_pin $earliest_pin latest_pin $latest_pin]
}

lappend lines "" "Clock latency at the register clock pins of both levels, by group." ""
lappend lines "| clock | registers | count | mean (ps) | earliest (ps) | latest (ps) | spread (ps) | earliest pin | latest pin |"
lappend lines "|---|---|---:|---:|---:|---:|---:|---|---|"
set stats {}
dict for {clock entries} $latency {
  foreach {group classes} $groups {
    set members {}
    foreach entry $entries {
      if {[lindex $entry 2] in $classes} { lappend members $entry }
    }
    if {![llength $members]} {
      if {[dict exists $required $clock] && $group in [dict get $required $clock]} {
        error "no $group found on $clock"
      }
      if {$group ne "both levels"} { lappend lines "| $clock | $group | 0 | - | - | - | - | - | - |" }
      continue
    }
    set row [statistics $members]
    dict set stats $clock $group $row
    if {$group eq "both levels"} continue
    lappend lines [format "| %s | %s | %d | %.1f | %.1f | %.1f | %.1f | %s | %s |" $clock $group \
      [dict get $row count] [dict get $row mean] [dict get $row earliest] [dict get $row latest] \
      [dict get $row spread] [dict get $row earliest_pin] [dict get $row latest_pin]]
  }
}

# ----------------------------------------------------------------------------
# Skew budget
# ----------------------------------------------------------------------------
# The register files are clocked ahead of the slice flops on purpose, so
# they are reported and left out of the budget. Their paths to and from
# the flops are in the setup and hold rows.
proc farthest {row mean} {
  set late [expr {[dict get $row latest] - $mean}]
  set early [expr {[dict get $row earliest] - $mean}]
  if {abs($late) >= abs($early)} { return [list $late [dict get $row latest_pin]] }
  return [list $early [dict get $row earliest_pin]]
}

# A spread is held below its limit, a signed distance within it either way.
proc budget {clock check value limit pin problem {kind distance}} {
  set pass [expr {abs($value) <= $limit}]
  set shown [format [expr {$kind eq "spread" ? "%.1f" : "%+.1f"}] $value]
  set bound "[expr {$kind eq "spread" ? "<=" : "+/-"}] $limit"
  lappend ::lines "| $clock | $check | $shown | $bound | [expr {$pass ? "pass" : "FAIL"}] | $pin |"
  if {!$pass} { lappend ::problems [format $problem $shown] }
}

lappend lines "" "Skew budget at $option(-corner) ($tag). The level means and every flop's distance from its\
  level's mean are held on core_clk, the spread over both levels on every clock. Register files are\
  reported and not counted." ""
lappend lines "| clock | check | value (ps) | limit (ps) | verdict | pin |"
lappend lines "|---|---|---:|---|---|---|"
dict for {clock rows} $stats {
  if {$clock eq "core_clk"} {
    set top_mean [dict get $rows "top flops" mean]
    set slice_mean [dict get $rows "slice flops" mean]
    budget $clock "top flops' mean less slice flops' mean" [expr {$top_mean - $slice_mean}] \
      $option(-level_offset_limit) "" "$clock level means %s ps apart"
    lassign [farthest [dict get $rows "top flops"] $top_mean] value pin
    budget $clock "top flop from the top flops' mean" $value $option(-top_deviation_limit) $pin \
      "$clock top flop %s ps from the top flops' mean"
    lassign [farthest [dict get $rows "slice flops"] $slice_mean] value pin
    budget $clock "slice flop from the slice flops' mean" $value $option(-slice_deviation_limit) $pin \
      "$clock slice flop %s ps from the slice flops' mean"
  }
  if {![dict exists $rows "both levels"]} continue
  set row [dict get $rows "both levels"]
  budget $clock "spread over both levels" [dict get $row spread] $option(-skew_limit) \
    "[dict get $row earliest_pin] to [dict get $row latest_pin]" "$clock latency spread %s ps" spread
  if {$clock eq "core_clk"} {
    set files [dict get $rows "register files" mean]
    lappend lines [format "| %s | register files' mean less slice flops' mean | %+.1f | not counted | - | |" \
      $clock [expr {$files - $slice_mean}]]
  }
}
lappend lines "" "Register clock pins with no clock: $unclocked. Arrivals with an unread tag: $unread.\
  Trace port registers found on the timing graph: [dict size $stream_registers]."

# OpenSTA adds the clock uncertainty to the skew of timed paths.
lappend lines [format "Worst skew of timed register paths, uncertainty included: setup %.1f ps, hold %.1f ps." \
  [sta::worst_clock_skew -setup] [sta::worst_clock_skew -hold]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set report [open $option(-report) w]
puts $report [join $lines \n]
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $option(-report)
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $option(-report)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $option(-report)
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $option(-report)
report_clock_latency -include_internal_latency >> $option(-report)
report_clock_skew -setup >> $option(-report)
report_clock_skew -hold >> $option(-report)

} error]} { fail "could not run: $error" }

# ----------------------------------------------------------------------------
# Summary and verdict
# ----------------------------------------------------------------------------
set verdict [expr {[llength $problems] ? "FAIL ([join $problems {, }])" : "PASS"}]
lappend lines "" "Verdict: $verdict." ""
set summary [open $option(-summary) w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
if {[llength $problems]} { fail [join $problems ", "] }
puts "flat_timing: PASS"
