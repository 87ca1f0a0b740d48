# ============================================================================
# post_cts.tcl : SRAM, tile and port clocks, then timing repair
# ============================================================================

# Each SRAM clock pin joins the leaf net of the register tree whose driver
# is nearest to it. The leaf must hang on the SRAM's own clock net through
# buffers alone, since a leaf behind a clock gate stops with its enable.
set block [ord::get_db_block]

proc ungated_from {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}
foreach entry $::sram_clock_pins {
  lassign $entry inst root_net
  set pin_x [lindex [[$inst findITerm clk] getAvgXY] 1]
  set pin_y [lindex [[$inst findITerm clk] getAvgXY] 2]
  set best_net  NULL
  set best_dist 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    set leaf 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getSigType] ne "CLOCK"} continue
      if {[[[$load getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {!$leaf || ![ungated_from $net $root_net]} continue
    lassign [$driver_inst getLocation] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set best_net  $net
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 911 "No leaf net of the register tree found for [$inst getName]."
  }
  [$inst findITerm clk] connect $best_net
  utl::info FLW 912 "[$inst getName] clocked from [$best_net getName], [expr {$best_dist / 1000.0}] um from its pin."
}

# Registers of the tree by leaf. The tree builder hangs a few registers on
# nets of its upper levels, beside the buffers of the next level
# (wrap_loaded read 243 ps of clock slew at TT on such a net in run top-f3),
# and clusters a few with a far leaf (u_nco.phase[5]_rep1, 49 um from its
# leaf driver and 146 ps of slew at TT in run top-f7). Both move to the
# nearest leaf under the same gate. Registers on an upper net with no such
# leaf within 30 um get a leaf buffer of their own.
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]

proc gate_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set leaves {}
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr branches
      }
    }
  }
  if {[llength $registers] == 0} continue
  if {$branches == 0} {
    dict lappend leaves [gate_root $net] $net
  } else {
    lappend upper [list $net $registers]
  }
}

set upper_sinks 0
foreach entry $upper {
  lassign $entry net registers
  set root [gate_root $net]
  set orphans {}
  foreach iterm $registers {
    if {![dict exists $leaves $root]} {
      lappend orphans $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best_net NULL
    set best 1e30
    foreach leaf [dict get $leaves $root] {
      lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best} {
        set best $distance
        set best_net $leaf
      }
    }
    if {$best > 30.0 * [$block getDbUnitsPerMicron]} {
      lappend orphans $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best_net
    utl::info FLW 917 [format "%s moved from upper net %s to leaf %s, %.1f um away." \
      [[$iterm getInst] getName] [$net getName] [$best_net getName] [expr {$best / 1000.0}]]
  }
  foreach iterm $orphans {
    lassign [[$iterm getInst] getLocation] x y
    set buffer [tile_clock::add_buffer BUFx4_ASAP7_75t_L clock_sink_$upper_sinks $net $x $y 0]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    utl::info FLW 915 "[[$iterm getInst] getName] on [$net getName], with no leaf under the same gate within 30 um, moved behind [$buffer getName]."
    incr upper_sinks
  }
}

set far_sinks 0
dict for {root nets} $leaves {
  incr far_sinks [tile_clock::reassign_far_sinks $nets 30.0]
}
utl::info FLW 918 "$far_sinks registers moved to a nearer leaf of the tree."

# Clock arrivals exist only with the tree's propagated clocks
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
uplevel #0 [list source $::env(REPO_ROOT)/flow/cfr_top/port_clocks.tcl]
uplevel #0 [list source $::env(REPO_ROOT)/flow/cfr_top/tile_clocks.tcl]
uplevel #0 [list source $::env(REPO_ROOT)/flow/cfr_top/reset_clock.tcl]

source $::env(REPO_ROOT)/flow/common/post_cts.tcl
