# ============================================================================
# estimate_rc.tcl: layer capacitance of the routed estimates
# ============================================================================

# Over run T10's nets of more than 5 fF of estimated wire, the routed
# extraction gave 1.13 to 1.20 times the capacitance that the platform's
# layer values estimate at global route (medians 1.19 to 1.24), and the
# routed top lost the 171 ps that repair had won on the estimate. Repair
# on global routes works against the layer capacitance raised by that
# ratio, at global route and for the nets that the routed repair changes.
proc scale_layer_capacitance {factor} {
  set matched 0
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
      incr matched
    }
  }
  close $rc
  if {$matched != 6} { error "estimate_rc: $matched of the layers M2 to M7 found in setRC.tcl" }
}

set estimate_factor 1.2
