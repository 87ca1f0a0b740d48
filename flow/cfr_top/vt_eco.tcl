# ============================================================================
# vt_eco.tcl : last setup and hold misses mended by cell flavour, after routing
# ============================================================================

# After the port-band trim, the routed top of run top-f3 still missed setup
# at SS by 13.2 ps (the NCO phase replicas into the tiles' bc_phase inputs
# through regular-flavour repeaters) and hold at FF by 11.4 ps (e0_data to
# e1_data), in the project's own timing (run top-v1). The low, regular and
# super-low flavours of a cell share one footprint and one set of pin
# shapes, so a flavour swap moves no cell and no wire.
#
# Setup: for each endpoint below the margin, the data cells of its worst
# path (not its registers, not the clock network) go one flavour faster
# together, and stay so if the endpoint gains and the worst hold is no worse
# than before or above the margin.
# Hold: for each endpoint below the margin, in turn the data cells of its
# worst path one flavour slower, its launching register slower, its
# capturing register faster, and the launching register's port leaf slower
# (while that leaf's registers stay within 40 ps of the mean at SS), each
# kept if the endpoint gains, the hold TNS is no worse and the worst setup
# is no worse than before or above the margin.
#
# The parasitics are those that the trim stage extracted from the same
# routes (route_extract.tcl). The kit has one set of extraction rules, so they
# serve both corners.
#
# VT_ECO_MODE=shift runs the hold part alone in the shift mode of the SDC.
# The flow times one merged mode with scan_mode held at 0, so it never sees
# the reset bypass from rst_n and reg_rst_n, which sign-off times in shift:
# in run top-f4 two endpoints from rst_n missed hold by 7.6 ps at FF there.
# In that mode only paths from the reset ports are mended: first by making
# slower the cells that lie in the reset ports' own cone (reached from no
# register), which carry in the functional mode only the bounded reset wire
# to the synchronizers, then by making the capturing register faster, then
# the path's other data cells slower. The last two change functional paths
# that this mode does not time, so a flow-mode pass runs again after this
# one and mends any setup or hold miss that they made.
set mode [expr {[info exists ::env(VT_ECO_MODE)] ? $::env(VT_ECO_MODE) : "flow"}]
set ::clock_tree_built 1
if {$mode eq "flow"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_route.odb 5_route.sdc
} elseif {$mode eq "shift"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  set ::env(SIGNOFF_MODE) shift
} else {
  utl::error FLW 980 "Unknown VT_ECO_MODE $mode."
}
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]

set spef $::env(RESULTS_DIR)/trim_5_route_slow.spef
if {![file exists $spef]} {
  utl::error FLW 970 "No parasitics from the trim stage: $spef."
}
namespace eval vt_eco {}
proc vt_eco::read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the timing it sees. Read before the parasitics,
# it picked another register than sign-off does: in run top-f5 this
# session read +5.5 ps of shift hold from rst_n where sign-off read -7.8.
# So the parasitics come first, then the SDC, then the parasitics again.
vt_eco::read_parasitics $spef
if {$mode eq "flow"} {
  source $::env(FLOW_SDC_FILE)
} else {
  read_sdc $::env(CONSTRAINTS_SDC)

  # OpenSTA passes no clock edge through an ICG whose test enable is held
  # at 1, so with scan_en held the registers behind the clock gates are
  # untimed here, while sign-off times them (rst_n to u_csr.gear_ki in run
  # top-f5). Left free, scan_en times their D and SI inputs both.
  unset_case_analysis [get_ports scan_en]
}
vt_eco::read_parasitics $spef

# Endpoints below this slack (ps) are mended, so that a few ps of difference
# between this session's timing and sign-off's leave them met
set margin 3.0

namespace eval vt_eco {
  variable faster {R L L SL}
  variable slower {SL L L R}
}

proc vt_eco::slower_master {inst} {
  variable slower
  set name [[$inst getMaster] getName]
  if {![regexp {_75t_(L|R|SL)$} $name -> flavour] || ![dict exists $slower $flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster [regsub {_75t_(L|R|SL)$} $name _75t_[dict get $slower $flavour]]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc vt_eco::faster_master {inst} {
  variable faster
  set name [[$inst getMaster] getName]
  if {![regexp {_75t_(L|R|SL)$} $name -> flavour]} {
    return ""
  }
  if {![dict exists $faster $flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster [regsub {_75t_(L|R|SL)$} $name _75t_[dict get $faster $flavour]]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc vt_eco::slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "" || $value eq "INF"} {
    utl::error FLW 971 "No $side slack at [get_full_name $pin]."
  }
  return $value
}

# Whether an instance lies in the cone of the input ports alone: every
# input of it is driven, through combinational cells, from ports only
proc vt_eco::port_cone {inst {depth 0}} {
  variable cone
  set name [$inst getName]
  if {[info exists cone($name)]} {
    return $cone($name)
  }
  set result 1
  if {$depth > 40} {
    set result 0
  }
  foreach iterm [$inst getITerms] {
    if {!$result} break
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set master [[$driver getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]
          || ![port_cone [$driver getInst] [expr {$depth + 1}]]} {
        set result 0
        break
      }
    }
  }
  set cone($name) $result
  return $result
}

set block [ord::get_db_block]
set swapped 0
set kept_paths 0
set hold_before [sta::worst_slack_cmd min]
utl::info FLW 972 [format "Before: setup %.1f ps, hold %.1f ps." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {$hold_before * 1e12}]]

for {set round 0} {$mode eq "flow" && $round < 4} {incr round} {
  # Endpoint pins and cells first: the path objects do not outlive the
  # next timing update, the network's pins do
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin] {
    # Data cells only: the path's pins take in the launch clock's network
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      dict set cells [$inst getName] $inst
    }
    lappend misses [list [[$path_end vertex] pin] [dict values $cells]]
  }
  if {[llength $misses] == 0} break
  set changed 0
  foreach miss $misses {
    lassign $miss endpoint cells
    set before [vt_eco::slack $endpoint max]
    if {$before >= $margin} continue
    set undo {}
    foreach inst $cells {
      set master [vt_eco::faster_master $inst]
      if {$master eq ""} continue
      lappend undo $inst [$inst getMaster]
      $inst swapMaster $master
    }
    if {[llength $undo] == 0} continue
    set after [vt_eco::slack $endpoint max]
    set hold [sta::worst_slack_cmd min]
    # Pin slacks read in the SDC's unit (ps), the worst slack in seconds
    if {$after > $before + 0.5 && ($hold >= min($margin * 1e-12, $hold_before))} {
      incr swapped [expr {[llength $undo] / 2}]
      utl::info FLW 975 [format "%s: %+.1f to %+.1f ps, faster: %s" [get_full_name $endpoint] \
        $before $after [join [lmap {inst master} $undo {$inst getName}] " "]]
      incr kept_paths
      incr changed
      set hold_before [expr {min($hold_before, $hold)}]
    } else {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
    }
  }
  utl::info FLW 973 "Round $round: [llength $misses] setup misses, $changed paths made faster."
  if {$changed == 0} break
}

utl::info FLW 974 [format "After setup: %d cells one flavour faster on %d paths; setup %.1f ps, hold %.1f ps." \
  $swapped $kept_paths [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Hold misses: the data cells of each path one flavour slower, then its
# launching register, each kept if the endpoint gains and setup is no
# worse than before or still met
set setup_before [sta::worst_slack_cmd max]
set swapped 0
set kept 0
for {set round 0} {$round < 4} {incr round} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [[$path_end vertex] pin]
    if {$mode eq "shift"} {
      # Paths from the reset ports, and their cells in the ports' own cone
      # The path's pins run from the endpoint back to the startpoint
      set start_pin [lindex [[$path_end path] pins] end]
      if {![$start_pin is_top_level_port]
          || [get_full_name $start_pin] ni {rst_n reg_rst_n}} continue
      set cells {}
      set others {}
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        if {[vt_eco::port_cone $inst]} {
          dict set cells [$inst getName] $inst
        } else {
          dict set others [$inst getName] $inst
        }
      }
      set capture {}
      if {![$endpoint is_top_level_port]} {
        set inst [sta::sta_to_db_inst [$endpoint instance]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
          set capture [list $inst]
        }
      }
      lappend misses [list $endpoint [list [dict values $cells] slower $capture faster \
                                            [dict values $others] slower] {}]
      continue
    }
    set capture NULL
    if {![$endpoint is_top_level_port]} {
      set capture [sta::sta_to_db_inst [$endpoint instance]]
    }
    set end_inst [expr {$capture eq "NULL" ? "" : [$capture getName]}]
    set cells {}
    set launch {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst getName] eq $end_inst} continue
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        set launch [list $inst]
        continue
      }
      dict set cells [$inst getName] $inst
    }
    # The launching register's port leaf, when it has one
    set leaf {}
    if {[llength $launch] > 0} {
      set clock_net [[[lindex $launch 0] findITerm CLK] getNet]
      if {$clock_net ne "NULL"} {
        set driver [$clock_net getFirstOutput]
        if {$driver ne "NULL" && [string match port_clock_*_leaf_* [[$driver getInst] getName]]} {
          set leaf [list [$driver getInst]]
        }
      }
    }
    set capture [expr {$capture eq "NULL" || [[$capture getMaster] isBlock] ? {} : [list $capture]}]
    lappend misses [list $endpoint [list [dict values $cells] slower $launch slower \
                                          $capture faster $leaf slower] $leaf]
  }
  if {[llength $misses] == 0} break
  set changed 0
  foreach miss $misses {
    lassign $miss endpoint groups leaf
    # Data cells and the launching register slower, the capturing register
    # faster (a shorter hold time), the launching register's port leaf
    # slower while its registers stay within 40 ps of the mean at SS
    foreach {group direction} $groups {
      set before [vt_eco::slack $endpoint min]
      if {$before >= $margin} break
      set hold_tns [sta::total_negative_slack_cmd min]
      set undo {}
      foreach inst $group {
        set master [vt_eco::${direction}_master $inst]
        if {$master eq ""} continue
        # A port leaf keeps the two faster flavours: regular ones gave 70 ps
        # of clock slew at TT in run top-f4, against the limit of 60
        if {$group eq $leaf && [string match *_75t_R [$master getName]]} continue
        lappend undo $inst [$inst getMaster]
        $inst swapMaster $master
      }
      if {[llength $undo] == 0} continue
      set after [vt_eco::slack $endpoint min]
      set setup [sta::worst_slack_cmd max]
      set within 1
      if {$group eq $leaf} {
        set mean [tile_clock::register_mean]
        foreach iterm [[[[lindex $leaf 0] findITerm Y] getNet] getITerms] {
          if {[[$iterm getMTerm] getName] ne "CLK"} continue
          if {abs([tile_clock::arrival [[$iterm getInst] getName]/CLK] - $mean) > 40.0} {
            set within 0
          }
        }
      }
      if {$after > $before + 0.5 && $setup >= min($margin * 1e-12, $setup_before) && $within
          && [sta::total_negative_slack_cmd min] >= $hold_tns} {
        incr swapped [expr {[llength $undo] / 2}]
        incr changed
        set setup_before [expr {min($setup_before, $setup)}]
        utl::info FLW 976 [format "%s: hold %+.1f to %+.1f ps, %s: %s" [get_full_name $endpoint] \
          $before $after $direction [join [lmap {inst master} $undo {$inst getName}] " "]]
      } else {
        utl::info FLW 979 [format "%s: %s %s not kept (hold %+.1f to %+.1f ps, setup %.1f ps, hold TNS %.1f to %.1f, within %d)." \
          [get_full_name $endpoint] $direction [join [lmap {inst master} $undo {$inst getName}] " "] \
          $before $after [expr {$setup * 1e12}] [expr {$hold_tns * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] $within]
        foreach {inst master} $undo {
          $inst swapMaster $master
        }
      }
    }
  }
  incr kept $changed
  utl::info FLW 977 "Hold round $round: [llength $misses] misses, $changed changes kept."
  if {$changed == 0} break
}

utl::info FLW 978 [format "After hold: %d cells one flavour slower; setup %.1f ps, hold %.1f ps." \
  $swapped [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

utl::info FLW 981 "Mode $mode done."
write_db $::env(RESULTS_DIR)/5_route.odb
