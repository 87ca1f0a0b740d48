# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

repair_timing_helper
detailed_placement
