# ============================================================================
# scan_stitch.tcl : stitches the scan chains by placement
# ============================================================================

# SCAN_CHAINS gives the chains of each clock as CLOCK:COUNT pairs. The ports
# scan_in[N] and scan_out[N] are taken in that order from SCAN_PORT_OFFSET on,
# and no other scan port is touched.
set chain_spec  [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "clk:2"}]
set port_offset [expr {[info exists ::env(SCAN_PORT_OFFSET)] ? $::env(SCAN_PORT_OFFSET) : 0}]
set max_length  [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 500}]
set first_stage_pattern {*first_stage*}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Port or pin name at the root of a clock net, through buffers, inverters and
# clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a tie, buffer or inverter that drives nothing, and then whatever
# drove it alone
proc scan_sweep {inst} {
  set removed 0
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue

    set used 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set used 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    if {$used} continue

    odb::dbInst_destroy $inst
    incr removed
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    foreach net $inputs {
      if {[llength [$net getBTerms]] > 0} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pending [$iterm getInst]
        }
      }
    }
  }
  return $removed
}

# Whether a net carries a constant from a tie, through buffers and inverters
proc scan_constant {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return 0
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Splits units of flops into groups of nearly equal flop counts, cutting
# the longer side of their bounding box each time
proc scan_groups {units points count} {
  if {$count == 1} {
    return [list $units]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]

  set keyed {}
  set total 0
  foreach unit $units point $points {
    lappend keyed [list [lindex $point $axis] $unit $point]
    incr total [llength $unit]
  }
  set first_count [expr {$count / 2}]
  set target [expr {($total * $first_count + $count / 2) / $count}]
  set taken 0
  set sides {{} {} {} {}}
  foreach entry [lsort -integer -index 0 $keyed] {
    lassign $entry key unit point
    set side [expr {$taken < $target ? 0 : 2}]
    lset sides $side [concat [lindex $sides $side] [list $unit]]
    lset sides [expr {$side + 1}] [concat [lindex $sides [expr {$side + 1}]] [list $point]]
    incr taken [llength $unit]
  }
  return [concat [scan_groups [lindex $sides 0] [lindex $sides 1] $first_count] \
                 [scan_groups [lindex $sides 2] [lindex $sides 3] [expr {$count - $first_count}]]]
}

# Shortest open path from start to end through every point: nearest
# neighbour first, then 2-opt moves until none shortens it
proc scan_path {points start end} {
  set count [llength $points]
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  lappend xs [lindex $end 0]
  lappend ys [lindex $end 1]

  # Nearest neighbour
  set left {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend left $i
  }
  set path {0}
  set x [lindex $xs 0]
  set y [lindex $ys 0]
  while {[llength $left] > 0} {
    set best_position 0
    set best_distance inf
    set position 0
    foreach i $left {
      set distance [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_position $position
      }
      incr position
    }
    set i [lindex $left $best_position]
    set left [lreplace $left $best_position $best_position]
    lappend path $i
    set x [lindex $xs $i]
    set y [lindex $ys $i]
  }
  lappend path [expr {$count + 1}]

  # 2-opt with both ends held
  set px {}
  set py {}
  foreach i $path {
    lappend px [lindex $xs $i]
    lappend py [lindex $ys $i]
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set ax [lindex $px [expr {$i - 1}]]
      set ay [lindex $py [expr {$i - 1}]]
      set bx [lindex $px $i]
      set by [lindex $py $i]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set cx [lindex $px $j]
        set cy [lindex $py $j]
        set dx [lindex $px [expr {$j + 1}]]
        set dy [lindex $py [expr {$j + 1}]]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) \
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set px [lreplace $px $i $j {*}[lreverse [lrange $px $i $j]]]
          set py [lreplace $py $i $j {*}[lreverse [lrange $py $i $j]]]
          set bx [lindex $px $i]
          set by [lindex $py $i]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  set order {}
  foreach i [lrange $path 1 end-1] {
    lappend order [expr {$i - 1}]
  }
  return $order
}

# Net of a port, created where the RTL leaves the port unconnected
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 924 "Design has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set clock_roots [dict create]
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[$master findMTerm SI] eq "NULL"} {
    utl::error FLW 920 "Flop [$inst getName] ([$master getName]) is no scan flop."
  }

  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 921 "Scan flop [$inst getName] has no clock."
  }
  if {![dict exists $clock_roots [$clock_net getName]]} {
    dict set clock_roots [$clock_net getName] [scan_clock_root $clock_net]
  }
  set clock [dict get $clock_roots [$clock_net getName]]
  if {$clock eq ""} {
    utl::error FLW 921 "Clock of scan flop [$inst getName] does not trace back to a port."
  }
  dict lappend flops_by_clock $clock $inst
}

set chain_clocks {}
foreach entry $chain_spec {
  lassign [split $entry :] clock count
  lappend chain_clocks $clock
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 922 "SCAN_CHAINS names clock $clock, which clocks no scan flop."
  }
}
dict for {clock flops} $flops_by_clock {
  if {$clock ni $chain_clocks} {
    utl::error FLW 922 "[llength $flops] scan flops on clock $clock have no chain in SCAN_CHAINS."
  }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A first stage is followed in its chain by the second stage it drives, so
# that no chain ends on it and its output reaches only its own second stage.
set second_stage_of [dict create]
foreach inst [$block getInsts] {
  if {![string match $first_stage_pattern [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || $load eq $inst} continue
      if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] findMTerm SI] ne "NULL"} {
        dict set second_stage_of [$inst getName] $load
        set next "NULL"
        break
      }
      set outputs {}
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs] == 1 && [llength [$net getITerms]] == 2} {
        set next [[lindex $outputs 0] getNet]
      }
    }
    set net $next
  }
  if {![dict exists $second_stage_of [$inst getName]]} {
    utl::error FLW 923 "No second stage found for synchronizer flop [$inst getName]."
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The placement stage keeps HOLD_BUF_CELL from the platform, but not the
# synthesis buffer MIN_BUF_CELL_AND_PORTS.
set buffer_cell [expr {[info exists ::env(SCAN_BUFFER_CELL)] ? $::env(SCAN_BUFFER_CELL) : $::env(HOLD_BUF_CELL)}]
set buffer_master [$db findMaster $buffer_cell]
if {$buffer_master eq "NULL"} {
  utl::error FLW 924 "No buffer cell $buffer_cell."
}
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[$mterm getIoType] eq "INPUT"} {
    set buffer_input [$mterm getName]
  } else {
    set buffer_output [$mterm getName]
  }
}
set core [$block getCoreArea]

set seconds {}
dict for {first second} $second_stage_of {
  lappend seconds [$second getName]
}

set chain_index  $port_offset
set dead_drivers {}
set total_wire   0.0
set total_flops  0
set removed      0
set report_lines {}
foreach entry $chain_spec {
  lassign [split $entry :] clock chain_count
  set flops [dict get $flops_by_clock $clock]

  # Units of one flop, or of a synchronizer's two stages
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {$name in $seconds} continue
    if {[dict exists $second_stage_of $name]} {
      lappend units [list $inst [dict get $second_stage_of $name]]
    } else {
      lappend units [list $inst]
    }
  }

  # Ports of this clock's chains, in order along their edge
  set ports {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$chain_index + $chain}]
    set in_bterm  [$block findBTerm "scan_in\[$index\]"]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      utl::error FLW 924 "Design has no scan_in\[$index\] or scan_out\[$index\]."
    }
    lappend ports [list $index [scan_center $in_bterm] [scan_center $out_bterm]]
  }
  set xs {}
  set ys {}
  foreach port $ports {
    foreach point [lrange $port 1 2] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]

  set keyed_ports {}
  foreach port $ports {
    set key [expr {([lindex $port 1 $axis] + [lindex $port 2 $axis]) / 2}]
    lappend keyed_ports [list $key $port]
  }
  set ports {}
  foreach keyed [lsort -integer -index 0 $keyed_ports] {
    lappend ports [lindex $keyed 1]
  }

  set flop_count [llength $flops]
  if {$flop_count > $chain_count * $max_length} {
    utl::error FLW 925 "$flop_count flops on $clock need more than $chain_count chains of $max_length."
  }

  # Groups of flops, taken by the ports in order along their edge
  set points {}
  foreach unit $units {
    lappend points [scan_center [lindex $unit 0]]
  }
  set keyed_groups {}
  foreach group [scan_groups $units $points $chain_count] {
    set sum 0
    foreach unit $group {
      incr sum [lindex [scan_center [lindex $unit 0]] $axis]
    }
    lappend keyed_groups [list [expr {$sum / max(1, [llength $group])}] $group]
  }
  set groups {}
  foreach keyed [lsort -integer -index 0 $keyed_groups] {
    lappend groups [lindex $keyed 1]
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $ports $chain] index in_point out_point
    set group [lindex $groups $chain]

    # Order from scan_in to scan_out
    set points {}
    foreach unit $group {
      lappend points [scan_center [lindex $unit 0]]
    }
    set order [scan_path $points $in_point $out_point]
    set chain_flops {}
    foreach i $order {
      lappend chain_flops {*}[lindex $group $i]
    }
    set length [llength $chain_flops]
    if {$length == 0} {
      utl::error FLW 925 "Chain $index on $clock has no flops."
    }
    if {$length > $max_length} {
      utl::error FLW 925 "Chain $index on $clock holds $length flops, more than $max_length."
    }
    if {[string match $first_stage_pattern [[lindex $chain_flops end] getName]]} {
      utl::error FLW 926 "Chain $index ends on synchronizer flop [[lindex $chain_flops end] getName]."
    }

    # Serial connections. The chain inverts at every flop, because the
    # serial output is QN.
    set previous_net [scan_port_net $block "scan_in\[$index\]"]
    if {[llength [$previous_net getITerms]] > 0} {
      utl::error FLW 927 "scan_in\[$index\] already drives cells."
    }
    set wire 0
    set previous_point $in_point
    foreach inst $chain_flops {
      set si [$inst findITerm SI]
      set tie_net [$si getNet]
      if {$tie_net ne "NULL"} {
        if {![scan_constant $tie_net]} {
          utl::error FLW 927 "Scan flop [$inst getName] has its serial input connected already."
        }
        $si disconnect
        foreach iterm [$tie_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend dead_drivers [[$iterm getInst] getName]
          }
        }
      }
      $si connect $previous_net

      set qn [$inst findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain_${index}_[incr net_serial($index)]"]
        $qn connect $previous_net
      }
      set point [scan_center $inst]
      incr wire [expr {abs([lindex $point 0] - [lindex $previous_point 0]) \
                     + abs([lindex $point 1] - [lindex $previous_point 1])}]
      set previous_point $point
    }
    incr wire [expr {abs([lindex $out_point 0] - [lindex $previous_point 0]) \
                   + abs([lindex $out_point 1] - [lindex $previous_point 1])}]

    # Output buffer by the port, in place of the RTL's tie
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_bterm getNet]
    if {$out_net ne "NULL"} {
      if {![scan_constant $out_net]} {
        utl::error FLW 927 "scan_out\[$index\] carries no constant from the RTL's tie."
      }
      $out_bterm disconnect
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend dead_drivers [[$iterm getInst] getName]
        }
      }
      if {[llength [$out_net getBTerms]] == 0 && [llength [$out_net getITerms]] == 0} {
        odb::dbNet_destroy $out_net
      } else {
        $out_net rename "scan_tie_${index}"
      }
    }
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_${index}"]
    [$buffer findITerm $buffer_input] connect $previous_net
    [$buffer findITerm $buffer_output] connect $out_net
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [lindex $out_point 0]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [lindex $out_point 1]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set wire_um [expr {double($wire) / $dbu}]
    set total_wire [expr {$total_wire + $wire_um}]
    incr total_flops $length
    lappend report_lines [format "%-6d %-8s %6d %10.1f  %s  %s" $index $clock $length $wire_um \
                            [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
    utl::info FLW 928 [format "Chain %d on %s: %d flops, %.1f um." $index $clock $length $wire_um]
  }
  incr chain_index $chain_count
}

# ----------------------------------------------------------------------------
# Dead ties and buffers
# ----------------------------------------------------------------------------

foreach name [lsort -unique $dead_drivers] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    incr removed [scan_sweep $inst]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set chain_total [expr {$chain_index - $port_offset}]
utl::info FLW 929 [format "Stitched %d scan flops into %d chains, %.1f um of chain wire, %d tie and buffer cells removed." \
                     $total_flops $chain_total $total_wire $removed]

if {[info exists ::env(REPORTS_DIR)]} {
  set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
  puts $report "# Chains stitched by placement, written by scan_stitch.tcl. The serial"
  puts $report "# output of every flop is QN, so shift data inverts at each stage."
  puts $report [format "%-6s %-8s %6s %10s  %s" port clock flops wire_um "first and last flop"]
  foreach line $report_lines {
    puts $report $line
  }
  puts $report [format "%-6s %-8s %6d %10.1f" total "" $total_flops $total_wire]
  close $report
}
