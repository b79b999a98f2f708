# ============================================================================
# handoff.tcl: one corner's hand-off views of a level
# ============================================================================

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output.
set corner $env(CORNER)
set_thread_count $env(THREADS)
source $env(PLATFORM_DIR)/liberty_suppressions.tcl
source $env(FLOW_COMMON)/session.tcl
foreach file [corner_libraries $corner] { read_liberty $file }
read_db $env(IN_DB)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Cells without signal pins (filler, taps) have no timing view, so they are
# left out, as in the sign-off run's netlist.
if {[info exists env(NETLIST_OUT)]} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $env(NETLIST_OUT)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The input driver is left out, because write_timing_model would count its
# delay into every arc that the level above times again. The slice's SDC
# drops it under ::slice_views. The top's SDC has no such switch, so its
# set_driving_cell is made a no-op while the SDC is read.
set ::clock_tree_built 1
set ::slice_views 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# extract_parasitics leaves the timer without parasitics, so its SPEF is
# written and read back.
if {[info exists env(SPEF_IN)]} {
  read_spef $env(SPEF_IN)
} else {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $env(SPEF_OUT)
  read_spef $env(SPEF_OUT)
}

# Every driver whose net has a load must carry parasitics. The register
# files' unused read data has none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
set unannotated {}
foreach line [split $messages \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [sta::get_port_pin_error pin $name]
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { lappend unannotated $name; break }
  }
  $edges finish
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------------
if {[info exists env(LIB_OUT)]} {
  write_timing_model -library_name $env(DESIGN)_$corner -cell_name $env(DESIGN) $env(LIB_OUT)
}
if {[info exists env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $env(LEF_OUT)
}
