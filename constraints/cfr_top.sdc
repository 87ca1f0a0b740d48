# ============================================================================
# cfr_top.sdc : timing constraints of the cfr_top level
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode. The flow leaves it unset, which times the
# functional clocks with scan_en and scan_mode free, so that shift paths get
# hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "cfr_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period     10000
  set reg_clk_period 10000
} else {
  set clk_period     1000
  set reg_clk_period 20000
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$mode ne "flow"} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]

  # Scan shift is on in shift mode and off in functional mode
  set_case_analysis $test_value [get_ports scan_en]

  # The reset bypass of both synchronizers follows the mode likewise
  set_case_analysis $test_value [get_ports scan_mode]
} else {
  # The flow holds the static test mode off. Left free, the reset bypass from
  # the rst_n pin to every tile took the repair's whole effort, and in shift
  # mode that path has a 10 ns period.
  set_case_analysis 0 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set equalizer_inputs  [get_ports {eq_valid eq_data[*]}]
set feedback_outputs  [get_ports {fb_valid fb_freq[*]}]
set recovery_outputs  [get_ports {pr_valid pr_data[*]}]
set framer_inputs     [get_ports {fr_burst fr_source[*]}]
set register_inputs   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs  [get_ports {reg_ack reg_rdata[*]}]
set reset_inputs      [get_ports {rst_n reg_rst_n}]

# Chain 43 is the reg_clk chain, the others shift on clk
set scan_reg_input    [get_ports {scan_in[43]}]
set scan_reg_output   [get_ports {scan_out[43]}]
set scan_clk_inputs   [get_ports {scan_en scan_mode}]
set scan_clk_outputs  {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {$name in {scan_in[43] scan_out[43]}} {
    continue
  }
  if {[string match scan_in* $name]} {
    lappend scan_clk_inputs $port
  } else {
    lappend scan_clk_outputs $port
  }
}

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_arrival     [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]
set clk_half        [expr {$clk_period / 2}]
set reg_clk_half    [expr {$reg_clk_period / 2}]

if {$mode eq "shift"} {
  set clk_inputs  [concat $equalizer_inputs $framer_inputs $scan_clk_inputs [get_ports rst_n]]
  set clk_outputs [concat $feedback_outputs $recovery_outputs $scan_clk_outputs]
  set reg_inputs  [concat $register_inputs $scan_reg_input [get_ports reg_rst_n]]
  set reg_outputs [concat $register_outputs $scan_reg_output]

  set_input_delay  {*}$clk_arrival     -max $clk_half     $clk_inputs
  set_input_delay  {*}$clk_arrival     -min 0             $clk_inputs
  set_output_delay {*}$clk_arrival     -max $clk_half     $clk_outputs
  set_output_delay {*}$clk_arrival     -min 0             $clk_outputs
  set_input_delay  {*}$reg_clk_arrival -max $reg_clk_half $reg_inputs
  set_input_delay  {*}$reg_clk_arrival -min 0             $reg_inputs
  set_output_delay {*}$reg_clk_arrival -max $reg_clk_half $reg_outputs
  set_output_delay {*}$reg_clk_arrival -min 0             $reg_outputs

  # The first synchronizer stages take any arrival of the resets. Elsewhere
  # the resets bypass the synchronizers in test and keep their hold checks.
  set_false_path -hold -from $reset_inputs \
    -to [get_cells {u_core_reset_sync.first_stage* u_reg_reset_sync.first_stage*}]
} else {
  # Equalizer, west edge
  set_input_delay  {*}$clk_arrival -max 650 $equalizer_inputs
  set_input_delay  {*}$clk_arrival -min 0   $equalizer_inputs

  # Frequency feedback, west edge
  set_output_delay {*}$clk_arrival -max 650 $feedback_outputs
  set_output_delay {*}$clk_arrival -min 0   $feedback_outputs

  # Phase recovery, east edge
  set_output_delay {*}$clk_arrival -max 450 $recovery_outputs
  set_output_delay {*}$clk_arrival -min 0   $recovery_outputs

  # Framer side-band, north edge
  set_input_delay  {*}$clk_arrival -max 500 $framer_inputs
  set_input_delay  {*}$clk_arrival -min 0   $framer_inputs

  # Register port, north edge
  set_input_delay  {*}$reg_clk_arrival -max $reg_clk_half $register_inputs
  set_input_delay  {*}$reg_clk_arrival -min 0             $register_inputs
  set_output_delay {*}$reg_clk_arrival -max $reg_clk_half $register_outputs
  set_output_delay {*}$reg_clk_arrival -min 0             $register_outputs

  # Scan, north edge
  set_output_delay {*}$clk_arrival     -max $clk_half     $scan_clk_outputs
  set_output_delay {*}$clk_arrival     -min 0             $scan_clk_outputs
  set_output_delay {*}$reg_clk_arrival -max $reg_clk_half $scan_reg_output
  set_output_delay {*}$reg_clk_arrival -min 0             $scan_reg_output

  # scan_out is defined only in shift (Interface specification, section 1):
  # here it follows the last flop of each chain with nothing outside
  # sampling it, so it has no setup requirement in this mode. Its hold check
  # stays, as in shift mode.
  set_false_path -setup -to [concat $scan_clk_outputs $scan_reg_output]

  if {$mode eq "flow"} {
    # The flow keeps the shift budgets on scan_in, so that the chains get
    # hold repair
    set_input_delay  {*}$clk_arrival     -max $clk_half     $scan_clk_inputs
    set_input_delay  {*}$clk_arrival     -min 0             $scan_clk_inputs
    set_input_delay  {*}$reg_clk_arrival -max $reg_clk_half $scan_reg_input
    set_input_delay  {*}$reg_clk_arrival -min 0             $scan_reg_input
  } else {
    set scan_controls     [get_ports {scan_en scan_mode}]
    set scan_clk_chains   {}
    foreach port $scan_clk_inputs {
      if {[string match scan_in* [get_full_name $port]]} {
        lappend scan_clk_chains $port
      }
    }
    set_input_delay  {*}$clk_arrival     -max $clk_half     $scan_controls
    set_input_delay  {*}$clk_arrival     -min 0             $scan_controls

    # scan_in has no budget in func, because no flop samples it while
    # scan_en is held at 0. It is listed as a static crossing, and its wire
    # is bounded to one clk period instead of timing a capture edge.
    set_input_delay  {*}$clk_arrival     0 $scan_clk_chains
    set_input_delay  {*}$reg_clk_arrival 0 $scan_reg_input
    set_max_delay $clk_period -ignore_clock_latency -from [concat $scan_clk_chains $scan_reg_input]
    set_false_path -hold -from [concat $scan_clk_chains $scan_reg_input]
  }

  # Resets, north edge, timed by the bound below
  set_input_delay  {*}$clk_arrival     0 [get_ports rst_n]
  set_input_delay  {*}$reg_clk_arrival 0 [get_ports reg_rst_n]

  # Asynchronous resets, which reach only their two-flop synchronizers here.
  # Bound the wire to one clk period instead of timing a capture edge.
  set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs

  # The synchronizers take any arrival of the resets, so no hold check applies
  set_false_path -hold -from $reset_inputs
}

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# The flow replaces every flop by its scan twin after reading this file,
# which would empty an exception that names the registers. There the
# crossings start from their clocks instead, which covers the same paths,
# because reg_if holds all of the reg_clk logic that reaches clk.
if {$mode eq "flow"} {
  set request_registers     [get_clocks reg_clk]
  set acknowledge_registers [get_clocks clk]
} else {
  set request_registers     [get_cells {u_reg_if.request*}]
  set acknowledge_registers [get_cells {u_csr.acknowledge* u_csr.read_data*}]
}

# The request level reaches clk through the cfr_sync in csr, and the held
# write flag, address and data are read only while it is set. Bound the
# wires to one clk period instead of timing the unrelated edges.
set_max_delay $clk_period -ignore_clock_latency -from $request_registers -to [get_clocks clk]

# The held request fields are stable across every clk capture that reads them
set_false_path -hold -from $request_registers -to [get_clocks clk]

# The core acknowledge reaches reg_clk through the cfr_sync in reg_if, and
# the core read data is held while it is set. Bound the wires likewise.
set_max_delay $clk_period -ignore_clock_latency -from $acknowledge_registers -to [get_clocks reg_clk]

# The read data is stable across the reg_clk capture that reads it
set_false_path -hold -from $acknowledge_registers -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Test controls in the flow
# ----------------------------------------------------------------------------

# The flow times one merged mode at the functional period with scan_en free.
# scan_en toggles only under the 10 ns shift clock and is held at 0 in
# functional mode, so its paths get the shift period here. Without this the
# flow spent its setup repair on the scan_en tree, and the enable's paths
# into reg_clk flops read 1 ns short against the crossing bound above.
if {$mode eq "flow"} {
  set_max_delay 10000 -from [get_ports scan_en]
}
