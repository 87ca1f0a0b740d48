# ============================================================================
# eco.tcl : clock trims, hold and slew repair on the routed top
# ============================================================================

# Stage between detailed routing and the final stage, on 5_route.odb. The
# parasitics are extracted from the routes, the tile and port clock pads and
# leaf drivers are set again against them, and the remaining hold and slew
# misses are repaired. Only new and changed cells move, and only their nets
# are routed again. The database goes back as 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Placement and masters before the edits, to find what changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef

# ----------------------------------------------------------------------------
# Clock trims on extracted parasitics
# ----------------------------------------------------------------------------

# A new pad sits beside the cell that it feeds, so its short net is taken
# without parasitics, and a resized leaf keeps its extracted nets.
set insertion [expr {1.05 * [tile_clock::insertion $::env(TILE_SLOW_LIB)]}]
set target [expr {[tile_clock::register_mean] - $insertion}]
utl::info FLW 932 [format "Registers %.1f ps on average, tile pins aimed at %.1f ps." [expr {$target + $insertion}] $target]
tile_clock::report $target routed
tile_clock::report_ports routed

foreach band [lsort -unique [lmap leaf [tile_clock::instances port_clock_*_leaf_*] {lindex [split [$leaf getName] _] 2}]] {
  tile_clock::set_pad port_clock_$band 5.0 [list tile_clock::port_offset $band]
}
tile_clock::size_port_leaves
set target [expr {[tile_clock::register_mean] - $insertion}]
tile_clock::set_pad tile_clock 5.0 [list tile_clock::mean_offset $target]
tile_clock::size_leaves $target
tile_clock::report $target trimmed
tile_clock::report_ports trimmed

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

if {$::env(ECO_REPAIR)} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Legalize the changed cells and route their nets
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every cell that is new, resized or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 960 "[llength $changed] cells new or resized, [dict size $touched] nets routed again."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  {*}[expr {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ? "-droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)" : ""}]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
