# ============================================================================
# picture.tcl: small PNG of the top
# ============================================================================

read_db $env(IN_DB)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
if {![info exists env(WIRES)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Instances/Blockages" visible true

# The strip is 786 um wide. At 0.2 um a pixel the cells still show and the
# file stays small.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.2 $env(PICTURE)

exit
