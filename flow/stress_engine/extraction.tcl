# ============================================================================
# extraction.tcl: extracted parasitics of the routed top, read into the timer
# ============================================================================

# extract_parasitics rewrites the wires of the nets that it extracts
# (net _00001_ of run T10's routed top went from 162 wire entries to 28).
# The detailed router, run afterwards in the same process, then found
# 5,847 nets that no change had touched with pins that their wires no
# longer reached (DRT "pin not visited"), and stopped with a segmentation
# fault. The extraction therefore runs in a process of its own on a copy
# of the database, and this process only reads its SPEF, for both corners.
set extraction_script [file join [file dirname [file normalize [info script]]] extract_spef.tcl]

proc read_extraction {} {
  set base [file rootname $::env(OUT_DB)]
  set db   $base.extract.odb
  set spef $base.extract.spef
  write_db $db
  set ::env(EXTRACT_DB)   $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit $::extraction_script >@ stdout 2>@ stderr
  file delete $db
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  file delete $spef
}
