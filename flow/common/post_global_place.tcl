# ============================================================================
# post_global_place.tcl : register clones, then scan chains, by location
# ============================================================================

# The flow erases the tie cell's name after the floorplan stage, and the
# clones' serial inputs need it until they are stitched.
if {![info exists ::env(TIELO_CELL_AND_PORT)]} {
  set ::env(TIELO_CELL_AND_PORT) $::env(TIE_LOW_CELL)
}

# The flow sources hooks inside a procedure, and both scripts keep their
# state in globals, so they run at the global level. The clones must exist
# before stitching, so that they join the chains.
if {[info exists ::env(PLACE_REGISTERS_TCL)]} {
  uplevel #0 [list source $::env(PLACE_REGISTERS_TCL)]
}
uplevel #0 [list source $::env(REPLICATE_TCL)]
uplevel #0 [list source [file join [file dirname [info script]] scan_stitch.tcl]]
