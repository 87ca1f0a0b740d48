# ============================================================================
# clock_trim.tcl : port-register bands trimmed on the routed database
# ============================================================================

# The port registers' bands are balanced on global-route parasitics
# (tile_clocks_grt.tcl), but the estimate does not see the double spacing of
# their long nets: on the routed database of run top-f3 a feed net of 120 um
# extracted at 10.5 fF against about 20 fF in the estimate, with the same
# resistance. The bands came out 21 to 41 ps off the register mean at SS
# on extracted parasitics, where the estimate had them within 9 ps.
#
# This stage measures them on extracted parasitics of the routed database,
# at SS (the corner of the port-skew limit), and trims each band by the
# threshold voltage of its buffers. The low, regular and super-low flavours
# of a cell share one footprint and one set of pin shapes, so a swap moves
# no cell and no wire, and the routing stays as the router left it. Each
# band's common stages (feed, pad, root) and each level of its nodes are
# swapped one flavour at a time, the swap that brings the band's mean
# nearest the register mean kept first, until none improves it. Each leaf
# then takes the flavour that brings its own registers nearest the mean.
#
# The tile clock pins came out 30 to 46 ps late at SS on the routed
# database of run top-f15, where global-route parasitics had them within
# 2 ps, since the estimate overstates the top's register tree more than the
# spaced tile feed. Each cell of the tile distribution, from the feed to the
# leaves, takes the flavour that brings the mean of the tile pins that it
# drives nearest the aim, after the port bands so that the register mean
# is final. The aim stays 8 ps late at SS, because the top-to-tile paths
# (T9) hold the tiles' lateness as slack: 34.2 ps flat in top-f15 at
# tile 8, which was 32.5 ps late.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]

if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 960 "The trim runs at the slow corner alone, not at $::env(CORNERS)."
}

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Parasitics from the session before (route_extract.tcl). This session must
# not extract, because extraction drops the router's patches from the
# database that it writes. A flavour swap moves no wire, so the parasitics
# stay those of the database.
set spef $::env(RESULTS_DIR)/trim_5_route_slow.spef
if {![file exists $spef]} {
  utl::error FLW 968 "No parasitics of the routed database: $spef."
}
read_spef $spef

namespace eval clock_trim {
  # Flavours from the slowest to the fastest
  variable flavours {R L SL}
  # A port leaf drives up to 40 registers. Leaves that the trim had moved to
  # the regular flavour gave up to 70 ps of clock slew at TT on 19 registers
  # in run top-f4, against the limit of 60, so leaves keep the two faster
  # flavours.
  variable leaf_flavours {L SL}
  variable tolerance 2.0
  variable tile_aim 8.0
}

proc clock_trim::flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {_75t_(L|R|SL)$} $name -> flavour]} {
    utl::error FLW 961 "[$inst getName] is a $name, which has no flavour suffix."
  }
  return $flavour
}

# Moves every cell of a stage one flavour slower (step 1) or faster (-1).
# Returns 0, changing nothing, when any cell has no flavour that way.
proc clock_trim::step {cells direction} {
  variable flavours
  set masters {}
  foreach inst $cells {
    set index [expr {[lsearch $flavours [flavour $inst]] - $direction}]
    if {$index < 0 || $index >= [llength $flavours]} {
      return 0
    }
    set name [regsub {_75t_(L|R|SL)$} [[$inst getMaster] getName] _75t_[lindex $flavours $index]]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      return 0
    }
    lappend masters $inst $master
  }
  foreach {inst master} $masters {
    $inst swapMaster $master
  }
  return 1
}

# Stages of a band whose swaps move all of its registers alike: each
# common cell on its own, and each level of nodes as one
proc clock_trim::band_stages {band} {
  set stages {}
  foreach pattern {feed_* pad_* root} {
    foreach inst [tile_clock::instances port_clock_${band}_$pattern] {
      lappend stages [list $inst]
    }
  }
  set levels {}
  foreach inst [tile_clock::instances port_clock_${band}_node_*] {
    regexp {_node_([01]+)$} [$inst getName] -> path
    dict lappend levels [string length $path] $inst
  }
  foreach level [lsort -integer [dict keys $levels]] {
    lappend stages [dict get $levels $level]
  }
  return $stages
}

proc clock_trim::trim_band {band} {
  variable tolerance
  set stages [band_stages $band]
  set offset [tile_clock::port_offset $band]
  set swaps 0
  while {abs($offset) > $tolerance} {
    set direction [expr {$offset < 0 ? 1 : -1}]
    set best ""
    set best_offset $offset
    foreach stage $stages {
      if {![step $stage $direction]} continue
      set trial [tile_clock::port_offset $band]
      step $stage [expr {-$direction}]
      if {abs($trial) < abs($best_offset) - 0.1} {
        set best $stage
        set best_offset $trial
      }
    }
    if {$best eq ""} break
    step $best $direction
    set offset $best_offset
    incr swaps
  }
  utl::info FLW 962 [format "port_clock_%s: %d stage swaps, band mean %+.1f ps from the register mean." $band $swaps $offset]
}

# Each leaf takes the flavour, of the low and super-low ones, that brings
# its registers nearest the mean, all leaves tried in each flavour at once
proc clock_trim::trim_leaves {} {
  variable leaf_flavours
  set leaves [tile_clock::instances port_clock_*_leaf_*]
  set registers {}
  set original {}
  foreach leaf $leaves {
    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$iterm getInst]
      }
    }
    dict set registers [$leaf getName] $sinks
    dict set original [$leaf getName] [[$leaf getMaster] getName]
  }
  set best {}
  foreach flavour $leaf_flavours {
    foreach leaf $leaves {
      set name [regsub {_75t_(L|R|SL)$} [dict get $original [$leaf getName]] _75t_$flavour]
      $leaf swapMaster [[ord::get_db] findMaster $name]
    }
    set mean [tile_clock::register_mean]
    foreach leaf $leaves {
      set offset [expr {abs([tile_clock::mean_arrival [dict get $registers [$leaf getName]]] - $mean)}]
      if {![dict exists $best [$leaf getName]] || $offset < [lindex [dict get $best [$leaf getName]] 1]} {
        dict set best [$leaf getName] [list [[$leaf getMaster] getName] $offset]
      }
    }
  }
  set changed 0
  foreach leaf $leaves {
    set master [lindex [dict get $best [$leaf getName]] 0]
    $leaf swapMaster [[ord::get_db] findMaster $master]
    if {$master ne [dict get $original [$leaf getName]]} {
      incr changed
    }
  }
  utl::info FLW 963 "$changed of [llength $leaves] port leaves changed flavour."
}

# Tile clock pins that a cell of the tile distribution drives
proc clock_trim::tile_pins_below {cell} {
  set pins {}
  set queue [list $cell]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq "cfr_tile"} {
        lappend pins [$load getName]/[[$iterm getMTerm] getName]
      } elseif {[string match tile_clock_* [$load getName]]} {
        lappend queue $load
      }
    }
  }
  return $pins
}

proc clock_trim::tile_mean {pins target} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [tile_clock::arrival $pin] - $target}]
  }
  return [expr {$total / [llength $pins]}]
}

# Worst setup slack at the tiles' link inputs, through the views
proc clock_trim::link_slack {} {
  set worst ""
  foreach pin [get_pins -hierarchical g_tile*/link_in*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 984 "No timed link_in pin of a tile."
  }
  return $worst
}

proc clock_trim::worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Trunk first, then each level of nodes, the taps and the leaves. A swap
# is kept only if the worst setup slack stays at or above zero (or where it
# was) and the link setup does not fall, since a faster tile clock takes
# from the paths into the tiles. A swap that moves one tile against its
# neighbour can cost the link from tile 7 to tile 8 across the channel,
# which flat timing reads about 5 ps worse than the views: there it fell
# from -5.1 to -9.0 ps when tile 8's leaf alone went faster, in a trial on
# top-f15's final database.
#
# The scan inputs are left out of that slack for this session. The flow's
# merged mode gives them the shift budget at the clk period, so that the
# chains get hold repair, while sign-off bounds them by a max delay in func
# and times them at 100 MHz in shift. With them in, scan_in[15] into tile 7
# (+22 ps before) stopped the same trial 16 ps short of the aim.
proc clock_trim::trim_tiles {target} {
  variable flavours
  variable tile_aim
  set scan_inputs [get_ports scan_in*]
  set_false_path -setup -from $scan_inputs
  set link_floor  [expr {[link_slack] - 0.1}]
  set setup_floor [expr {min([worst_setup], 0.0) - 0.1}]
  set cells {}
  foreach pattern {feed_* root node_? node_?? tap_* leaf_*} {
    lappend cells {*}[tile_clock::instances tile_clock_$pattern]
  }
  set changed 0
  foreach inst $cells {
    set pins [tile_pins_below $inst]
    if {[llength $pins] == 0} {
      utl::error FLW 969 "[$inst getName] drives no tile clock pin."
    }
    set original [[$inst getMaster] getName]
    set best $original
    set best_offset [expr {abs([tile_mean $pins $target] - $tile_aim)}]
    foreach flavour $flavours {
      set name [regsub {_75t_(L|R|SL)$} $original _75t_$flavour]
      set master [[ord::get_db] findMaster $name]
      if {$name eq $original || $master eq "NULL"} continue
      $inst swapMaster $master
      set offset [expr {abs([tile_mean $pins $target] - $tile_aim)}]
      if {$offset < $best_offset - 0.1 && [link_slack] >= $link_floor
          && [worst_setup] >= $setup_floor} {
        set best $name
        set best_offset $offset
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      incr changed
    }
  }
  utl::info FLW 982 [format "%d of %d tile clock cells changed flavour, aim %+.1f ps." $changed [llength $cells] $tile_aim]
  utl::info FLW 983 [format "Tile trim: setup without the scan inputs %.2f ps (at least %.2f), link setup %.2f ps (at least %.2f)." \
    [worst_setup] $setup_floor [link_slack] $link_floor]
  unset_path_exceptions -setup -from $scan_inputs
}

set bands {}
foreach inst [tile_clock::instances port_clock_*_root] {
  regexp {^port_clock_(.+)_root$} [$inst getName] -> band
  lappend bands $band
}
if {[llength $bands] == 0} {
  utl::error FLW 964 "No port_clock_*_root found."
}

set insertion [expr {1.05 * [tile_clock::insertion $::env(TILE_SLOW_LIB)]}]
set target [expr {[tile_clock::register_mean] - $insertion}]
tile_clock::report $target "before trim slow"
tile_clock::report_ports "before trim slow"
foreach band $bands {
  utl::info FLW 965 [format "port_clock_%s before trim: band mean %+.1f ps from the register mean." $band [tile_clock::port_offset $band]]
}

for {set round 0} {$round < 2} {incr round} {
  foreach band $bands {
    clock_trim::trim_band $band
  }
  clock_trim::trim_leaves
}

set target [expr {[tile_clock::register_mean] - $insertion}]
clock_trim::trim_tiles $target
tile_clock::report $target "after trim slow"
tile_clock::report_ports "after trim slow"

# Flavours now in use on the port distribution
set counts {}
foreach inst [tile_clock::instances port_clock_*] {
  dict incr counts [clock_trim::flavour $inst]
}
utl::info FLW 966 "Port distribution flavours: $counts."
set counts {}
foreach inst [tile_clock::instances tile_clock_*] {
  dict incr counts [clock_trim::flavour $inst]
}
utl::info FLW 966 "Tile distribution flavours: $counts."

write_db $::env(RESULTS_DIR)/5_route.odb
