# ============================================================================
# view_derates.tcl : what the tile's derates add to its input checks
# ============================================================================

# Run through the flow's make run with one corner in CORNERS, after the
# stock abstract step has written that corner's view. write_timing_model
# leaves set_timing_derate out of the views' setup and hold arcs, while the
# top applies its own cell derate only to the views' delay arcs (clock to
# output). A top timed with the bare views reads every path into a tile up
# to 49 ps too early at SS (run top-f5, scripts/studies/derate_gap.tcl).
#
# This session loads the layout as the abstract step does (same database,
# SDC and SPEF, propagated clocks, no source latency) and measures, for each
# input port and each data edge, the worst setup and hold slack with the
# constraints' derates and without them. The differences go to VIEW_GAPS,
# one line a port:
#
#   port setup_rise setup_fall hold_rise hold_fall      (ps, "-" = no path)
#
# flow/cfr_tile/derate_view.py adds them to the view's arcs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {![file exists $spef]} {
  error "view_derates.tcl: $spef is missing"
}
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {[llength $::env(CORNERS)] != 1} {
  error "view_derates.tcl: one corner a session, not '$::env(CORNERS)'"
}

# Worst slack in ps from one edge of a port, or "-" where no path starts
proc worst_slack {port edge delay} {
  set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc measure {ports} {
  set result {}
  foreach port $ports {
    set row {}
    foreach delay {max min} {
      foreach edge {rise fall} {
        lappend row [worst_slack $port $edge $delay]
      }
    }
    dict set result $port $row
  }
  return $result
}

set ports {}
foreach port [all_inputs -no_clocks] {
  lappend ports [get_full_name $port]
}
if {[llength $ports] == 0} {
  error "view_derates.tcl: no input ports"
}

set derated [measure $ports]

# The constraints hold no derate other than the global ones; unset_timing_derate
# clears them all
unset_timing_derate
set bare [measure $ports]

set out [open $::env(VIEW_GAPS) w]
puts $out "# [file tail $::env(VIEW_GAPS)]: written by flow/cfr_tile/view_derates.tcl"
puts $out "# corner $::env(CORNERS), $::env(ABSTRACT_SOURCE).odb with its SDC and SPEF"
puts $out "# port setup_rise setup_fall hold_rise hold_fall: slack without derates less slack with them, ps"
set largest 0.0
foreach port $ports {
  set row {}
  foreach with [dict get $derated $port] without [dict get $bare $port] {
    if {$with eq "-" && $without eq "-"} {
      lappend row "-"
    } elseif {$with eq "-" || $without eq "-"} {
      error "view_derates.tcl: $port has a path only with or only without the derates"
    } else {
      set gap [expr {$without - $with}]
      if {$gap < -0.05} {
        error "view_derates.tcl: the derates make $port faster by [format %.2f [expr {-$gap}]] ps"
      }
      set gap [expr {max(0.0, $gap)}]
      set largest [expr {max($largest, $gap)}]
      lappend row [format %.3f $gap]
    }
  }
  puts $out "$port [join $row { }]"
}
close $out
utl::info FLW 941 [format "%d input ports measured at %s, largest derate gap %.1f ps" \
  [llength $ports] $::env(CORNERS) $largest]
