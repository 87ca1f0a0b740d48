# ============================================================================
# link_repeaters.tcl : a repeater on each long net from tile to tile
# ============================================================================

# The link from tile 7 to tile 8 crosses the vertical channel under the
# south row: 49 nets of 94 um, each driven from inside tile 7 by the cell
# behind its link_out pin. In run top-f13 flat timing read tile 7's
# fourth_power[10] register into tile 8's forward_t4[0][45] at -8.2 ps
# (SS, func), with a 90 ps edge at the driver and 170 to 180 ps at tile 8's
# link_in pins, while the top's sign-off read the same path through the
# views at +42.0 ps. The views' setup and hold arcs are scalars, taken at
# the edge of the tile's own input driver (BUFx4 in the tile's constraints),
# so the time that a slow edge costs tile 8's input buffer is seen in flat
# timing only.
#
# Each net that joins one tile's output to other tiles' inputs alone, over
# more than LINK_REPEATER_MIN_UM between its driver and its farthest load,
# gets one buffer halfway, in the band under the tiles when both pins lie
# on the tiles' south edges (else at the midpoint itself), so that the edge
# at the far tile is that of a buffer over half the wire. The cell is
# LINK_REPEATER_CELL, since placement repair sees the link met through the
# views and leaves the buffer at its first size. The nets between
# neighbours in one column are 8 um long and keep their wire.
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
  set x [expr {($driver_x + $far_x) / 2}]
  set y [expr {($driver_y + $far_y) / 2}]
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
