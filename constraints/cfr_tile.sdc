# ============================================================================
# cfr_tile.sdc : lane tile clock, modes and port budgets
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# then times the functional clock with scan_en free.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set func_period  1000
set shift_period 10000
set period [expr {$mode eq "shift" ? $shift_period : $func_period}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Functional mode holds the scan muxes on their data inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds the scan muxes on their serial inputs.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# The flow writes the tile's timing views with the clock port undriven,
# because a driving cell there enters every arc of the views.
if {$mode ne "flow"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

# Hold: the neighbouring registers are credited with no clock-to-output
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -min 0 $data_outputs

if {$mode eq "shift"} {
  # Every port gets half the shift period
  set_input_delay  {*}$outside -max [expr {$shift_period / 2}] $data_inputs
  set_output_delay {*}$outside -max [expr {$shift_period / 2}] $data_outputs
} else {
  # Samples from the E1 register beside the west edge
  set_input_delay  {*}$outside -max 150 [get_ports {in_valid in_data[*]}]

  # Base phase, frequency and freeze from the T8 and freeze registers, about
  # 300 um away; the DFT polarization and the tied lane index share the budget
  set_input_delay  {*}$outside -max 350 [get_ports {bc_* lane_id[*]}]

  # Fourth power from the neighbouring tile's T3 register
  set_input_delay  {*}$outside -max 150 [get_ports {link_in_valid link_in[*]}]

  # Synchronized core reset from the top's reset synchronizer
  set_input_delay  {*}$outside -max 400 [get_ports rst_n]

  # Scan ports get half the functional period
  set_input_delay  {*}$outside -max [expr {$func_period / 2}] [get_ports {scan_en scan_in[*]}]
  set_output_delay {*}$outside -max [expr {$func_period / 2}] [get_ports {scan_out[*]}]

  # The registers behind these outputs must stand at their pins, because
  # the top's paths from them cross up to 200 um of channel and the T6
  # adder tree. Placed with looser budgets, they gave 175 ps from clock
  # to pin and the top missed T6 and the lane 7 to 8 link by 60 to 70 ps.

  # Once the tree is built, the flow repairs the outputs to budgets 10 ps
  # tighter, so that sign-off finds some headroom. The out_ and link_out
  # registers are cloned loop registers that stay by their logic, 25 to 50 um
  # from their pins, and the flow's estimates read those nets up to 29 ps
  # faster than extraction (run tile-f2), so they get 25 ps. Sign-off's modes
  # keep the budgets.
  set repairing   [expr {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built}]
  set margin      [expr {$repairing ? 10 : 0}]
  set long_margin [expr {$repairing ? 25 : 0}]

  # Derotated symbols to the pr register in the east band
  set_output_delay {*}$outside -max [expr {800 + $long_margin}] [get_ports {out_valid out_data[*]}]

  # Lane error, DFT share and power to the top's T6 sums
  set_output_delay {*}$outside -max [expr {860 + $margin}] [get_ports {red_*}]

  # Fourth power to the neighbouring tile's T4 register
  set_output_delay {*}$outside -max [expr {845 + $long_margin}] [get_ports {link_out_valid link_out[*]}]
}
