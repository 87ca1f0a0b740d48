# ============================================================================
# route_extract.tcl : parasitics of the routed top for the trim and the ECO
# ============================================================================

# Extracts the router's database at the one corner of the session and writes
# the SPEF that clock_trim.tcl and vt_eco.tcl read. This session writes no
# database: extract_parasitics drops the router's patches (the small metal
# pieces that it adds for minimum area and corner spacing) from the
# database in memory, and a database written after it loses them. In run
# top-f4 the trim stage extracted and wrote its database in one session,
# which gave corner-spacing and minimum-area violations on M2 to M4 and six
# wires missing from the GDS, where the router had ended clean.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 967 "The extraction runs at the slow corner alone, not at $::env(CORNERS)."
}

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/trim_5_route_slow.spef
