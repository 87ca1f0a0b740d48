# ============================================================================
# timing.tcl : one OpenSTA session of a level or the flat design
# ============================================================================
# Run by flat_timing.py and stage_slack.py, which set the CHECK_* variables
# and SIGNOFF_MODE, and read the report that this session writes.

proc setting {name {fallback ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$fallback ne ""} {
    return $fallback
  }
  error "timing.tcl: setting $name is missing"
}

proc ps {value} {
  return [format %.2f [expr {$value * [sta::unit_scale time] / 1e-12}]]
}

set design     [setting CHECK_DESIGN]
set block      [setting CHECK_BLOCK cfr_tile]
set tree_built [setting CHECK_CLOCK_TREE 1]
set report     [setting CHECK_REPORT]

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach library [setting CHECK_LIBS] {
  read_liberty $library
}
foreach netlist [setting CHECK_NETLISTS] {
  read_verilog $netlist
}
link_design $design

# Tiles linked from their netlist are hierarchical instances, each of which
# gets the tile's SPEF. Tiles read from Liberty are leaf cells.
set block_instances {}
set block_macros {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne $block} {
    continue
  }
  if {[get_property $cell is_hierarchical]} {
    lappend block_instances [get_full_name $cell]
  } else {
    lappend block_macros $cell
  }
}

# The top's SPEF goes first. Read after a tile's, it takes over the nets
# that cross the tile's edge and leaves the inner part unannotated.
proc read_parasitics {} {
  read_spef [setting CHECK_SPEF]
  foreach instance $::block_instances {
    read_spef -path $instance [setting CHECK_BLOCK_SPEF]
  }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built $tree_built
read_sdc [setting CHECK_SDC]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The SDC's port loads come after the parasitics, and OpenSTA times a load
# set later wrongly until the SPEF is read again.
read_parasitics

# Register-to-register figures only. In shift mode the reset bypass opens
# paths from rst_n to every register, with half the shift period as budget.
if {[setting CHECK_REGISTER_PATHS 0]} {
  set_false_path -from [all_inputs -no_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics read
# ----------------------------------------------------------------------------

# A driver that the SPEF missed would be timed with no wire at all. Drivers
# of nets without a load (dummy clock loads, open outputs) are no concern.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq "" || [llength [get_fanout -flat -from $driver -pin_levels 1]] > 1} {
    lappend unannotated $name
  }
}
foreach name [lrange $unannotated 0 19] {
  puts "unannotated driver $name"
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "design $design"
puts $out "mode [setting SIGNOFF_MODE]"
puts $out "corner [setting CHECK_CORNER]"
puts $out "clock_tree $tree_built"
puts $out "block_instances [llength $block_instances]"
puts $out "block_macros [llength $block_macros]"
puts $out "setup_ps [ps [sta::worst_slack -max]]"
puts $out "setup_tns_ps [ps [sta::total_negative_slack -max]]"
puts $out "hold_ps [ps [sta::worst_slack -min]]"
puts $out "hold_tns_ps [ps [sta::total_negative_slack -min]]"
puts $out "unannotated_drivers [llength $unannotated]"
flush $out

# Unconstrained pins read as a slack beyond any period
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "" || abs($value * [sta::unit_scale time]) > 1e-6} {
    return ""
  }
  return $value
}

# ----------------------------------------------------------------------------
# Registers by level
# ----------------------------------------------------------------------------

# Each register's name inside its level, and the tile instance that holds it
array set register_level {}
array set local_name {}
set registers [all_registers -cells]
foreach register $registers {
  set name [get_full_name $register]
  set owner ""
  foreach instance $block_instances {
    if {[string first "$instance/" $name] == 0} {
      set owner $instance
      break
    }
  }
  set register_level($name) [expr {$owner eq "" ? "top" : "tile"}]
  set local_name($name) [expr {$owner eq "" ? $name : [string range $name [string length "$owner/"] end]}]
}
if {$design eq $block} {
  foreach name [array names register_level] {
    set register_level($name) tile
  }
}

# Worst setup and hold over the register data pins inside the tiles, which
# compares with the tile timed alone
foreach level {top tile} {
  foreach side {max min} {
    set worst($level,$side) ""
  }
}
foreach register $registers {
  set name [get_full_name $register]
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    foreach side {max min} {
      set slack [pin_slack $pin $side]
      set key $register_level($name),$side
      if {$slack ne "" && ($worst($key) eq "" || $slack < $worst($key))} {
        set worst($key) $slack
      }
    }
  }
}
foreach level {top tile} {
  foreach {side label} {max setup min hold} {
    set value [expr {$worst($level,$side) eq "" ? "none" : [ps $worst($level,$side)]}]
    puts $out "register_${label}_${level}_ps $value"
  }
}
flush $out

# ----------------------------------------------------------------------------
# Loop stages
# ----------------------------------------------------------------------------

set table [open [setting CHECK_REGISTERS]]
set rows {}
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> stage level pattern]} {
    error "timing.tcl: cannot read register table line '$line'"
  }
  lappend rows [list $stage $level $pattern]
}
close $table

# Path pins run from the endpoint back through the launching register to
# the clock source, so the first clock pin met is the launching register's.
proc startpoint {pin} {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return -
  }
  set pins [[[lindex $ends 0] path] pins]
  foreach path_pin $pins {
    if {[$path_pin is_top_level_port]} {
      break
    }
    if {[get_property $path_pin is_clock]} {
      return [get_full_name [get_cells -of_objects $path_pin]]
    }
  }
  return [get_full_name [lindex $pins end]]
}

set stages {}
foreach row $rows {
  lassign $row stage level pattern
  if {$stage ni $stages} {
    lappend stages $stage
  }
  if {$level eq "block"} {
    foreach macro $block_macros {
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[regexp "^$pattern" [get_property $pin lib_pin_name]]} {
          lappend endpoints($stage,block) $pin
        }
      }
    }
    continue
  }
  foreach register $registers {
    set name [get_full_name $register]
    if {$register_level($name) eq $level && [regexp "^$pattern" $local_name($name)]} {
      lappend endpoints($stage,$level) [get_pins -of_objects $register -filter "lib_pin_name == D"]
    }
  }
}

foreach stage $stages {
  foreach level {tile top block} {
    if {![info exists endpoints($stage,$level)]} {
      continue
    }
    set count 0
    set unconstrained 0
    set constant 0
    set worst_slack ""
    set worst_pin ""
    foreach pin $endpoints($stage,$level) {
      incr count
      set slack [pin_slack $pin max]
      if {$slack eq "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
      } elseif {$slack eq ""} {
        incr unconstrained
      } elseif {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst_slack eq ""} {
      puts $out "stage $stage $level unconstrained $count - - $unconstrained $constant"
    } else {
      puts $out "stage $stage $level [ps $worst_slack] $count $worst_pin [startpoint $worst_pin] $unconstrained $constant"
    }
  }
}
flush $out

# ----------------------------------------------------------------------------
# Clock arrival at the port registers of the tile boundary
# ----------------------------------------------------------------------------

# Boundary pins: the tile's ports when it stands alone, else the pins of
# each tile instance. Clock, reset, scan and the tied lane index reach every
# register or none and are left out.
set boundary {}
if {$design eq $block} {
  set candidates [get_ports *]
} else {
  set candidates {}
  foreach instance $block_instances {
    lappend candidates {*}[get_pins $instance/*]
  }
  foreach macro $block_macros {
    lappend candidates {*}[get_pins -of_objects $macro]
  }
}
foreach pin $candidates {
  set port [regsub {^.*/} [get_full_name $pin] ""]
  if {![regexp {^(clk|rst_n|scan_|lane_id)} $port]} {
    lappend boundary $pin
  }
}

array set is_register {}
foreach register $registers {
  set is_register([get_full_name $register]) 1
}

# Registers that launch into a boundary pin or capture from one
array set port_register {}
foreach pin $boundary {
  set launching [get_fanin -flat -to $pin -startpoints_only -only_cells]
  set capturing [get_fanout -flat -from $pin -endpoints_only -only_cells]
  foreach cell [concat $launching $capturing] {
    set name [get_full_name $cell]
    if {[info exists is_register($name)]} {
      set port_register($name) $cell
    }
  }
}

# Arrival of the rising clock edge at a register, early and late
proc clock_arrival {register side} {
  set clock_pin [get_pins -of_objects $register -filter "is_clock"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  set vertex [lindex [[lindex $clock_pin 0] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [$path arrival]
}

foreach level {top tile} {
  set arrivals($level) {}
}
set missing 0
foreach name [lsort [array names port_register]] {
  set late [clock_arrival $port_register($name) max]
  set early [clock_arrival $port_register($name) min]
  if {$late eq "" || $early eq ""} {
    incr missing
    continue
  }
  lappend arrivals($register_level($name)) [expr {($late + $early) / 2}]
}

# Path arrivals are in seconds
proc seconds_ps {value} {
  return [format %.2f [expr {$value / 1e-12}]]
}

# Before the tree, OpenSTA's arrivals at clock pins are no latencies
puts $out "port_registers_unclocked $missing"
set everything {}
foreach level {top tile} {
  set values $arrivals($level)
  if {!$tree_built || ![llength $values]} {
    puts $out "port_registers $level [llength $values] - - -"
    continue
  }
  lappend everything {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out "port_registers $level [llength $values] [seconds_ps [tcl::mathfunc::min {*}$values]]\
    [seconds_ps $mean] [seconds_ps [tcl::mathfunc::max {*}$values]]"
}
if {[llength $everything]} {
  puts $out "port_skew_ps [seconds_ps [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]]"
}

puts $out "end"
close $out

# ----------------------------------------------------------------------------
# Worst paths, for the log
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
