# ============================================================================
# clock_offsets.tcl : tile pins and port registers against their targets
# ============================================================================

# Reads a routed database of the top (OFFSETS_STAGE) at the one corner
# that the session loads, extracts its parasitics and reports each tile
# clock pin against its target and the port registers against the mean.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OFFSETS_STAGE).odb 5_route.sdc
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/offsets_$::env(OFFSETS_STAGE)_$::env(CORNERS).spef
read_spef $::env(RESULTS_DIR)/offsets_$::env(OFFSETS_STAGE)_$::env(CORNERS).spef

if {$::env(CORNERS) eq "fast"} {
  set view $::env(TILE_FAST_LIB)
} else {
  set view $::env(TILE_SLOW_LIB)
}
set insertion [expr {1.05 * [tile_clock::insertion $view]}]
set target [expr {[tile_clock::register_mean] - $insertion}]
utl::info FLW 932 [format "Registers %.1f ps on average, tile pins aimed at %.1f ps." [expr {$target + $insertion}] $target]
tile_clock::report $target "$::env(OFFSETS_STAGE) $::env(CORNERS)"
tile_clock::report_ports "$::env(OFFSETS_STAGE) $::env(CORNERS)"
