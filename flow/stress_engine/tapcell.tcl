# ============================================================================
# tapcell.tcl: well taps and end caps on every row
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $env(IN_DB)

# The top places the slice's own tap master (RVT). The sign-off lvs finds
# taps by the masters that the top places, so with LVT taps here every
# n-well inside the slices reads as untied.
set tap_master TAPCELL_ASAP7_75t_R

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

save_stage $env(OUT_DB)
