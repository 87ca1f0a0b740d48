# ============================================================================
# gate.tcl : constraints, legality and supplies after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(GATE_MODE)
if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}
set source [expr {[info exists ::env(GATE_SOURCE)] ? $::env(GATE_SOURCE) : "3_place"}]
set database [expr {[file extension $source] eq ".odb" ? $source : "$::env(RESULTS_DIR)/$source.odb"}]
set source [file rootname [file tail $source]]
set failures {}

# Design and libraries
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# OpenSTA only warns when a pattern matches nothing, so each warning of that
# kind is recorded here and fails the gate.
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_unchecked $id $message
}
if {[catch {read_sdc $::env(CONSTRAINTS_SDC)} message]} {
  lappend failures "SDC: $message"
}
foreach message $::unmatched {
  lappend failures "SDC matches nothing: $message"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# check_setup counts a port with only a -min delay as constrained, so every
# endpoint that a path reaches is also asked for a finite setup, and every
# output for a finite hold. Register inputs are left out of the hold check,
# because the clock-domain crossings remove hold on purpose.
set unconstrained 0
foreach side {max min} {
  if {$side eq "max"} {
    set endpoints [concat [get_pins [all_registers -data_pins]] [all_outputs]]
  } else {
    set endpoints [all_outputs]
  }
  foreach pin $endpoints {
    set path [find_timing_paths -to $pin -path_delay $side -unconstrained]
    if {![llength $path]} continue
    set slack [get_property [lindex $path 0] slack]
    if {$slack eq "INF" || abs($slack) > 1e20} {
      incr unconstrained
      if {$unconstrained <= 10} {
        lappend failures "Endpoint [get_full_name $pin] has no $side constraint"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Macros and placement
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "Macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "Macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "Macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "Macro $name overlaps [$other getName]"
    }
  }
}

# check_placement stops with an error on the first illegal cell
set placement "legal"
if {[catch {check_placement -verbose} message]} {
  set placement "illegal"
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "check_power_grid [$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/${source}_gate_$mode.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set line [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $line
  puts $channel $line
}
close $channel
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 >> $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Gate $mode: $unconstrained unconstrained endpoints, [llength $macros] macros, placement $placement, $unconnected unconnected supply pins, [llength $::unmatched] unmatched patterns"
foreach failure $failures {
  puts "GATE FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 906 "Gate $mode failed with [llength $failures] findings."
}
puts "GATE PASS: $mode"
