# ============================================================================
# settings.tcl: stress_engine flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set vt_flavours            {L R SL}
set site_name              asap7sc7p5t

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width              786.0
set die_height             131.0
set core_margin            1.08
set south_band             21.0
set slice_channel          8.0
set slice_halo             1.0
set slice_x_grid           0.144
set slice_y_grid           0.192

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_vertical     M5
set pin_layer_horizontal   M4
set pin_pitch              0.384
set pin_length             0.3
set control_pin_offset     2.304

# ----------------------------------------------------------------------------
# Tapcells
# ----------------------------------------------------------------------------
set tap_distance           25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width             0.018
set m5_strap_width         0.12
set m5_strap_pitch         10.8
set m6_strap_width         0.288
set m6_strap_pitch         10.8
set m7_strap_width         0.544
# The static drop analysis takes each slice's current (24 mW) at the middle
# of each of its M6 supply pins, 0.288 um wide, so the drop along the pin
# to the nearest M7 strap is counted in full: 16.0 mV (2.28%) at a 10.8 um
# pitch, 12.2 mV (1.75%) at 5.4 um and 11.0 mV (1.57%) at 3.6 um, in a
# drop probe on the grid with the slices' power alone (run T18's record).
set m7_strap_pitch         5.4
set m8_strap_width         1.6
set m8_strap_pitch         10.0
set m9_strap_width         1.6
set m9_strap_pitch         12.5
set m6_m7_cut_pitch        0.078
set m8_m9_cut_pitch        0.114
set bump_pitch             50.0
set bump_pad_width         16.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set trace_cluster_width    40.0
set trace_buffer_slot      0.54
set agent_window           16.0
# The top's cells take about 6% of the core outside the slices, but the
# timing-driven placer packs the router's arbiter logic beside the trace
# port cluster to the target density. At 0.55, run T15's detailed route
# kept 107 violations there after ten iterations (x 400 to 406 um, y 6 to
# 14 um, the die's highest routing demand: 534 global route guides a 2 um
# bin on M2 and M3, against 426 at the north band's densest) and then sat
# on that one window. A lower target spreads that logic.
set place_density          0.40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer      M2
set max_routing_layer      M7
set min_clock_layer        M4
