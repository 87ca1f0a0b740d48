# ============================================================================
# derate_gap.tcl : tile input slack with and without the derates
# ============================================================================

# Run through the flow's make run with CORNERS=slow, and GAP_ODB, GAP_SPEF,
# GAP_SDC and GAP_OUT set. It writes, for each input port of the tile, the
# worst setup slack in ps with the SDC's derates, without them, and the
# difference, which the tile's timing views do not carry.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GAP_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
read_spef $::env(GAP_SPEF)

proc worst_slack {port} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# With derates
set ports {}
set derated {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  lappend ports $name
  dict set derated $name [worst_slack $name]
}

# Without
foreach side {-early -late} {
  set_timing_derate $side 1.0 -cell_delay
  set_timing_derate $side 1.0 -net_delay
}
set out [open $::env(GAP_OUT) w]
foreach name $ports {
  set with [dict get $derated $name]
  set without [worst_slack $name]
  if {$with eq "" || $without eq ""} continue
  puts $out [format "%-24s %8.1f %8.1f %6.1f" $name $with $without [expr {$without - $with}]]
}
close $out
