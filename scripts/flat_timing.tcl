#!/bin/sh
# ============================================================================
# flat_timing.tcl: flat timing and clock skew across both levels
# ============================================================================
# sta passes no arguments to a script, so the shell hands them over in the
# environment. The backslash that ends this line hides the exec from Tcl. \
exec env FLAT_TIMING_ARGS="$*" sta -no_init -no_splash -threads 4 -exit "$0"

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
  -top_spef FILE -slice_spef FILE -report FILE -summary FILE \[-skew_limit PS\]"
array set option {-skew_limit 100}
set words $env(FLAT_TIMING_ARGS)
while {[llength $words]} {
  set words [lassign $words key]
  switch -- $key {
    -corner - -mode - -sdc - -top_netlist - -slice_netlist - -top_spef - -slice_spef -
    -report - -summary - -skew_limit {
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
if {![string is double -strict $option(-skew_limit)]} { fail "-skew_limit $option(-skew_limit) is no number" }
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

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as in
# shift, and leaves the registers behind it unclocked. SE is held at 0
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
# Clock latency at every register clock pin
# ----------------------------------------------------------------------------
# Flops come from all_registers. The register files' clock pins are added,
# because OpenSTA counts only rclk as a register clock. A pin's latency is
# the mean of its early and late arrival of the rising edge, from the
# clock's own edge.
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
set pins [sta::all_registers -clock_pins]
set macro_pins {}
foreach pin [get_pins -quiet -of_objects $macros -filter "is_clock == 1"] {
  dict set macro_pins [get_full_name $pin] 1
  if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
}

set latency {}
set unclocked 0
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend arrivals $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  if {![dict size $arrivals]} { incr unclocked; continue }
  set name [get_full_name $pin]
  if {[dict exists $macro_pins $name]} {
    set group "register files"
  } elseif {[regexp {^u_slice\d+/} $name]} {
    set group "slice flops"
  } else {
    set group "top flops"
  }
  dict for {clock times} $arrivals {
    set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    dict lappend latency $clock [list [sta::time_sta_ui $mean] $name $group]
  }
}
if {![dict size $latency]} { error "no register clock pin has a clock arrival" }
if {$unclocked} { lappend problems "$unclocked register clock pins see no clock" }

lappend lines "" "Clock latency at the register clock pins of both levels." ""
lappend lines "| clock | registers | count | earliest (ps) | latest (ps) | spread (ps) | limit | verdict | earliest pin | latest pin |"
lappend lines "|---|---|---:|---:|---:|---:|---|---|---|---|"
dict for {clock entries} $latency {
  foreach group {"top flops" "slice flops" "register files" all} {
    set members [expr {$group eq "all" ? $entries : [lsearch -all -inline -exact -index 2 $entries $group]}]
    if {![llength $members]} continue
    set sorted [lsort -real -index 0 $members]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set spread [expr {$latest - $earliest}]
    set limit ""
    set verdict ""
    if {$group eq "all"} {
      set limit "<= $option(-skew_limit)"
      set verdict [expr {$spread <= $option(-skew_limit) ? "pass" : "FAIL"}]
      if {$verdict ne "pass"} { lappend problems "$clock latency spread [format %.1f $spread] ps" }
    }
    lappend lines [format "| %s | %s | %d | %.1f | %.1f | %.1f | %s | %s | %s | %s |" $clock $group \
      [llength $members] $earliest $latest $spread $limit $verdict $earliest_pin $latest_pin]
  }
}
lappend lines "" "Register clock pins with no clock: $unclocked."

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
