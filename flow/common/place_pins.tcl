# ============================================================================
# place_pins.tcl : ports on their edges, grouped by name pattern
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Ports matching each pattern in turn, bus bits in index order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Evenly spread positions on the layer's tracks, in microns
proc track_slots {layer low high count} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $lines 0]
  set pitch  [expr {[lindex $lines 1] - $origin}]

  set span   [expr {round(($high - $low) * $dbu)}]
  set step   [expr {max(1, $span / $count / $pitch) * $pitch}]
  set start  [expr {round(($low + $high) / 2.0 * $dbu) - $step * ($count - 1) / 2}]
  set start  [expr {$origin + round(double($start - $origin) / $pitch) * $pitch}]

  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    lappend slots [expr {double($start + $index * $step) / $dbu}]
  }
  return $slots
}

set x_low   [expr {double([$die xMin]) / $dbu}]
set x_high  [expr {double([$die xMax]) / $dbu}]
set y_low   [expr {double([$die yMin]) / $dbu}]
set y_high  [expr {double([$die yMax]) / $dbu}]
set keepout $::env(PIN_CORNER_KEEPOUT)
set length  $::env(PIN_LENGTH)
set across_east  $::env(PIN_LAYER_WEST_EAST)
set across_north $::env(PIN_LAYER_NORTH_SOUTH)

set west  [ports_matching $::env(PIN_WEST)]
set east  [ports_matching $::env(PIN_EAST)]
set north [ports_matching $::env(PIN_NORTH)]
set south [ports_matching $::env(PIN_SOUTH)]
set clock [ports_matching $::env(PIN_CLOCK)]

# Every port on exactly one edge
set placed [concat $west $east $north $south $clock]
foreach name [ports_matching *] {
  set count [llength [lsearch -all -exact $placed $name]]
  if {$count != 1} {
    utl::error FLW 902 "Port $name matches $count edge patterns."
  }
}

# West and east edges
set width [[[ord::get_db_tech] findLayer $across_east] getWidth]
set pin_size [list $length [expr {double($width) / $dbu}]]
foreach {names x} [list $west [expr {$x_low + $length / 2}] $east [expr {$x_high - $length / 2}]] {
  if {![llength $names]} continue
  set slots [track_slots $across_east [expr {$y_low + $keepout}] [expr {$y_high - $keepout}] [llength $names]]
  foreach name $names y $slots {
    place_pin -pin_name $name -layer $across_east -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
  }
}

# North and south edges
# Both edges share one set of slots, so that link_in and link_out bits line
# up between stacked tiles, and the middle slot is the clock's.
set width [[[ord::get_db_tech] findLayer $across_north] getWidth]
set pin_size [list [expr {double($width) / $dbu}] $length]
set count [expr {max([llength $north], [llength $south]) + 1}]
set slots [track_slots $across_north [expr {$x_low + $keepout}] [expr {$x_high - $keepout}] $count]
set middle [expr {$count / 2}]
set edge_slots [lreplace $slots $middle $middle]

foreach {names y} [list $north [expr {$y_high - $length / 2}] $south [expr {$y_low + $length / 2}]] {
  foreach name $names x [lrange $edge_slots 0 [expr {[llength $names] - 1}]] {
    place_pin -pin_name $name -layer $across_north -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
  }
}
foreach name $clock {
  place_pin -pin_name $name -layer $across_north -location [list [lindex $slots $middle] [expr {$y_high - $length / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
}
