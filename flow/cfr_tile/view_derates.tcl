# ============================================================================
# view_derates.tcl : what the tile's derates add to its input checks
# ============================================================================

# Run through the flow's make run with one corner in CORNERS and VIEW_GAPS
# set. write_timing_model leaves set_timing_derate out of the views' setup
# and hold arcs, and the top's derate reaches only their delay arcs, so a
# top timed with the bare views read paths into a tile up to 49 ps early at
# SS (run top-f5). The layout is loaded as the abstract step loads it.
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

source [file join [file dirname [info script]] .. common derate_gaps.tcl]
lassign [derate_gaps::write $::env(VIEW_GAPS) \
  "corner $::env(CORNERS), $::env(ABSTRACT_SOURCE).odb with its SDC and SPEF"] count largest
utl::info FLW 941 [format "%d input ports measured at %s, largest derate gap %.1f ps" \
  $count $::env(CORNERS) $largest]
