# ============================================================================
# pins.tcl : ports by interface and edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set die         [$block getDieArea]
set die_x_low   [expr {double([$die xMin]) / $dbu}]
set die_y_low   [expr {double([$die yMin]) / $dbu}]
set die_x_high  [expr {double([$die xMax]) / $dbu}]
set die_y_high  [expr {double([$die yMax]) / $dbu}]
set pin_length  0.24
set side_layer  M4
set north_layer M5

# Ports spread evenly between low and high along one edge, on the tracks
proc place_edge {names edge low high} {
  foreach name {die_x_low die_x_high die_y_high pin_length side_layer north_layer} {
    upvar 1 $name $name
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [expr {$edge eq "north" ? $north_layer : $side_layer}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid  [$block findTrackGrid $tech_layer]
  set lines [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set pitch  [expr {[lindex $lines 1] - $origin}]
  set width  [expr {double([$tech_layer getWidth]) / $dbu}]

  set count [llength $names]
  set span  [expr {round(($high - $low) * $dbu)}]
  set step  [expr {max(1, $span / $count / $pitch) * $pitch}]
  set start [expr {round(($low + $high) / 2.0 * $dbu) - $step * ($count - 1) / 2}]
  set start [expr {$origin + round(double($start - $origin) / $pitch) * $pitch}]

  foreach name $names {
    set along [expr {double($start) / $dbu}]
    switch $edge {
      west  { set location [list [expr {$die_x_low + $pin_length / 2}] $along] }
      east  { set location [list [expr {$die_x_high - $pin_length / 2}] $along] }
      north { set location [list $along [expr {$die_y_high - $pin_length / 2}]] }
    }
    set size [expr {$edge eq "north" ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr start $step
  }
}

# Bits of a bus, lowest index first
proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# Each row takes the samples of its two lanes beside it, the west tile's
# lane in the upper half and the east tile's in the lower half.
set keepout 1.0
for {set row 0} {$row < $tile_rows} {incr row} {
  set low    [lindex $row_y $row]
  set middle [expr {$low + $tile_height / 2}]
  set high   [expr {$low + $tile_height}]
  set upper_lane $row
  set lower_lane [expr {15 - $row}]

  foreach {bus edge} {eq_data west pr_data east} {
    place_edge [bus_bits $bus [expr {32 * $upper_lane}] [expr {32 * $upper_lane + 31}]] $edge \
      [expr {$middle + $keepout}] [expr {$high - $keepout}]
    place_edge [bus_bits $bus [expr {32 * $lower_lane}] [expr {32 * $lower_lane + 31}]] $edge \
      [expr {$low + $keepout}] [expr {$middle - $keepout}]
  }
}

# Valids and the frequency feedback in the channel at mid-height, beside
# the loop core
set gap_high [lindex $row_y 3]
set gap_low  [expr {[lindex $row_y 4] + $tile_height}]
place_edge [concat eq_valid fb_valid [bus_bits fb_freq 0 21]] west $gap_low $gap_high
place_edge pr_valid east $gap_low $gap_high

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Register port, framer, resets and test controls above the west band
set control [concat rst_n reg_rst_n reg_clk reg_req reg_we \
  [bus_bits reg_addr 0 7] [bus_bits reg_wdata 0 31] reg_ack [bus_bits reg_rdata 0 31] \
  fr_burst [bus_bits fr_source 0 7] scan_en scan_mode]
place_edge $control north [expr {$core_x_low + $keepout}] [expr {$west_x - $keepout}]

# The clock enters above the vertical channel, the scan chains on either side
set clock_x [expr {$west_x + $tile_width + $vertical_channel / 2}]
place_edge clk north [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]

set scan [concat [bus_bits scan_in 0 43] [bus_bits scan_out 0 43]]
set half [expr {[llength $scan] / 2}]
place_edge [lrange $scan 0 [expr {$half - 1}]] north [expr {$west_x + $keepout}] [expr {$clock_x - 2}]
place_edge [lrange $scan $half end] north [expr {$clock_x + 2}] [expr {$core_x_high - $keepout}]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 913 "Pins: [llength $unplaced] ports left unplaced, among them [lrange $unplaced 0 4]."
}
