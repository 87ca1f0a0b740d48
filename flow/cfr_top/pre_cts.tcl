# ============================================================================
# pre_cts.tcl : clock wire model, SRAM clock pins taken off the tree
# ============================================================================

# The platform models clock wires at 51 ohm/um, while the tree is routed on
# M5 at about 19, so the builder would insert too many buffers.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on the macro tree with the tiles and
# clock them well ahead of the registers that they talk to. Their clock pins
# leave the tree here, and post_cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [$pin getNet]]
  $pin disconnect
  utl::info FLW 910 "Clock pin of [$inst getName] taken off the tree."
}
