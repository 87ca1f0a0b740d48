# ============================================================================
# timing_view.tcl : Liberty timing model of a routed level, one corner
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_view.tcl: setting $name is missing"
  }
  return $::env($name)
}

set design [setting HANDOFF_DESIGN]

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach library [setting HANDOFF_LIBS] {
  read_liberty $library
}
read_db [setting HANDOFF_ODB]
if {[[ord::get_db_block] getName] ne $design} {
  error "timing_view.tcl: the database holds [[ord::get_db_block] getName], not $design"
}
read_spef [setting HANDOFF_SPEF]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Drop the clock ports from every set_driving_cell, because write_timing_model
# adds the driver's delay to each arc of the model (25 ps at SS).
rename ::sta::set_driving_cell ::sta::set_driving_cell_all
proc ::sta::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    ::sta::set_driving_cell_all {*}[lrange $args 0 end-1] $ports
  }
}

# The global command is an import that follows the renamed original
rename ::set_driving_cell {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell

set ::clock_tree_built 1
read_sdc [setting HANDOFF_SDC]
set_propagated_clock [all_clocks]

# The model takes the source latency into its arcs
set_clock_latency -source 0 [all_clocks]

# Constraints as read, to show which ports carry a driving cell
write_sdc -no_timestamp [setting HANDOFF_SDC_OUT]

# ----------------------------------------------------------------------------
# Parasitics read
# ----------------------------------------------------------------------------

# A loaded driver that the SPEF missed would enter the model with no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated 0
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq "" || [llength [get_fanout -flat -from $driver -pin_levels 1]] > 1} {
    puts "unannotated driver $name"
    incr unannotated
  }
}
if {$unannotated} {
  error "timing_view.tcl: $unannotated loaded drivers have no parasitics"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name ${design}_[setting HANDOFF_CORNER] -cell_name $design [setting HANDOFF_MODEL_OUT]

# ----------------------------------------------------------------------------
# Derates in the checks
# ----------------------------------------------------------------------------

# write_timing_model leaves set_timing_derate out, and a reader's own derate
# reaches only the view's delay arcs, so the derates' share of each input's
# setup and hold slack is added to its checks.
source [file join [file dirname [info script]] .. .. flow common derate_gaps.tcl]
lassign [derate_gaps::write [setting HANDOFF_GAPS_OUT] "$design at [setting HANDOFF_CORNER], sign-off parasitics"] \
  count largest
puts [format "timing_view.tcl: %d inputs, largest derate gap %.1f ps" $count $largest]
exec python3 [file join [file dirname [info script]] .. .. flow common derate_view.py] \
  --model [setting HANDOFF_MODEL_OUT] --gaps [setting HANDOFF_GAPS_OUT] --out [setting HANDOFF_LIB_OUT]
puts "timing_view.tcl: wrote [setting HANDOFF_LIB_OUT]"
