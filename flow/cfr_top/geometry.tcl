# ============================================================================
# geometry.tcl : tile stack, bands and rows of the top
# ============================================================================

# Sourced by the pin and macro placement hooks, so both use one stack. Row 0
# is the north row. Its west tile holds lane 0 and its east tile lane 15.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x_low  [expr {double([$core xMin]) / $dbu}]
set core_y_low  [expr {double([$core yMin]) / $dbu}]
set core_x_high [expr {double([$core xMax]) / $dbu}]
set core_y_high [expr {double([$core yMax]) / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set tile_master [$db findMaster cfr_tile]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Rows of tiles
# ----------------------------------------------------------------------------

# Each tile starts on a standard-cell row, so the channel is rounded up to
# whole rows.
set tile_rows      8
set channel_target $::env(TOP_CHANNEL_UM)
set row_pitch      [expr {ceil(($tile_height + $channel_target) / $row_height - 1e-6) * $row_height}]
set channel        [expr {$row_pitch - $tile_height}]
set stack_height   [expr {($tile_rows - 1) * $row_pitch + $tile_height}]
set north_margin   [expr {floor(($core_y_high - $core_y_low - $stack_height) / 2 / $row_height) * $row_height}]
set south_margin   [expr {$core_y_high - $core_y_low - $stack_height - $north_margin}]

# Lower edge of each row of tiles, north first
set row_y {}
for {set row 0} {$row < $tile_rows} {incr row} {
  lappend row_y [expr {$core_y_high - $north_margin - $tile_height - $row * $row_pitch}]
}

# ----------------------------------------------------------------------------
# Columns and bands
# ----------------------------------------------------------------------------

# East band for the output registers, then the east column, the vertical
# channel and the west column. The rest is the west band.
set east_band  $::env(TOP_EAST_BAND_UM)
set x_grid     [expr {8 * $site_width}]
set east_x     [expr {floor(($core_x_high - $east_band - $tile_width) / $x_grid) * $x_grid}]
set west_x     [expr {floor(($east_x - $channel_target - $tile_width) / $x_grid) * $x_grid}]
set east_band  [expr {$core_x_high - $east_x - $tile_width}]
set vertical_channel [expr {$east_x - $west_x - $tile_width}]
set west_band  [expr {$west_x - $core_x_low}]

if {$north_margin < 0 || $west_band < 0} {
  utl::error FLW 912 "Geometry: the tile stack does not fit the core."
}

# Lane of each tile position, and the row that carries a lane
proc lane_row {lane} {
  expr {$lane < 8 ? $lane : 15 - $lane}
}
