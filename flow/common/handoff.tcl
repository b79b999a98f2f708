# ============================================================================
# handoff.tcl: extracted timing view and parasitics of a level
# ============================================================================

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output.
set_thread_count $env(THREADS)
source $env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $env(LIBS) { read_liberty $file }
read_db $env(IN_DB)

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules

write_spef $env(OUT)/$env(DESIGN).spef
if {![info exists env(MODELS)]} { exit }

write_timing_model -library_name $env(DESIGN)_$env(CORNER) -cell_name $env(DESIGN) \
  $env(OUT)/$env(DESIGN)_[string tolower $env(CORNER)].lib
if {$env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(OUT)/$env(DESIGN).lef
}
