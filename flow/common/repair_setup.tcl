# ============================================================================
# repair_setup.tcl : setup repair before detailed placement
# ============================================================================

# The stock flow repairs setup only after the clock tree. Repairing here with
# ideal clocks takes the bulk off that step, and detailed placement then
# legalizes the new and resized cells.
estimate_parasitics -placement

# Test-mode nets
# The flow holds scan_mode at 0, so the nets behind it are constant there and
# repair_design leaves their slew alone. They are repaired with it released.
if {[llength [get_ports -quiet scan_mode]]} {
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
}

# Setup
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -skip_gate_cloning
