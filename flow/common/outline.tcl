# ============================================================================
# outline.tcl : die and core outline from the netlist area
# ============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Netlist area
set cell_area 0.0
set flops     {}
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match DFFHQN* [$master getName]]} {
    lappend flops $inst
  }
}

# Scan flops and their tie cells, which the floorplan adds
set scan_area 0.0
foreach inst $flops {
  set plain [$inst getMaster]
  regexp {_(ASAP7_75t_[A-Z]+)$} [$plain getName] -> suffix
  set scan  [$db findMaster SDFHx1_$suffix]
  set tie   [$db findMaster TIELOx1_$suffix]
  set scan_area [expr {$scan_area + [master_area $scan] - [master_area $plain] + [master_area $tie]}]
}
set total_area [expr {$cell_area + $scan_area}]

# Site grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set x_grid     [expr {2.0 * [$site getWidth] / $dbu}]

# Outline
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect      $::env(OUTLINE_ASPECT)
set margin_y    $::env(OUTLINE_MARGIN)
set core_target [expr {$total_area / $utilization}]

set rows        [expr {round(sqrt($core_target / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {round($core_target / $core_height / $x_grid) * $x_grid}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [expr {round($aspect * $die_height / $x_grid) * $x_grid}]
set margin_x    [expr {($die_width - $core_width) / 2}]

if {$margin_x < $margin_y / 2} {
  utl::error FLW 901 "Outline: east and west margins of $margin_x um are too narrow."
}

set core_util   [expr {100.0 * $total_area / ($core_width * $core_height)}]
set die_aspect  [expr {$die_width / $die_height}]

puts [format "Outline: netlist %.2f um2, scan netlist %.2f um2 (%d flops)" $cell_area $total_area [llength $flops]]
puts [format "Outline: die %.3f x %.3f um, aspect %.4f" $die_width $die_height $die_aspect]
puts [format "Outline: core %.3f x %.3f um, %d rows, utilization %.2f%%" $core_width $core_height $rows $core_util]

# Settings for the floorplan
set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by flow/common/outline.tcl from 1_synth.odb"
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
