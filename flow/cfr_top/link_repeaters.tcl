# ============================================================================
# link_repeaters.tcl : a repeater on each long net from tile to tile
# ============================================================================

# The link from tile 7 to tile 8 crosses the vertical channel under the
# south row: 49 nets of 94 um, each driven from inside tile 7 by the cell
# behind its link_out pin. Each net that joins one tile's output to other
# tiles' inputs alone, over more than LINK_REPEATER_MIN_UM between its
# driver and its farthest load, gets two buffers: a feed beside its driver
# pin and a repeater halfway, both in the band under the tiles when both
# pins lie on the tiles' south edges (else at the driver pin, for the
# legalizer to set outside the tile, and at the midpoint itself).
#
# The feed gives the tile's output cell the load that its view was
# measured with, its own wire and one buffer pin. With the repeater alone
# halfway (up to run top-f19), tile 7's INVx3 drove half the channel behind
# 15 ps of its own wire: flat timing read the edge at the repeater at 118 ps
# and its output 18 ps later than the top read it through tile 7's view,
# whose clock-to-output arc was measured into a lumped load (T4 -5.3 ps
# flat, +10.9 ps through the views). The repeater keeps the edge at the far
# tile short: with the feed alone (run top-f20, stopped at the trim stage)
# a BUFx12f drove the whole channel, 49 ps of wire and a 150 ps edge at
# tile 8's link_in pins, whose input tables (flow/cfr_tile/view_checks.tcl)
# then asked 18 ps more than at 44 ps, and the link read -13.7 ps. Both
# cells are LINK_REPEATER_CELL. The nets between neighbours in one column
# are 8 um long and keep their wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set link_min_um     [expr {[info exists ::env(LINK_REPEATER_MIN_UM)] ? $::env(LINK_REPEATER_MIN_UM) : 40}]
set link_buffer     [expr {[info exists ::env(LINK_REPEATER_CELL)] ? $::env(LINK_REPEATER_CELL) : "BUFx4f_ASAP7_75t_L"}]
if {[[ord::get_db] findMaster $link_buffer] eq "NULL"} {
  utl::error FLW 960 "Link repeater cell $link_buffer is not in the libraries."
}

# Lowest tile edge, for the band under the south row
set tiles {}
set south_edge ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "cfr_tile"} continue
  lappend tiles $inst
  set y [[$inst getBBox] yMin]
  if {$south_edge eq "" || $y < $south_edge} {
    set south_edge $y
  }
}
if {[llength $tiles] != 16} {
  utl::error FLW 961 "Link repeaters: [llength $tiles] tiles found, wanted 16."
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_y [expr {$south_edge - 2 * $row_height}]

set inserted 0
set longest 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  set loads {}
  set other 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} {
      set other 1
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$other || $driver eq "NULL" || [llength $loads] == 0} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} {
    utl::error FLW 962 "Link repeaters: pin [[$driver getMTerm] getName] of [[$driver getInst] getName] has no shape."
  }
  set far NULL
  set far_dist 0
  foreach load $loads {
    if {[$load getInst] eq [$driver getInst]} continue
    lassign [$load getAvgXY] found x y
    set dist [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$dist > $far_dist} {
      set far_dist $dist
      set far $load
    }
  }
  if {$far eq "NULL" || $far_dist <= $link_min_um * $dbu} continue
  lassign [$far getAvgXY] found far_x far_y
  set feed_x $driver_x
  set feed_y $driver_y
  set x [expr {($driver_x + $far_x) / 2}]
  set y [expr {($driver_y + $far_y) / 2}]
  set driver_edge [[[$driver getInst] getBBox] yMin]
  set far_edge    [[[$far getInst] getBBox] yMin]
  if {$driver_edge == $south_edge && $far_edge == $south_edge
      && $driver_y - $driver_edge < $row_height && $far_y - $far_edge < $row_height} {
    set y $band_y
    set feed_y $band_y
  }
  # insert_buffer appends a number of its own to both names, and leaves
  # the net's loads on the net it is given, with the driver on a new one.
  # The feed goes in first, beside the driver; the repeater then goes
  # between the feed and the loads.
  set net_name [$net getName]
  set name link_feed_${inserted}_
  insert_buffer -buffer_cell $link_buffer -net [sta::find_net $net_name] \
    -buffer_name $name -net_name ${name}net_ \
    -location [list [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}]]
  set name link_repeater_${inserted}_
  insert_buffer -buffer_cell $link_buffer -net [sta::find_net $net_name] \
    -buffer_name $name -net_name ${name}net_ \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set longest [expr {max($longest, double($far_dist) / $dbu)}]
  incr inserted
}
utl::info FLW 963 [format "%d link feeds and repeaters inserted (%s), on nets from tile to tile up to %.1f um long." \
  $inserted $link_buffer $longest]
