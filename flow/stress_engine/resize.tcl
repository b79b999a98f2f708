# ============================================================================
# resize.tcl: port buffers, design rules and setup repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
open_stage $env(IN_DB)
read_sdc $env(SDC)
set_dont_use [get_lib_cells $env(DONT_USE)]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The trace pin nets are released for buffering and held again below.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match trace* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 0
  }
}

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for many constant pins across the die, such
# as the agent numbers in the request flits and the slice numbers, and its
# net had 4.5 ns of slew. Every load gets a tie cell of its own at its pin,
# which detailed placement then legalizes.
set tie_count 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend pins $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend pins $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach {pin x y} $pins {
    set tie [odb::dbInst_create $block [$inst getMaster] tie_$tie_count]
    set tied [odb::dbNet_create $block tied_$tie_count]
    $pin disconnect
    $pin connect $tied
    [$tie findITerm [[$output getMTerm] getName]] connect $tied
    $tie setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
    $tie setPlacementStatus PLACED
    incr tie_count
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "tie cells: $tie_count, one at each constant pin"

# ----------------------------------------------------------------------------
# Trace port buffers
# ----------------------------------------------------------------------------
# Each buffer takes the slot left free beside its register or ready gate.
# Its nets to the pin and to the register are kept from repair, so that
# nothing but wire is ever added between them.
for {set stream 0} {$stream < 4} {incr stream} {
  set groups {}
  foreach name [trace_ports::port_names $stream] {
    set cells [trace_ports::input_cells $name]
    if {[llength $cells] > 1} { lappend groups $name $cells }
  }
  lappend groups trace${stream}_ready [trace_ports::ready_cells trace${stream}_ready]
  foreach {name cells} $groups {
    lassign $cells buffer neighbour
    if {$buffer eq "NULL"} { error "$name has no port buffer" }
    # The ready buffer drives up to 300 um of wire to its pin.
    if {[[$block findBTerm $name] getIoType] eq "OUTPUT"} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [expr {int(ceil(double([[$buffer getMaster] getWidth]) / $site)) * $site}]
    lassign [$neighbour getLocation] x y
    $buffer setOrient [$neighbour getOrient]
    $buffer setLocation [expr {$x - $site - $width}] $y
    $buffer setPlacementStatus FIRM
    [[$block findBTerm $name] getNet] setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Stream 2 and 3 repeaters
# ----------------------------------------------------------------------------
# Streams 2 and 3 have about 300 um from pin to port buffer. Driven by the
# port's BUFx4 that wire gives up to 650 ps of slew at the buffer against the
# kit's 320 ps, so each input gets a repeater halfway.
foreach stream {2 3} {
  puts "trace_ports: [trace_ports::add_repeaters $stream BUFx4f_ASAP7_75t_L] repeaters on stream $stream"
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# The stage reads the functional SDC, which holds scan_en at 0, so
# buffer_ports leaves it alone and its port buffer is added here. The tree has leaves of at most 24
# loads in 20 um bins and one tap and one spine buffer every 80 um, with a
# spine along each band (y = 8 and 123 um). A scan_en timed at the core
# period would need SLVT inverters 50 um apart instead.
set scan_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set port_buffer [scan_enable::add_buffer BUFx12f_ASAP7_75t_L scan_enable_port \
  [expr {[$pin_box xMax] + 1000}] [$pin_box yMin] $scan_net $loads]
scan_enable::build [[$port_buffer findITerm Y] getNet] \
  {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  20.0 24 80.0 {south 8.0 north 123.0}
global_connect

# ----------------------------------------------------------------------------
# ECO budgets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] eco_budgets.tcl]

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
# A fanout limit makes repair build trees on the wide nets, where slew
# repair alone strings their buffers into chains.
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The margin covers legalisation and the clock tree that follows.
repair_timing -setup -setup_margin 30 -repair_tns 100

global_connect
report_worst_slack -max
report_tns
report_design_area

save_stage $env(OUT_DB)
