# ============================================================================
# tile_clocks_grt.tcl : tile clock pins balanced on global-route parasitics
# ============================================================================

# Stage between the clock tree and global routing. The distribution was
# balanced on placement parasitics, which miss the routes' detours and
# layers. Here the whole design is routed globally, the tile pins are
# measured on those parasitics, and the common pad and the per-pin trims are
# set again. The database goes back as 4_cts.odb, and the stock global
# routing then routes it afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]

set_propagated_clock [all_clocks]
foreach inst [concat [tile_clock::instances tile_clock_*] [tile_clock::instances port_clock_*]] {
  $inst setPlacementStatus PLACED
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_tile_clocks.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# The view's arc takes the late cell derate of the constraints at sign-off
set insertion [expr {1.05 * [tile_clock::insertion $::env(TILE_SLOW_LIB)]}]
set target [expr {[tile_clock::register_mean] - $insertion}]
utl::info FLW 932 [format "Registers %.1f ps on average, tile pins aimed at %.1f ps." [expr {$target + $insertion}] $target]
tile_clock::report $target global_route

# Each edit is legalized and its nets routed again before the next reading
set tile_clock::begin_edit {global_route -start_incremental}
set tile_clock::end_edit   {apply {{} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}}}

tile_clock::report_ports global_route
foreach band [lsort -unique [lmap leaf [tile_clock::instances port_clock_*_leaf_*] {lindex [split [$leaf getName] _] 2}]] {
  tile_clock::set_pad port_clock_$band 5.0 [list tile_clock::port_offset $band]
}
set target [expr {[tile_clock::register_mean] - $insertion}]
tile_clock::set_pad tile_clock 5.0 [list tile_clock::mean_offset $target]
tile_clock::size_leaves $target

foreach inst [concat [tile_clock::instances tile_clock_*] [tile_clock::instances port_clock_*]] {
  $inst setPlacementStatus FIRM
}
tile_clock::report $target balanced
tile_clock::report_ports balanced

# The stock global routing starts again from this placement
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
