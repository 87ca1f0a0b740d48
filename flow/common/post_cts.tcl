# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair. The flow
# has unset SDC_FILE by now, so the path comes under the project's own name.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
