# ============================================================================
# tile_clocks.tcl : balanced clock distribution to the 16 tile pins
# ============================================================================

# The tile clock pins left the tree builder in pre_cts.tcl. They get a
# distribution of their own here, balanced by construction: a feed from the
# clock port down the vertical channel to the middle of the tile stack, a
# binary tree along the channel to one tap in each tile row, and from each
# tap two equal branches to a driver beside each of the row's two pins. The
# tile pins are aimed earlier than the top's registers by the tile's own
# insertion delay, so that the registers of both levels are clocked together.
source [file join [file dirname [info script]] tile_clock_tree.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tile rows
# ----------------------------------------------------------------------------

# Each row holds a west tile and a mirrored east tile, whose clock pins lie
# on opposite edges of the row. The pins of each column are paired north
# to south.
set pins {}
foreach tile [tile_clock::tiles] {
  set pin [$tile findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 941 "[$tile getName]/clk is still connected."
  }
  lassign [$pin getAvgXY] found x y
  lappend pins [list $tile $x $y]
}
set middle_x 0.0
foreach entry $pins {
  set middle_x [expr {$middle_x + [lindex $entry 1] / double([llength $pins])}]
}
set west {}
set east {}
foreach entry [lsort -real -decreasing -index 2 $pins] {
  if {[lindex $entry 1] < $middle_x} {
    lappend west $entry
  } else {
    lappend east $entry
  }
}
set row_count [llength $west]
if {$row_count != [llength $east] || $row_count == 0 || ($row_count & ($row_count - 1)) != 0} {
  utl::error FLW 942 "Tile clock pins: $row_count west and [llength $east] east, expected two equal powers of two."
}

# Tap of each row, halfway between its two pins
set taps {}
for {set row 0} {$row < $row_count} {incr row} {
  lassign [lindex $west $row] west_tile west_x west_y
  lassign [lindex $east $row] east_tile east_x east_y
  lappend taps [list [expr {($west_x + $east_x) / 2}] [expr {($west_y + $east_y) / 2}] $west_tile $east_tile]
}

# ----------------------------------------------------------------------------
# Feed from the port to the middle of the stack
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]

set root_x [lindex [lindex $taps 0] 0]
set root_y [expr {([lindex [lindex $taps 0] 1] + [lindex [lindex $taps end] 1]) / 2}]

# Repeaters at most 120 um apart
set feed_length [expr {hypot($root_x - $port_x, $root_y - $port_y) / $dbu}]
set feed_stages [expr {max(1, int(ceil($feed_length / 120.0 - 0.05)))}]
set net $port_net
for {set stage 0} {$stage < $feed_stages} {incr stage} {
  set fraction [expr {double($stage) / $feed_stages}]
  set x [expr {$port_x + ($root_x - $port_x) * $fraction}]
  set y [expr {$port_y - 2 * $dbu + ($root_y - $port_y) * $fraction}]
  set buffer [tile_clock::add_buffer $tile_clock::node_master tile_clock_feed_$stage $net $x $y]
  set net [[$buffer findITerm Y] getNet]
}
set root [tile_clock::add_buffer $tile_clock::node_master tile_clock_root $net $root_x $root_y]

# ----------------------------------------------------------------------------
# Binary tree along the channel, then the row taps and the leaf drivers
# ----------------------------------------------------------------------------

proc build_branch {taps input path} {
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] x y west_tile east_tile
    set tap [tile_clock::add_buffer $tile_clock::node_master tile_clock_tap_$path $input $x $y]
    set tap_net [[$tap findITerm Y] getNet]
    foreach tile [list $west_tile $east_tile] {
      set pin [$tile findITerm clk]
      lassign [$pin getAvgXY] found pin_x pin_y
      set lane [tile_clock::tile_lane $tile]
      set leaf [tile_clock::add_buffer $tile_clock::leaf_master tile_clock_leaf_$lane $tap_net $pin_x $pin_y 0]
      $pin connect [[$leaf findITerm Y] getNet]
    }
    return
  }
  set half [expr {[llength $taps] / 2}]
  foreach group [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] side {0 1} {
    set x [lindex [lindex $group 0] 0]
    set y [expr {([lindex [lindex $group 0] 1] + [lindex [lindex $group end] 1]) / 2}]
    if {[llength $group] == 1} {
      build_branch $group $input $path$side
    } else {
      set node [tile_clock::add_buffer $tile_clock::node_master tile_clock_node_$path$side $input $x $y]
      build_branch $group [[$node findITerm Y] getNet] $path$side
    }
  }
}
build_branch $taps [[$root findITerm Y] getNet] ""

# The new buffers are legalized with the repair that follows
detailed_placement
foreach inst [tile_clock::instances tile_clock_*] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Delay to the target
# ----------------------------------------------------------------------------

set tile_clock::end_edit {estimate_parasitics -placement}
estimate_parasitics -placement
set insertion [expr {1.05 * [tile_clock::insertion $::env(TILE_SLOW_LIB)]}]
set target [expr {[tile_clock::register_mean] - $insertion}]
utl::info FLW 932 [format "Registers %.1f ps on average, tile pins aimed at %.1f ps." [expr {$target + $insertion}] $target]
tile_clock::report $target built
tile_clock::set_pad tile_clock 5.0 [list tile_clock::mean_offset $target]
tile_clock::edit {detailed_placement}
tile_clock::report $target placed
