# ============================================================================
# derate_gaps.tcl : derate share of each input's setup and hold slack
# ============================================================================

namespace eval derate_gaps {}

# Worst slack in ps from one edge of a port, or "-" where no path starts
proc derate_gaps::worst_slack {port edge delay} {
  set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc derate_gaps::measure {ports} {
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

# Writes one line a port: port setup_rise setup_fall hold_rise hold_fall, the
# slack without derates less the slack with them in ps, "-" where no path
# starts. The session is left without derates.
proc derate_gaps::write {path label} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    lappend ports [get_full_name $port]
  }
  if {[llength $ports] == 0} {
    error "derate_gaps: no input ports"
  }

  set derated [measure $ports]

  # The constraints hold global derates only, and this clears them all
  unset_timing_derate
  set bare [measure $ports]

  set out [open $path w]
  puts $out "# [file tail $path]: written by flow/common/derate_gaps.tcl"
  puts $out "# $label"
  puts $out "# port setup_rise setup_fall hold_rise hold_fall: slack without derates less slack with them, ps"
  set largest 0.0
  foreach port $ports {
    set row {}
    foreach with [dict get $derated $port] without [dict get $bare $port] {
      if {$with eq "-" && $without eq "-"} {
        lappend row "-"
      } elseif {$with eq "-" || $without eq "-"} {
        close $out
        error "derate_gaps: $port has a path only with or only without the derates"
      } else {
        set gap [expr {$without - $with}]
        if {$gap < -0.05} {
          close $out
          error "derate_gaps: the derates make $port faster by [format %.2f [expr {-$gap}]] ps"
        }
        set gap [expr {max(0.0, $gap)}]
        set largest [expr {max($largest, $gap)}]
        lappend row [format %.3f $gap]
      }
    }
    puts $out "$port [join $row { }]"
  }
  close $out
  return [list [llength $ports] $largest]
}
