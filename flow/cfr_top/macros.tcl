# ============================================================================
# macros.tcl : tiles and SRAMs placed by query
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# West column R0 with lanes 0 to 7 from north to south, east column mirrored
# (MX) with lanes 8 to 15 from south to north, so that every link runs from
# a tile's south edge to the next tile's north edge.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cfr_tile"} continue
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 914 "Macros: no lane index in the name [$inst getName]."
  }
  dict set lanes $lane $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  utl::error FLW 915 "Macros: expected tiles for lanes 0 to 15, found [lsort -integer [dict keys $lanes]]."
}

dict for {lane inst} $lanes {
  set row [lane_row $lane]
  if {$lane < 8} {
    set x $west_x
    set orientation R0
  } else {
    set x $east_x
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Pins face west, towards their logic in the west band. The context SRAM
# sits beside the north rows with the burst context, the window SRAM below
# mid-height beside the DFT.
set sram_gap 12.0
set sram_rows {u_burst_ctx 0 u_dft_decim 5}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_256x32"} continue
  set row ""
  foreach {owner owner_row} $sram_rows {
    if {[string match $owner.* [$inst getName]]} {
      set row $owner_row
    }
  }
  if {$row eq ""} {
    utl::error FLW 916 "Macros: no place for the SRAM [$inst getName]."
  }
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$west_x - $sram_gap - $width}]
  set y [expr {[lindex $row_y $row] + ($tile_height - $height) / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/2_2_macro_geometry.rpt w]
foreach stream [list stdout $report] {
  puts $stream [format "%-26s %10.3f x %.3f um" "tile" $tile_width $tile_height]
  puts $stream [format "%-26s %10.3f um" "row pitch" $row_pitch]
  puts $stream [format "%-26s %10.3f um" "horizontal channel" $channel]
  puts $stream [format "%-26s %10.3f um" "vertical channel" $vertical_channel]
  puts $stream [format "%-26s %10.3f um" "north margin" $north_margin]
  puts $stream [format "%-26s %10.3f um" "south margin" $south_margin]
  puts $stream [format "%-26s %10.3f um" "west band" $west_band]
  puts $stream [format "%-26s %10.3f um" "east band" $east_band]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $stream [format "%-26s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $report
