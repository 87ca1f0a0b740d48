# ============================================================================
# reset_clock.tcl : an earlier clock for the core reset synchronizer's output
# ============================================================================

# The synchronized core reset leaves one register, the second stage of
# u_core_reset_sync by the rst_n pin in the north-west corner, and reaches
# the rst_n pins of all 16 tiles, whose views (R13 netlist) ask for it
# 399 ps before their clock at SS. At global route of run top-f10
# (65e8e43), that register was clocked at 563 ps, 100 ps after the mean of
# the top's registers, and its reset reached tile 8 at 1,019 ps: the 16
# tile pins missed setup by 41 to 124 ps, and repair mended none of them.
# In run top-f9 the routed sign-off still read -18.8 ps on that pin.
#
# The register is given a clock of its own, taken from an ungated net of
# the register tree near it whose arrival lies about RESET_CLOCK_ADVANCE ps
# before its own. Its D comes from the first stage beside it, which keeps
# its clock, so that step gains hold margin and loses setup (789 ps to
# spare at global route of top-f10). Hold from it to the registers that
# the reset reaches shrinks by the advance; the hold repair that follows
# sees it, and the stage reports the slack before and after.

source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]

namespace eval reset_clock {
  # Instance pattern of the register, and how far the tap may lie from it
  variable pattern {u_core_reset_sync.second_stage*}
  variable reach_um 60.0
  # Delay of the new buffer stage, added to a candidate net's arrival
  variable stage_ps 20.0
}

proc reset_clock::root_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc reset_clock::advance {advance_ps} {
  variable pattern
  variable reach_um
  variable stage_ps
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    utl::error FLW 955 "Expected one register matching $pattern, found [llength $registers]."
  }
  set register [lindex $registers 0]
  set name [$register getName]
  set clock_pin [$register findITerm CLK]
  set own_net [$clock_pin getNet]
  set root [root_of $own_net]
  set before [tile_clock::arrival $name/CLK]
  set setup_before [get_property [get_pins $name/QN] slack_max]
  set hold_before  [get_property [get_pins $name/QN] slack_min]
  set target [expr {$before - $advance_ps}]
  lassign [$clock_pin getAvgXY] found x y
  set limit [expr {$reach_um * [$block getDbUnitsPerMicron]}]

  # Candidates: buffered nets under the same ungated root, outside the
  # balanced tile and port distributions
  set best_net NULL
  set best_error 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $own_net} continue
    if {[string match tile_clock_* [$net getName]] || [string match port_clock_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    if {[string match tile_clock_* [$driver_inst getName]] || [string match port_clock_* [$driver_inst getName]]} continue
    if {[root_of $net] ne $root} continue
    lassign [$driver getAvgXY] found dx dy
    if {abs($dx - $x) + abs($dy - $y) > $limit} continue
    set arrival [tile_clock::arrival [$driver_inst getName]/[[$driver getMTerm] getName]]
    set error [expr {abs($arrival + $stage_ps - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
      set best_arrival $arrival
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 956 "No ungated clock net within $reach_um um of $name."
  }
  lassign [$register getLocation] rx ry
  set buffer [tile_clock::add_buffer BUFx4_ASAP7_75t_L reset_clock_0 $best_net $rx $ry 0]
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm Y] getNet]
  estimate_parasitics -placement
  set after [tile_clock::arrival $name/CLK]
  utl::info FLW 957 [format "%s clocked from %s (arrival %.1f ps) behind %s: clock %.1f to %.1f ps (target %.1f)." \
    $name [$best_net getName] $best_arrival [$buffer getName] $before $after $target]
  utl::info FLW 958 [format "%s output: setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps." \
    $name $setup_before [get_property [get_pins $name/QN] slack_max] \
    $hold_before [get_property [get_pins $name/QN] slack_min]]
}

reset_clock::advance $::env(RESET_CLOCK_ADVANCE)
