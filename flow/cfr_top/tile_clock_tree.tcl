# ============================================================================
# tile_clock_tree.tcl : procedures of the tile and port clock trees
# ============================================================================

# Shared by the stage that builds the distributions after the register
# tree, the stage that balances them on global-route parasitics and the
# routed ECO. Every instance of the tile distribution is named tile_clock_*,
# and every one of the port registers' distribution port_clock_*.

namespace eval tile_clock {
  variable node_master  BUFx12f_ASAP7_75t_L
  variable leaf_master  BUFx8_ASAP7_75t_L
  variable pad_masters  {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  variable leaf_masters {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  # A port leaf drives up to 40 registers: BUFx4 and BUFx5 leaves there gave
  # 60 to 70 ps of clock slew at TT in run top-f3, against 60 ps
  variable port_leaf_masters {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  # A BUFx8 leaf with 34 registers gave 70 ps of clock slew at TT in runs
  # top-f4 and top-f5, against 60, so each size takes a bounded number of
  # registers, in proportion to its drive with some margin
  variable port_leaf_loads {BUFx8_ASAP7_75t_L 24 BUFx10_ASAP7_75t_L 30 BUFx12f_ASAP7_75t_L 36}
  variable ndr          tile_clock_spaced
  variable far_sink_count 0
}

# Insertion delay of the tile in one of its Liberty views
proc tile_clock::insertion {lib_file} {
  set view [open $lib_file]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 930 "No max_clock_tree_path in $lib_file."
  }
  return $value
}

proc tile_clock::arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq ""} {
    utl::error FLW 931 "No clock arrival at $pin."
  }
  return $value
}

# Mean clock arrival at the top's own registers, the reference of the tiles
proc tile_clock::register_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set total [expr {$total + [arrival [$inst getName]/CLK]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 935 "No clocked register found."
  }
  return [expr {$total / $count}]
}

proc tile_clock::tiles {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cfr_tile"} {
      lappend result $inst
    }
  }
  return $result
}

# One buffer at a location, driving a new clock net with the spaced rule
proc tile_clock::add_buffer {master name input x y {wide 1}} {
  variable ndr
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  if {$wide} {
    # Double spacing for the long nets. Double width as well put wide M5
    # wires on them, which broke the kit's rectangle-only rule where they
    # bend (6 violations left after detailed routing, run top-h1).
    if {[$block findNonDefaultRule $ndr] eq "NULL"} {
      create_ndr -name $ndr -spacing {*2}
    }
    $output setNonDefaultRule [$block findNonDefaultRule $ndr]
  }
  return $inst
}

# A buffer put in front of an input pin, at the same place as its cell
proc tile_clock::insert_before {iterm master name} {
  set inst  [$iterm getInst]
  set input [$iterm getNet]
  lassign [$inst getLocation] x y
  set buffer [add_buffer $master $name $input $x $y 0]
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  return $buffer
}

# Takes out one buffer, joining its input net to its loads
proc tile_clock::remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {$iterm ne [$inst findITerm Y]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc tile_clock::instances {pattern} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend result $inst
    }
  }
  return [lsort -dictionary -command tile_clock::compare_names $result]
}

proc tile_clock::compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Offsets of every tile pin from its target, as a dict of pin name to ps
proc tile_clock::offsets {target} {
  set result {}
  foreach tile [tiles] {
    set name [$tile getName]/clk
    dict set result $name [expr {[arrival $name] - $target}]
  }
  return $result
}

proc tile_clock::report {target stem} {
  set offsets [offsets $target]
  set low  1e9
  set high -1e9
  dict for {name offset} $offsets {
    utl::info FLW 936 [format "%s %s at %.1f ps, %+.1f ps from its target." $stem $name [expr {$offset + $target}] $offset]
    set low  [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  utl::info FLW 937 [format "%s: tile pins %+.1f to %+.1f ps from the target of %.1f ps." $stem $low $high $target]
  return $offsets
}

# Every edit of the distribution goes through this procedure, so that the
# stage that runs it can route the changed nets and renew the parasitics.
# The hooks are command prefixes of that stage.
namespace eval tile_clock {
  variable begin_edit {}
  variable end_edit   {}
}

proc tile_clock::edit {script} {
  variable begin_edit
  variable end_edit
  if {$begin_edit ne ""} {
    {*}$begin_edit
  }
  uplevel 1 $script
  if {$end_edit ne ""} {
    {*}$end_edit
  }
}

proc tile_clock::mean_offset {target} {
  set offsets [dict values [offsets $target]]
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# Sets the common delay between the feed and the root of a distribution
# (instances PREFIX_root and PREFIX_pad_*). Pad stages are added while the
# mean sink is early by more than the tolerance, each of the candidate cells
# tried in turn and the one that leaves the mean nearest the target kept.
# Stages are removed while the mean is late. The offset command gives the
# mean sink's offset from its target in ps.
proc tile_clock::set_pad {prefix tolerance offset_command} {
  variable pad_masters
  set root [lindex [instances ${prefix}_root] 0]
  if {$root eq ""} {
    utl::error FLW 938 "No ${prefix}_root found."
  }
  for {set round 0} {$round < 24} {incr round} {
    set mean [{*}$offset_command]
    set pads [instances ${prefix}_pad_*]
    if {$mean > $tolerance && [llength $pads] > 0} {
      edit {remove_buffer [lindex $pads end]}
      continue
    }
    if {$mean >= -$tolerance} break
    set name ${prefix}_pad_[llength $pads]
    edit {set pad [insert_before [$root findITerm A] [lindex $pad_masters 0] $name]}
    set best_master ""
    set best_offset $mean
    foreach master $pad_masters {
      if {[[$pad getMaster] getName] ne $master} {
        edit {$pad swapMaster [[ord::get_db] findMaster $master]}
      }
      set offset [{*}$offset_command]
      if {abs($offset) < abs($best_offset)} {
        set best_master $master
        set best_offset $offset
      }
    }
    if {$best_master eq ""} {
      edit {remove_buffer $pad}
      break
    }
    if {[[$pad getMaster] getName] ne $best_master} {
      edit {$pad swapMaster [[ord::get_db] findMaster $best_master]}
    }
  }
  set pads [instances ${prefix}_pad_*]
  set masters {}
  foreach pad $pads {
    lappend masters [[$pad getMaster] getName]
  }
  utl::info FLW 939 [format "%s: common pad of %d stages (%s), mean sink %+.1f ps from its target." \
    $prefix [llength $pads] [join $masters " "] [{*}$offset_command]]
}

# Trims each pin by the size of its leaf driver. Every candidate size is
# tried on all leaves at once, and each leaf keeps the size that brings its
# pin nearest the target.
proc tile_clock::size_leaves {target} {
  variable leaf_masters
  set leaves {}
  foreach tile [tiles] {
    dict set leaves [$tile getName]/clk [lindex [instances tile_clock_leaf_[tile_lane $tile]] 0]
  }
  set best {}
  foreach master $leaf_masters {
    edit {
      dict for {pin leaf} $leaves {
        $leaf swapMaster [[ord::get_db] findMaster $master]
      }
    }
    dict for {pin leaf} $leaves {
      set offset [expr {abs([arrival $pin] - $target)}]
      if {![dict exists $best $pin] || $offset < [lindex [dict get $best $pin] 1]} {
        dict set best $pin [list $master $offset]
      }
    }
  }
  edit {
    dict for {pin leaf} $leaves {
      $leaf swapMaster [[ord::get_db] findMaster [lindex [dict get $best $pin] 0]]
    }
  }
}

proc tile_clock::tile_lane {tile} {
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$tile getName] -> lane]} {
    utl::error FLW 940 "No lane index in the name [$tile getName]."
  }
  return $lane
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that an input port reaches through single-output gates (port
# buffers, reset gating), and the register that drives an output port
proc tile_clock::registers_from {net depth} {
  set found {}
  if {$depth > 12} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_from [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc tile_clock::register_to {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth > 12} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [register_to [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return {}
}

# Registers on the functional data ports
proc tile_clock::port_registers {patterns} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] eq "NULL"} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend registers {*}[registers_from [$bterm getNet] 0]
    } else {
      lappend registers {*}[register_to [$bterm getNet] 0]
    }
  }
  return [lsort -unique $registers]
}

# Registers clocked by the leaves of the port distribution, or of one band
proc tile_clock::port_sinks {{band *}} {
  set sinks {}
  foreach leaf [instances port_clock_${band}_leaf_*] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$iterm getInst]
      }
    }
  }
  return $sinks
}

# Mean arrival of a set of registers
proc tile_clock::mean_arrival {registers} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [arrival [$inst getName]/CLK]}]
  }
  return [expr {$total / [llength $registers]}]
}

# Offset of one band's port registers from the mean of all registers
proc tile_clock::port_offset {band} {
  return [expr {[mean_arrival [port_sinks $band]] - [register_mean]}]
}

# Spread of the port registers around the mean of all registers
proc tile_clock::report_ports {stem} {
  set mean [register_mean]
  set low  1e9
  set high -1e9
  foreach inst [port_sinks] {
    set offset [expr {[arrival [$inst getName]/CLK] - $mean}]
    set low  [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  utl::info FLW 951 [format "%s: port registers %+.1f to %+.1f ps from the mean of %.1f ps." $stem $low $high $mean]
}

# Trims each leaf of the port distribution by its size, each candidate
# tried on all leaves at once, keeping for each leaf the size that brings
# its registers' mean nearest the mean of all registers
proc tile_clock::size_port_leaves {} {
  variable port_leaf_masters
  variable port_leaf_loads
  set leaves [instances port_clock_*_leaf_*]
  set largest [lindex $port_leaf_masters end]
  set best {}
  foreach master $port_leaf_masters {
    edit {
      foreach leaf $leaves {
        $leaf swapMaster [[ord::get_db] findMaster $master]
      }
    }
    set mean [register_mean]
    foreach leaf $leaves {
      set registers {}
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers [$iterm getInst]
        }
      }
      if {[llength $registers] > [dict get $port_leaf_loads $master] && $master ne $largest} continue
      set offset [expr {abs([mean_arrival $registers] - $mean)}]
      set name [$leaf getName]
      if {![dict exists $best $name] || $offset < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $master $offset]
      }
    }
  }
  edit {
    foreach leaf $leaves {
      $leaf swapMaster [[ord::get_db] findMaster [lindex [dict get $best [$leaf getName]] 0]]
    }
  }
}

# Registers farther than limit um from their leaf driver move to the
# nearest of the given leaf nets, where that driver is 10 um nearer. The
# nets must hang at the same depth under the same gate, so that a moved
# register keeps its stage count.
proc tile_clock::reassign_far_sinks {nets limit} {
  variable far_sink_count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set drivers {}
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    lappend drivers [list $net $x $y]
  }
  set moved 0
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance <= $limit} continue
      set best_net NULL
      set best $distance
      foreach entry $drivers {
        lassign $entry other other_x other_y
        set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
        if {$other_distance < $best} {
          set best $other_distance
          set best_net $other
        }
      }
      if {$best_net ne "NULL" && $best <= $distance - 10.0} {
        $iterm disconnect
        $iterm connect $best_net
        incr moved
        utl::info FLW 916 [format "%s moved from %s (%.1f um) to %s (%.1f um)." [[$iterm getInst] getName] \
          [$net getName] $distance [$best_net getName] $best]
        continue
      }

      # No leaf near: one of its own beside the register, fed from the net
      # that feeds its leaf, so that it keeps its stage count. Each script
      # that sources this file restarts the count, so the names that an
      # earlier call of the same session took are skipped.
      set parent [[[$net getFirstOutput] getInst] findITerm A]
      set name far_sink_[incr far_sink_count]
      while {[[ord::get_db_block] findInst $name] ne "NULL"} {
        set name far_sink_[incr far_sink_count]
      }
      set buffer [add_buffer BUFx4_ASAP7_75t_L $name [$parent getNet] $x $y 0]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
      incr moved
      utl::info FLW 919 [format "%s, %.1f um from %s and with no leaf near, moved behind %s." \
        [[$iterm getInst] getName] $distance [$net getName] $name]
    }
  }
  return $moved
}
