# ============================================================================
# pre_cts.tcl : clock wire model, SRAM and tile clock pins off the tree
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

# The tiles get a balanced distribution of their own after the tree is
# built (tile_clocks.tcl). On the builder's macro tree, their pins landed up
# to 124 ps off their target once routed.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cfr_tile"} continue
  [$inst findITerm clk] disconnect
}
utl::info FLW 913 "Tile clock pins taken off the tree."

# The registers of the functional data ports get a distribution of their
# own too (port_clocks.tcl), aimed at the mean arrival of all registers that
# their budgets count from. On the builder's tree they came up to 72 ps off
# that mean (run top-f2).
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]
set ::port_clock_sinks {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach inst [tile_clock::port_registers {eq_* fb_* pr_* fr_*}] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} continue
  lappend ::port_clock_sinks $inst
  $pin disconnect
}
utl::info FLW 914 "[llength $::port_clock_sinks] port registers taken off the tree."
