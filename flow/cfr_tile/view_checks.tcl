# ============================================================================
# view_checks.tcl : the tile view's input checks as tables of the input edge
# ============================================================================

# Run through the flow's make run with one corner in CORNERS and VIEW_CHECKS
# set to the table file to write. write_timing_model gives each input one
# scalar setup and one scalar hold value, measured with the driving cell of
# the tile's constraints (an edge of about 14 ps at SS) and without the
# constraints' derates. The top delivers edges up to the views' 320 ps limit,
# and a slow edge slows the tile's input buffer: in run top-f19 the views
# read the path from u_nco.freq[18]_rep3 into tile 8's bc_freq[18] (an edge
# of 146 ps) 16 ps more optimistically than the flat netlists.
#
# This session measures the checks directly, for every data input, data edge
# and input transition of the table: the input's delay is set to zero on the
# tile's clock with no reference pin, the clock's source latency and
# uncertainty to zero, the derates stay, and the worst setup and hold slack
# from the input then give
#
#   setup check = period - setup slack,   hold check = - hold slack
#
# in the sense of a Liberty setup_rising and hold_rising arc from the clock
# pin: the tile's late data and early clock paths for setup, its early data
# and late clock paths for hold, with the tile's derates. The constraints'
# driving cells are left out, so that set_input_transition gives the edge at
# the pin. The layout is loaded as the abstract step loads it.

namespace eval view_checks {
  variable driving {}
}

# The constraints' set_driving_cell calls are recorded, not applied. The
# global command is an import that follows the renamed original.
rename ::sta::set_driving_cell ::sta::set_driving_cell_applied
proc ::sta::set_driving_cell {args} {
  lappend ::view_checks::driving $args
}
rename ::set_driving_cell {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {![file exists $spef]} {
  error "view_checks.tcl: $spef is missing"
}
read_spef $spef

if {[llength $::env(CORNERS)] != 1} {
  error "view_checks.tcl: one corner a session, not '$::env(CORNERS)'"
}
if {[llength $::view_checks::driving] == 0} {
  error "view_checks.tcl: the constraints set no driving cell, so the views' scalar checks were not measured with one"
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "view_checks.tcl: expected the tile's one clock, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set period [expr {[get_property $clock period] * $to_ps}]

set_propagated_clock $clock
set_clock_latency -source 0 $clock
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

set inputs [all_inputs -no_clocks]
if {[llength $inputs] == 0} {
  error "view_checks.tcl: no data inputs"
}
unset_input_delay $inputs
set_input_delay -clock $clock 0 $inputs

# Input transitions of the tables, ps. The first lies below the tile's own
# driver and the last is the views' transition limit (TILE_VIEW_MAX_TRANSITION).
set transitions $::env(VIEW_TRANSITIONS)
if {[llength $transitions] < 2} {
  error "view_checks.tcl: VIEW_TRANSITIONS needs two values at least, got '$transitions'"
}

# Worst slack in ps from one edge of a port, or "-" where no path starts
proc view_checks::worst_slack {port edge delay} {
  set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# checks(port,check,edge) : list of values over the transitions, or "-"
array set checks {}
foreach transition $transitions {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [view_checks::worst_slack $port $edge max]
      set hold [view_checks::worst_slack $port $edge min]
      if {($setup eq "-") != ($hold eq "-")} {
        error "view_checks.tcl: $name $edge has a setup path but no hold path or the reverse"
      }
      if {$setup eq "-"} {
        lappend checks($name,setup,$edge) "-"
        lappend checks($name,hold,$edge) "-"
      } else {
        lappend checks($name,setup,$edge) [format %.3f [expr {$period - $setup}]]
        lappend checks($name,hold,$edge) [format %.3f [expr {-$hold}]]
      }
    }
  }
}

# The edge that the constraints' driving cells give, for the log
foreach call $::view_checks::driving {
  ::sta::set_driving_cell_applied {*}$call
}
set driver_edges {}
foreach port $inputs {
  lappend driver_edges [get_property $port slew_max_rise] [get_property $port slew_max_fall]
}
set driver_edges [lsort -real $driver_edges]

set out [open $::env(VIEW_CHECKS) w]
puts $out "# [file tail $::env(VIEW_CHECKS)]: written by flow/cfr_tile/view_checks.tcl"
puts $out "# corner $::env(CORNERS), $::env(ABSTRACT_SOURCE).odb with its SDC and SPEF"
puts $out "# port check edge values at each transition, ps; '-' where no path starts"
puts $out "transitions [join $transitions { }]"
set measured 0
set largest_rise 0.0
foreach port $inputs {
  set name [get_full_name $port]
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set values $checks($name,$check,$edge)
      set unmeasured [llength [lsearch -all -exact $values "-"]]
      if {$unmeasured == [llength $values]} {
        puts $out "$name $check $edge -"
        continue
      }
      if {$unmeasured > 0} {
        close $out
        error "view_checks.tcl: $name $check $edge has paths at some transitions only"
      }
      puts $out "$name $check $edge [join $values { }]"
      incr measured
      if {$check eq "setup"} {
        set largest_rise [expr {max($largest_rise, [lindex $values end] - [lindex $values 0])}]
      }
    }
  }
}
close $out
utl::info FLW 941 [format "%d input ports, %d checks measured at %s over %s ps; setup rises by %.1f ps at most over the range; the constraints' driver gives edges of %.1f to %.1f ps" \
  [llength $inputs] $measured $::env(CORNERS) [join $transitions {, }] $largest_rise \
  [lindex $driver_edges 0] [lindex $driver_edges end]]
