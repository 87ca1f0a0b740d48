# ============================================================================
# link_repeaters.tcl : a repeater on each long net from tile to tile
# ============================================================================

# The link from tile 7 to tile 8 crosses the vertical channel under the
# south row: 49 nets of 94 um, each driven from inside tile 7 by the cell
# behind its link_out pin. Each net that joins one tile's output to other
# tiles' inputs alone, over more than LINK_REPEATER_MIN_UM between its
# driver and its farthest load, gets one buffer beside its driver pin: in
# the band under the tiles when both pins lie on the tiles' south edges,
# else at the driver pin itself, for the legalizer to set outside the tile.
# The tile's output cell then drives its own wire and one buffer pin, the
# load that its view was measured with, and the buffer drives the channel.
# With the buffer halfway (up to run top-f19), tile 7's INVx3 drove
# half the channel behind 15 ps of its own wire: flat timing read the edge
# at the buffer at 118 ps and the buffer's output 18 ps later than the
# top read it through tile 7's view (run top-f19, T4 at -5.3 ps flat). The
# edge that the channel gives at the far tile's inputs is in the tile
# views' input tables (flow/cfr_tile/view_checks.tcl). The cell is
# LINK_REPEATER_CELL. The nets between neighbours in one column are 8 um
# long and keep their wire.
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
  set x $driver_x
  set y $driver_y
  set driver_edge [[[$driver getInst] getBBox] yMin]
  set far_edge    [[[$far getInst] getBBox] yMin]
  if {$driver_edge == $south_edge && $far_edge == $south_edge
      && $driver_y - $driver_edge < $row_height && $far_y - $far_edge < $row_height} {
    set y $band_y
  }
  # insert_buffer appends a number of its own to both names
  set name link_repeater_${inserted}_
  insert_buffer -buffer_cell $link_buffer -net [sta::find_net [$net getName]] \
    -buffer_name $name -net_name ${name}net_ \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set longest [expr {max($longest, double($far_dist) / $dbu)}]
  incr inserted
}
utl::info FLW 963 [format "%d link repeaters inserted (%s), on nets from tile to tile up to %.1f um long." \
  $inserted $link_buffer $longest]
