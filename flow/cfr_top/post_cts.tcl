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

# The tree builder hangs a few registers on nets of its upper levels, beside
# the buffers of the next level: wrap_loaded read 243 ps of clock slew at TT
# on such a net in run top-f3, against 60 ps. Each such net gets a leaf
# buffer of its own at its registers.
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]
set upper_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match BUF* [$master getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr branches
      }
    }
  }
  if {$branches == 0 || [llength $registers] == 0} continue
  set x 0.0
  set y 0.0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $registers]
  set buffer [tile_clock::add_buffer BUFx4_ASAP7_75t_L clock_sink_$upper_sinks $net \
    [expr {$x / $count}] [expr {$y / $count}] 0]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  utl::info FLW 915 "$count registers on [$net getName], beside $branches tree buffers, moved behind [$buffer getName]."
  incr upper_sinks
}

# Clock arrivals exist only with the tree's propagated clocks
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
uplevel #0 [list source $::env(REPO_ROOT)/flow/cfr_top/port_clocks.tcl]
uplevel #0 [list source $::env(REPO_ROOT)/flow/cfr_top/tile_clocks.tcl]

source $::env(REPO_ROOT)/flow/common/post_cts.tcl
