# ============================================================================
# floorplan.tcl : core size of the top from its cell areas
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Areas of the synthesized netlist
# ----------------------------------------------------------------------------

# Flops count at the area of their scan twin and tie cell, which the
# floorplan adds after this sizing.
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
set tile_area 0.0
set tiles     0
set srams     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name eq "cfr_tile"} {
    set tile_area [expr {$tile_area + [master_area $master]}]
    incr tiles
  } elseif {$name eq "fakeram7_256x32"} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    incr srams
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx[0-9]+_(ASAP7_75t_[A-Z]+)$} $name -> suffix]} {
      set scan [$db findMaster SDFHx1_$suffix]
      set tie  [$db findMaster TIELOx1_$suffix]
      set scan_area [expr {$scan_area + [master_area $scan] - [master_area $master] + [master_area $tie]}]
    }
  }
}
if {$tiles != 16 || $srams != 2} {
  utl::error FLW 911 "Floorplan: found $tiles tiles and $srams SRAMs, expected 16 and 2."
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set x_grid     [expr {8 * double([$site getWidth]) / $dbu}]

set utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]
set aspect      $::env(TOP_ASPECT_RATIO)
set margin      $::env(TOP_DIE_MARGIN_UM)
set total_area  [expr {$cell_area + $scan_area + $sram_area + $tile_area}]
set core_target [expr {$total_area / $utilization}]

# Long side north-south, an even number of rows
set core_width  [expr {round(sqrt($core_target / $aspect) / $x_grid) * $x_grid}]
set rows        [expr {2 * round($aspect * $core_width / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set core_util   [expr {100.0 * $total_area / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/2_0_core_size.rpt w]
foreach stream [list stdout $report] {
  puts $stream [format "%-26s %12.1f um2" "standard cells" $cell_area]
  puts $stream [format "%-26s %12.1f um2" "scan flops and ties" $scan_area]
  puts $stream [format "%-26s %12.1f um2" "SRAMs ($srams)" $sram_area]
  puts $stream [format "%-26s %12.1f um2" "tiles ($tiles)" $tile_area]
  puts $stream [format "%-26s %12.1f um2" "total" $total_area]
  puts $stream [format "%-26s %12.3f x %.3f um" "core" $core_width $core_height]
  puts $stream [format "%-26s %12.3f x %.3f um" "die" $die_width $die_height]
  puts $stream [format "%-26s %12.2f %%" "utilization" $core_util]
}
close $report
