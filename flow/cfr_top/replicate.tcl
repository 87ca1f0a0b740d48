# ============================================================================
# replicate.tcl : clones the broadcast and high-fanout loop registers
# ============================================================================

# The flow sources this file inside a proc, so the helpers below keep
# their settings in a namespace of their own.
namespace eval replicate {
  # Limits, in loads, um, ps and ps/um. The scan stitch that follows adds
  # the next flop's serial input to every register's output, so the flow
  # clones down to 15 loads where the rule allows 16.
  variable load_limit   16
  if {[info exists ::env(CLONE_LOAD_LIMIT)]} {
    variable load_limit $::env(CLONE_LOAD_LIMIT)
  }
  variable group_span   200
  variable span_slack   100
  variable column_span  50
  variable default_rate 0.8
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc replicate::cell_kind {inst} {
  if {[catch {sta::find_liberty_cell [[$inst getMaster] getName]} cell] || $cell in {"" NULL}} {
    return other
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return other
}

proc replicate::output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc replicate::output_pin_of_net {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc replicate::register_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc replicate::is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]
                && [$inst findITerm D] ne "NULL" && [replicate::register_output $inst] ne "NULL"}]
}

proc replicate::point_um {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc replicate::inst_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc replicate::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Loads of a net counted through buffers and inverters. A load is
# {object kind parity x y}, with the parity taken from the net.
proc replicate::fanout_tree {net parity} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [replicate::cell_kind $inst]
    if {$kind eq "other"} {
      set type [expr {[[$inst getMaster] isBlock] ? "block" : "cell"}]
      lappend loads [list $iterm $type $parity {*}[replicate::point_um $iterm]]
      continue
    }
    lappend cells $inst
    set next [[replicate::output_pin $inst] getNet]
    if {$next eq "NULL"} continue
    lassign [replicate::fanout_tree $next [expr {$kind eq "inverter" ? !$parity : $parity}]] more below
    lappend loads {*}$more
    lappend cells {*}$below
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend loads [list $bterm port $parity $x $y]
  }
  return [list $loads $cells]
}

proc replicate::load_count {inst} {
  set net [[replicate::register_output $inst] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [llength [lindex [replicate::fanout_tree $net 0] 0]]
}

# Register behind a net, through buffers and inverters
proc replicate::source_register {net} {
  while {$net ne "NULL"} {
    set driver [replicate::output_pin_of_net $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[replicate::cell_kind $inst] eq "other"} {
      return [expr {[replicate::is_register $inst] ? $inst : "NULL"}]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

proc replicate::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc replicate::sta_name {object type} {
  if {$type eq "port"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Late arrival and required time of a pin, in ps
proc replicate::pin_times {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set rise  [get_property $pin arrival_max_rise]
  set fall  [get_property $pin arrival_max_fall]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return {}
  }
  set arrival [expr {max($rise, $fall)}]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return [list $arrival {}]
  }
  return [list $arrival [expr {$slack + $arrival}]]
}

proc replicate::unique_name {name} {
  set block [ord::get_db_block]
  set candidate $name
  set index 1
  while {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
    set candidate "${name}_$index"
    incr index
  }
  return $candidate
}

# Groups of at most load_limit loads, cut across the longer side of their
# bounding box. A group wider than group_span (half perimeter, um) is cut
# as well, unless its loads have span_slack (ps) of setup slack to spare.
# A group of tile pins that spans both tile columns is first cut between
# the columns. In run top-f12 one clone fed tiles 6 and 7 from the west
# band and tiles 8 and 9 across tile 7, and that wire (-23.4 ps flat into
# tile 8) fell to T9, where T8 had +53 ps to give.
proc replicate::split_group {loads {columns 0}} {
  variable load_limit
  variable group_span
  variable span_slack
  variable column_span
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 3}]
  set ys [lmap load $loads {lindex $load 4}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set slacks [lmap load $loads {expr {[lindex $load 6] eq "" ? [continue] : [lindex $load 6]}}]
  set relaxed [expr {![llength $slacks] || [tcl::mathfunc::min {*}$slacks] >= $span_slack}]
  if {$columns && $count > 1 && $width > $column_span && !$relaxed} {
    set sorted [lsort -real -index 3 $loads]
    set cut 1
    set widest 0.0
    for {set index 1} {$index < $count} {incr index} {
      set gap [expr {[lindex $sorted $index 3] - [lindex $sorted [expr {$index - 1}] 3]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    return [list {*}[replicate::split_group [lrange $sorted 0 [expr {$cut - 1}]] $columns] \
                 {*}[replicate::split_group [lrange $sorted $cut end] $columns]]
  }
  if {$count <= 1 || ($count <= $load_limit && ($width + $height <= $group_span || $relaxed))} {
    return [list $loads]
  }
  set parts  [expr {max(2, ($count + $load_limit - 1) / $load_limit)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 3 : 4}] $loads]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend groups {*}[replicate::split_group [lrange $sorted $first $last] $columns]
  }
  return $groups
}

proc replicate::centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 3]}]
    set y [expr {$y + [lindex $load 4]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Point at distance along a path from one point to another, north-south
# first, because the west band and the vertical channel run that way
proc replicate::walk {from to distance} {
  lassign $from x y
  lassign $to tx ty
  set step [expr {min($distance, abs($ty - $y))}]
  set y [expr {$y + ($ty >= $y ? $step : -$step)}]
  set distance [expr {$distance - $step}]
  set step [expr {min($distance, abs($tx - $x))}]
  set x [expr {$x + ($tx >= $x ? $step : -$step)}]
  return [list $x $y]
}

# A point on a block is moved to the block's edge on the side of the
# target, in the band or channel next to it, so that the legalizer does
# not push the cell back to the far side of the block.
proc replicate::clear_of_blocks {point target} {
  variable block_boxes
  if {![info exists block_boxes]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set block_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend block_boxes [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
                                [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    }
  }
  lassign $point x y
  lassign $target tx ty
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    if {$tx >= $x1} {
      set x $x1
    } elseif {$tx <= $x0} {
      set x [expr {$x0 - 2.0}]
    } elseif {$ty >= $y1} {
      set y $y1
    } elseif {$ty <= $y0} {
      set y [expr {$y0 - 1.0}]
    } elseif {$x - $x0 <= $x1 - $x} {
      set x [expr {$x0 - 2.0}]
    } else {
      set x $x1
    }
  }
  return [list $x $y]
}

proc replicate::place_at {inst point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Registers to clone
# ----------------------------------------------------------------------------

set start      [clock milliseconds]
set block      [ord::get_db_block]
set db         [ord::get_db]
set load_limit $replicate::load_limit
set registers  [dict create]

# Broadcast registers, found from the tile pins
# Patterns of the broadcast pins and loop registers, by default the top's.
# The tile names its own loop registers and has no broadcast pins.
# bc_dft_pol joined them after study top-v5, where one BUFx16f drove the
# pins of five tiles over 84.7 fF of wire with a 954 ps edge and 317.5 ps of
# wire delay, and its paths into tiles 8 and 9 missed setup by 48.1 and
# 26.3 ps after the flavour ECO.
set broadcast {bc_freq* bc_phase* bc_freeze bc_dft_pol}
if {[info exists ::env(CLONE_BROADCAST_PINS)]} {
  set broadcast $::env(CLONE_BROADCAST_PINS)
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![replicate::matches $pin $broadcast]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set register [replicate::source_register $net]
    if {$register ne "NULL"} {
      dict set registers [$register getName] $register
    }
  }
}
set broadcast_registers [dict keys $registers]

# Loop core registers
set loop_core      {u_err_reduce.* u_loop_filter.* u_nco.* wrap_*}
if {[info exists ::env(CLONE_LOOP_REGISTERS)]} {
  set loop_core $::env(CLONE_LOOP_REGISTERS)
}
set loop_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![replicate::matches $name $loop_core]} continue
  if {![replicate::is_register $inst]} continue
  lappend loop_registers $inst
  if {[replicate::load_count $inst] > $load_limit} {
    dict set registers $name $inst
  }
}
foreach name $broadcast_registers {
  lappend loop_registers [dict get $registers $name]
}

utl::info FLW 940 "Cloning [dict size $registers] registers, [llength $broadcast_registers] of them broadcast."

# ----------------------------------------------------------------------------
# Groups and clone places, from the placed timing
# ----------------------------------------------------------------------------

# Each clone is put on the way from its D driver to its loads, at the point
# that leaves the D wire (T8) and the load wire (T9) the same slack. The
# wire delay per um is the median over the register's distant loads.
estimate_parasitics -placement

set plans {}
foreach {name inst} $registers {
  set output [replicate::register_output $inst]
  lassign [replicate::fanout_tree [$output getNet] 0] loads cells
  set origin [replicate::inst_um $inst]

  set clock_to_output [lindex [replicate::pin_times [replicate::sta_name $output cell]] 0]
  lassign [replicate::pin_times [replicate::sta_name [$inst findITerm D] cell]] data_arrival data_required
  set source $origin
  set source_arrival $data_arrival
  set data_driver [replicate::output_pin_of_net [[$inst findITerm D] getNet]]
  if {$data_driver ne "NULL"} {
    set source [replicate::point_um $data_driver]
    set driver_arrival [lindex [replicate::pin_times [replicate::sta_name $data_driver cell]] 0]
    if {$driver_arrival ne ""} {
      set source_arrival $driver_arrival
    }
  }

  set rates {}
  set timed {}
  foreach load $loads {
    lassign $load object type parity x y
    lassign [replicate::pin_times [replicate::sta_name $object $type]] arrival required
    set slack [expr {$required eq "" ? "" : $required - $arrival}]
    lappend timed [list {*}$load $required $slack]
    set reach [replicate::distance $origin [list $x $y]]
    if {$reach >= 100.0 && $arrival ne "" && $clock_to_output ne ""} {
      lappend rates [expr {($arrival - $clock_to_output) / $reach}]
    }
  }
  set rate $replicate::default_rate
  if {[llength $rates]} {
    set rate [lindex [lsort -real $rates] [expr {[llength $rates] / 2}]]
  }

  set tiles [lmap load $timed {expr {[lindex $load 1] eq "block" ? $load : [continue]}}]
  set local [lmap load $timed {expr {[lindex $load 1] ne "block" ? $load : [continue]}}]
  set groups {}
  if {[llength $tiles]} {
    set groups [replicate::split_group $tiles 1]
  }
  set own_first [llength $groups]
  if {[llength $local]} {
    lappend groups {*}[replicate::split_group $local]
  } else {
    set own_first 0
  }

  # The register keeps the group nearest to it, one of its own logic
  # rather than of the tiles where it has one
  set keep $own_first
  set nearest Inf
  for {set index $own_first} {$index < [llength $groups]} {incr index} {
    set reach [replicate::distance $origin [replicate::centroid [lindex $groups $index]]]
    if {$reach < $nearest} {
      set nearest $reach
      set keep $index
    }
  }

  set places {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == $keep} {
      lappend places $origin
      continue
    }
    set center [replicate::centroid $group]
    set worst {}
    set worst_point $center
    foreach load $group {
      set required [lindex $load 5]
      if {$required ne "" && ($worst eq "" || $required < $worst)} {
        set worst $required
        set worst_point [lrange $load 3 4]
      }
    }
    set length [replicate::distance $source $center]
    set along $length
    if {"" ni [list $worst $data_required $source_arrival $clock_to_output]} {
      set along [expr {(($data_required - $source_arrival) - ($worst - $clock_to_output)
                        + $rate * ($length + [replicate::distance $center $worst_point])) / (2.0 * $rate)}]
      set along [expr {min($length, max(0.0, $along))}]
    }
    lappend places [replicate::clear_of_blocks [replicate::walk $source $center $along] $center]
  }

  lappend plans [list $name $inst $groups $keep $places $cells [llength $loads]]
}

# ----------------------------------------------------------------------------
# Clones
# ----------------------------------------------------------------------------

proc replicate::add_stage {master input loads name point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master [replicate::unique_name $name]]
  replicate::place_at $inst $point
  set net [odb::dbNet_create $block [replicate::unique_name "${name}_out"]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  return $net
}

# Each copy drives only a buffer and an inverter beside it, one for each
# polarity of its loads. Its QN is weak (x1), and the resizer cannot size
# the flop because SDF* are dont_use.
set default_inverter [$db findMaster INVx4_ASAP7_75t_R]
set default_buffer   [$db findMaster BUFx4f_ASAP7_75t_R]

set table  {}
set clones {}
set repair {}
foreach plan $plans {
  lassign $plan name inst groups keep places cells before
  set output_net [[replicate::register_output $inst] getNet]
  if {![regexp {^(.*?)(\$_[A-Za-z0-9_]+)$} $name -> stem suffix]} {
    set stem   $name
    set suffix ""
  }

  set inverter_master $default_inverter
  set buffer_master   $default_buffer
  foreach cell [lreverse $cells] {
    set kind [replicate::cell_kind $cell]
    if {$kind eq "inverter"} {
      set inverter_master [$cell getMaster]
    } elseif {$kind eq "buffer"} {
      set buffer_master [$cell getMaster]
    }
  }

  # Old tree off
  foreach group $groups {
    foreach load $group {
      [lindex $load 0] disconnect
    }
  }
  set old_nets {}
  foreach cell $cells {
    lappend old_nets [[replicate::output_pin $cell] getNet]
    odb::dbInst_destroy $cell
  }
  foreach net $old_nets {
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  lappend repair [[[$inst findITerm D] getNet] getName]

  set counts  {}
  set replica 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == $keep} {
      set driver     $inst
      set driver_net $output_net
      set label      $stem
    } else {
      incr replica
      set label  "${stem}_rep$replica"
      set driver [odb::dbInst_create $block [$inst getMaster] [replicate::unique_name "$label$suffix"]]
      $driver setOrient [$inst getOrient]
      replicate::place_at $driver [lindex $places $index]
      foreach pin {D CLK SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          [$driver findITerm $pin] connect [$iterm getNet]
        }
      }
      if {[$inst findITerm SE] ne "NULL"} {
        lappend repair [[[$inst findITerm SE] getNet] getName]
      }

      # Serial input tied like the original's, with a tie cell of its own.
      # The place stage erases TIELO_CELL_AND_PORT, so the cell is taken
      # from the original.
      set serial [$inst findITerm SI]
      if {$serial ne "NULL"} {
        set tie_driver [replicate::output_pin_of_net [$serial getNet]]
        if {$tie_driver eq "NULL" || [llength [lmap iterm [[$tie_driver getInst] getITerms] {
              expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
          utl::error FLW 945 "Serial input of $name is not tied, so it cannot be cloned before the scan stitch."
        }
        set tie [odb::dbInst_create $block [[$tie_driver getInst] getMaster] [replicate::unique_name "${label}_tie"]]
        replicate::place_at $tie [lindex $places $index]
        set tie_net [odb::dbNet_create $block [replicate::unique_name "${label}_si"]]
        [$tie findITerm [[$tie_driver getMTerm] getName]] connect $tie_net
        [$driver findITerm SI] connect $tie_net
      }

      set driver_net [odb::dbNet_create $block [replicate::unique_name "${label}_qn"]]
      [replicate::register_output $driver] connect $driver_net
      lappend clones $driver
    }
    lappend repair [$driver_net getName]

    set inverted [lmap load $group {expr {[lindex $load 2] ? $load : [continue]}}]
    set direct   [lmap load $group {expr {[lindex $load 2] ? [continue] : $load}}]
    if {[llength $direct]} {
      lappend repair [[replicate::add_stage $buffer_master $driver_net $direct "${label}_buf" [replicate::inst_um $driver]] getName]
    }
    if {[llength $inverted]} {
      lappend repair [[replicate::add_stage $inverter_master $driver_net $inverted "${label}_inv" [replicate::inst_um $driver]] getName]
    }

    if {$index == $keep} {
      set counts [linsert $counts 0 [llength $group]]
    } else {
      lappend counts [llength $group]
    }
  }
  lappend table [list [string map {\\ ""} $name] $before $replica $counts]
}

# ----------------------------------------------------------------------------
# Buffering of the new wires
# ----------------------------------------------------------------------------

# The tiles' Liberty pins carry no slew limit, so repair_design leaves a
# long wire to a tile unbuffered and its slew unseen. Every net that the
# cloning made or stretched is repaired here for wire length as well, with
# the per-net form of repair_design, which has no net option of its own.
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
set max_length   [rsz::find_max_wire_length]
set messages     {34 36 37 39 55}
foreach id $messages {
  suppress_message RSZ $id
}
foreach net [lsort -unique $repair] {
  set timing_net [sta::find_net $net]
  if {$timing_net eq "NULL" || $timing_net eq ""} {
    utl::error FLW 944 "Net $net is missing from the timing graph."
  }
  rsz::repair_net_cmd $timing_net $max_length 0 0
}
foreach id $messages {
  unsuppress_message RSZ $id
}
utl::info FLW 943 "Inserted [expr {[llength [$block getInsts]] - $cells_before}] buffers on [llength [lsort -unique $repair]] nets of the clones."

# ----------------------------------------------------------------------------
# Report and check
# ----------------------------------------------------------------------------

puts [format "%-52s %6s %6s  %s" register loads clones "loads per register, original first"]
foreach row $table {
  lassign $row name before added counts
  puts [format "%-52s %6d %6d  %s" $name $before $added [join $counts " "]]
}

set over {}
foreach inst [concat $loop_registers $clones] {
  set count [replicate::load_count $inst]
  if {$count > $load_limit} {
    lappend over "[$inst getName] ($count)"
  }
}
if {[llength $over]} {
  utl::error FLW 941 "Loop registers over $load_limit loads: [join $over {, }]."
}

estimate_parasitics -placement
utl::info FLW 942 "Added [llength $clones] register clones in [expr {([clock milliseconds] - $start) / 1000}] s."
