# ============================================================================
# synth_canonicalize.tcl : clear parameters on the black-box tile instances
# ============================================================================

# The SystemVerilog reader leaves the tile's genvars on its black-box
# instances as parameters, which the netlist reader of OpenROAD rejects.
set tile_dump $::env(OBJECTS_DIR)/tile_instances.rtlil
tee -q -o $tile_dump dump t:cfr_tile

set dump_file [open $tile_dump]
set parameters {}
foreach line [split [read $dump_file] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    dict set parameters $name 1
  }
}
close $dump_file

foreach name [dict keys $parameters] {
  setparam -unset $name t:cfr_tile
}
