# ============================================================================
# post_global_place.tcl : clones, output registers, then scan chains
# ============================================================================

# The flow erases the tie cell's name after the floorplan stage, and the
# clones' serial inputs need it until they are stitched.
if {![info exists ::env(TIELO_CELL_AND_PORT)]} {
  set ::env(TIELO_CELL_AND_PORT) $::env(TIE_LOW_CELL)
}

# The scripts keep their state in globals, so they run at the global level.
# The output registers are taken once the clones exist, and the chains are
# stitched after the registers have moved.
foreach script [list $::env(REPLICATE_TCL) \
                     $::env(FLOW_DESIGN)/port_registers.tcl \
                     $::env(FLOW_COMMON)/scan_stitch.tcl] {
  uplevel #0 [list source $script]
}
