# ============================================================================
# repair_setup.tcl : setup repair before detailed placement
# ============================================================================

# The stock flow repairs setup only after the clock tree. Repairing here with
# ideal clocks takes the bulk off that step, and detailed placement then
# legalizes the new and resized cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
