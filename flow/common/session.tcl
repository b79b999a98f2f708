# ============================================================================
# session.tcl: libraries, corners and parasitics for a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first, so the session takes their ps and fF units.
proc corner_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt $::env(STD_VTS) {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [concat $files $::env(MACRO_LIBS)]
}

# ----------------------------------------------------------------------------
# Open a stage
# ----------------------------------------------------------------------------
# Setup is timed at SS and hold at both corners. The macros have only a
# typical view, which is read into both corners and carries the SDC's 10%
# derate. Its second read warns of a library that already exists.
proc open_stage {db} {
  set_thread_count $::env(THREADS)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1140

  define_corners ss ff
  foreach file [corner_libraries SS] { read_liberty -corner ss $file }
  foreach file [corner_libraries FF] { read_liberty -corner ff $file }

  read_db $db
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Save a stage
# ----------------------------------------------------------------------------
proc save_stage {db} {
  write_db $db.tmp
  file rename -force $db.tmp $db
}

# ----------------------------------------------------------------------------
# Clock gates held open by test
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 and
# leaves every register behind it unclocked. Where a mode holds SE at 1,
# the flow's own timing holds it at 0 instead, so that the gate passes the
# clock as it does in silicon. Sign-off reads the SDC as written.
proc open_test_held_gates {} {
  set pins {}
  foreach inst [get_cells -quiet -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins]} {
    suppress_message STA 1521
    set_case_analysis 0 $pins
  }
  return [llength $pins]
}

# ----------------------------------------------------------------------------
# scan_en during repair
# ----------------------------------------------------------------------------
# The functional mode holds scan_en low. Repair frees it, so that the shift
# paths into SI are repaired as well, and gives it the shift mode's earliest
# arrival (0 ps at each clock's mean), so that its own hold into every scan
# select and SE pin is repaired. Its setup is left to the shift mode, where
# it has 40% of the 10 ns period.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -min 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
  set_input_delay -min 0 {*}[at_mean_arrival ring_clk] -add_delay [get_ports scan_en]
  set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}
