# ============================================================================
# views.tcl: slice abstract and one-corner timing model
# ============================================================================

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output.
set corner $env(CORNER)
set_thread_count $env(THREADS)
source $env(PLATFORM_DIR)/liberty_suppressions.tcl
source $env(FLOW_COMMON)/session.tcl
foreach file [corner_libraries $corner] { read_liberty $file }

read_db $env(IN_DB)
source $env(PLATFORM_DIR)/setRC.tcl

# A slice with its clock tree is timed with it, and a routed one is
# extracted.
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set routed [expr {[[[[ord::get_db_block] findBTerm core_clk] getNet] getWire] ne "NULL"}]
set ::slice_views 1
set ::clock_tree_built $built
read_sdc $env(SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
# The timer takes extracted parasitics only from a SPEF, so the extraction
# is written out and read back.
if {$routed} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $env(LIB_OUT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name shadow_slice_$corner -cell_name shadow_slice $env(LIB_OUT)

# Mean flop latency
# The timing model gives only the earliest and latest clock tree paths, and
# the top's clock tree balances its own registers against the mean of the
# slice's flops, register files excluded.
set latency [open $env(CLOCK_OUT) w]
foreach clock {core_clk ring_clk} {
  puts $latency [format "%-10s %8.3f" $clock [mean_clock_arrival $clock]]
}
close $latency

if {[info exists env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $env(LEF_OUT)
}
