# ============================================================================
# route_eco.tcl : hold buffers and slew repair on the routed top
# ============================================================================

# The flavour ECO moves no cell, so it cannot mend a hold miss whose launch
# register has no setup to give (e0_data to e1_data, -10.1 ps at FF in run
# top-f7) or a long net's slew (output4340/A, 332.5 ps at SS against 320).
# This stage adds cells on the routed database: a buffer in front of each
# capture pin that misses hold, repair_design's buffers on nets over the
# slew limit. For setup misses into tile pins it also sets a tile's clock
# leaf one flavour slower and moves launch clocks one stage up the register
# tree. Only the new cells are placed, and only the nets that they touch
# are routed again.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(REPO_ROOT) flow cfr_top tile_clock_tree.tcl]

# load_design applies no dont_use list. Without it, repair_design of run
# top-f9 put HB1xp67, a delay cell that the list bars, on three tile inputs
# of bc_phase[19] with 33.7 fF of routed wire: 563 ps at its output and
# 629 ps at the tile pin at SS, where the net alone had read 465 ps.
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(RESULTS_DIR)/trim_5_route_slow.spef
if {![file exists $spef]} {
  utl::error FLW 990 "No parasitics from the trim stage: $spef."
}

# Parasitics before and after the SDC, as in vt_eco.tcl, so that the port
# budgets count from the register that sign-off picks
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef
source $::env(FLOW_SDC_FILE)
read_parasitics $spef

set block [ord::get_db_block]
set margin 3.0
set hold_master BUFx2_ASAP7_75t_R
set report [format "Before: setup %.1f ps, hold %.1f ps." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
utl::info FLW 991 $report

# Every cell placed now stays where it is
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Shift-mode hold from the reset ports
# ----------------------------------------------------------------------------

# In shift mode the resets bypass their synchronizers (scan_mode at 1), and
# sign-off of run top-f11 read -19.2 ps of hold at FF from rst_n to
# u_csr.acknowledge and -7.2 ps into the context SRAM's we_in, where the
# flavour ECO's shift pass had left -13.5 ps in the flow. Those paths leave
# the reset port's own buffers at the bypass multiplexer, whose port input
# the functional mode holds off by case analysis. Buffers in front of that
# input delay only the bypass: the functional reset wire to the
# synchronizers' first stages does not pass them. For this part the
# functional constraints are turned to the shift mode's reset timing
# (scan_mode at 1, hold checked from the reset ports except into the first
# stages; both modes give the reset ports an input delay of 0 at the mean
# clock arrival) and back afterwards. The margin covers the 5.7 ps by which
# sign-off read worse than the flow in top-f11.
# The flow may source this file inside a proc, so the settings that the
# procs below share live in the global namespace.
set ::route_eco_shift_margin 20.0
set ::route_eco_shift_buffers 0
set ::route_eco_hold_master $hold_master
proc route_eco_shift_slack {ports pin} {
  set args [list -path_delay min -from $ports -group_path_count 1 -endpoint_path_count 1]
  if {$pin ne ""} {
    lappend args -through $pin
  }
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}
proc route_eco_shift_hold {} {
  set shift_margin $::route_eco_shift_margin
  set hold_master $::route_eco_hold_master
  set reset_ports [get_ports {rst_n reg_rst_n}]
  set worst [route_eco_shift_slack $reset_ports ""]
  if {$worst eq ""} {
    utl::warn FLW 946 "No shift-mode hold path from the reset ports found; none mended."
    return
  }
  utl::info FLW 947 [format "Shift-mode hold from the reset ports before: %+.1f ps." $worst]

  # The first pin of each missing path, from the port on, whose cell has more
  # than one signal input: the bypass multiplexer's port input
  set bypass_pins {}
  foreach path_end [find_timing_paths -path_delay min -from $reset_ports -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $shift_margin] {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[$pin is_top_level_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          incr inputs
        }
      }
      if {$inputs < 2} continue
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        utl::warn FLW 948 "Shift-mode hold path to [get_full_name [[$path_end vertex] pin]] reaches [$inst getName] with no bypass cell before it; not mended."
      } elseif {[get_full_name $pin] ni $bypass_pins} {
        lappend bypass_pins [get_full_name $pin]
      }
      break
    }
  }

  # Up to ten buffers in front of each such pin, each kept while the worst
  # shift hold through the pin gains
  foreach name $bypass_pins {
    for {set stage 0} {$stage < 10} {incr stage} {
      set pin [get_pins $name]
      set before [route_eco_shift_slack $reset_ports $pin]
      if {$before eq "" || $before >= $shift_margin} break
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set buffer_name hold_eco_reset_$::route_eco_shift_buffers
      insert_buffer -buffer_cell $hold_master -load_pins $pin -buffer_name $buffer_name \
        -net_name ${buffer_name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      set buffer [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      set after [route_eco_shift_slack $reset_ports $pin]
      if {$after eq "" || $after <= $before} {
        utl::info FLW 949 [format "%s: shift buffer %d not kept (hold %+.1f to %s ps)." $name $stage $before $after]
        tile_clock::remove_buffer [$buffer getInst]
        break
      }
      incr ::route_eco_shift_buffers
      utl::info FLW 933 [format "%s: shift hold %+.1f to %+.1f ps, behind %s." \
        $name $before $after [[$buffer getInst] getName]]
    }
  }
  set worst [route_eco_shift_slack $reset_ports ""]
  utl::info FLW 952 [format "Shift-mode hold from the reset ports after %d buffers: %+.1f ps." $::route_eco_shift_buffers $worst]
}
# The constraints change here at the script's own level: set_false_path
# called inside a procedure stopped in run top-f12 with "list element in
# braces followed by ']'", raised where OpenSTA reads the caller's frames for
# the SDC line (sdc_file_line), and the stage went on without this repair.
set_case_analysis 1 [get_ports scan_mode]
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] \
  -to [get_cells {u_core_reset_sync.first_stage* u_reg_reset_sync.first_stage*}]
if {[catch {route_eco_shift_hold} message]} {
  utl::warn FLW 959 "Shift-mode hold repair stopped: $message"
}
set shift_buffers $::route_eco_shift_buffers
# The functional constraints again
set_case_analysis 0 [get_ports scan_mode]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Tile clock leaves
# ----------------------------------------------------------------------------

# The trim stage aims every tile clock pin at 8 ps late. A tile whose inputs
# still miss setup can take a later clock where its own outputs and its
# inputs' hold have room: on the database of run top-f22 after the flavour
# ECO, tile 8's leaf tile_clock_leaf_8 (a BUFx12f of the low flavour that
# drives only that tile's clk) set to the regular flavour took link_in[40]
# from -0.1 to +6.9 ps and the tile's worst input from -8.5 to -1.6 ps,
# while the tile's worst output path went from +21.4 to +8.6 ps. A flavour
# keeps the cell's footprint and pins, so the extracted parasitics still
# hold. For each tile with an input below the margin, its leaf goes one
# flavour slower at a time, at most to the regular one, while the tile's
# worst input gains 0.5 ps at least, the design's worst setup, the tile's
# worst output and the worst hold at the tile's inputs stay above the
# margin or no worse. The scan inputs are left out, as in the steps below.
# The cell that drives a net
proc route_eco_driver {net} {
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
}
proc route_eco_tile_inputs_slack {tile delay} {
  set worst 1e9
  foreach pin [get_pins -of_objects $tile -filter "direction==input"] {
    if {[string match */clk [get_full_name $pin]]} continue
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set scan_inputs [get_ports scan_in*]
set_false_path -setup -from $scan_inputs
set slow_tiles {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max $margin] {
  set pin [[$path_end vertex] pin]
  if {[$pin is_top_level_port]} continue
  set capture [[sta::sta_to_db_pin $pin] getInst]
  if {![[$capture getMaster] isBlock] || [[$capture getMaster] getName] ne "cfr_tile"} continue
  dict set slow_tiles [$capture getName] [get_cells -of_objects $pin]
}
set slower {SL L L R R R}
set leaf_swaps 0
dict for {tile_name tile} $slow_tiles {
  set clock_pin [get_pins -of_objects $tile -filter "name==clk"]
  set leaf [route_eco_driver [get_nets -of_objects $clock_pin]]
  if {[llength $leaf] != 1 || ![string match tile_clock_leaf_* [get_full_name $leaf]]} continue
  set inst [sta::sta_to_db_inst $leaf]
  while {1} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master match base flavour]} break
    set next [dict get $slower $flavour]
    if {$next eq $flavour} break
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if {$other eq "NULL"} break
    set inputs_before [route_eco_tile_inputs_slack $tile max]
    set hold_before [route_eco_tile_inputs_slack $tile min]
    set outputs_before [get_property $clock_pin slack_max]
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
    $inst swapMaster $other
    set inputs_after [route_eco_tile_inputs_slack $tile max]
    set hold_after [route_eco_tile_inputs_slack $tile min]
    set outputs_after [get_property $clock_pin slack_max]
    set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
    set report [format "inputs %+.1f to %+.1f ps, outputs %+.1f to %+.1f ps, input hold %+.1f to %+.1f ps, design setup %+.1f to %+.1f ps" \
      $inputs_before $inputs_after $outputs_before $outputs_after $hold_before $hold_after $setup_before $setup_after]
    if {$inputs_after < $inputs_before + 0.5 || $setup_after < min($setup_before, $margin) - 0.1
        || $outputs_after < min($outputs_before, $margin) || $hold_after < min($hold_before, $margin)} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      utl::info FLW 1020 "[$inst getName] of $tile_name: $master to ${base}_ASAP7_75t_$next not kept ($report)."
      break
    }
    incr leaf_swaps
    utl::info FLW 1021 "[$inst getName] of $tile_name: $master set to ${base}_ASAP7_75t_$next ($report)."
    if {$inputs_after >= $margin} break
  }
}
unset_path_exceptions -setup -from $scan_inputs
utl::info FLW 1022 "$leaf_swaps tile clock leaves set one flavour slower."

# ----------------------------------------------------------------------------
# Launch clock of the broadcast clones
# ----------------------------------------------------------------------------

# A leaf of the register tree whose registers launch a setup miss into a tile
# pin, and have setup to spare at their own D pins, is fed from the input of
# the node above it. That takes one buffer stage out of their clock. In the
# make signoff of 28fd24f, clkbuf_leaf_25_clk_regs clocked eight
# u_nco.freq clones at 449 ps, 20 ps after the register mean. Their paths
# into tiles 8 and 9 missed setup by up to 25.1 ps at SS, while their D pins
# kept 165 ps or more. The leaf keeps its place, and both of its input nets
# are routed again below. The new input's wire is not in the parasitics
# until then, so a move is kept only with 10 ps of setup to spare at the
# leaf's D pins beyond the stage it takes out.

# The scan inputs are left out here, as in the trim stage: the flow gives
# them the shift budget at the clk period, which sign-off does not.
set scan_inputs [get_ports scan_in*]
set_false_path -setup -from $scan_inputs
set rewired_nets {}
set launch_leaves {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max 0] {
  set pin [[$path_end vertex] pin]
  if {[$pin is_top_level_port]} continue
  set capture [[sta::sta_to_db_pin $pin] getInst]
  if {![[$capture getMaster] isBlock] || [[$capture getMaster] getName] ne "cfr_tile"} continue
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} continue
  set register [get_cells -of_objects $start]
  set clock_pin [get_pins -of_objects $register -filter "name==CLK"]
  if {[llength $clock_pin] == 0} continue
  set leaf [route_eco_driver [get_nets -of_objects $clock_pin]]
  if {[llength $leaf] == 1 && [string match clkbuf_leaf_* [get_full_name $leaf]]} {
    dict set launch_leaves [get_full_name $leaf] 1
  }
}
foreach name [dict keys $launch_leaves] {
  set leaf [get_cells $name]
  set leaf_input [get_pins -of_objects $leaf -filter "direction==input"]
  set old_net [get_nets -of_objects $leaf_input]
  set node [route_eco_driver $old_net]
  set node_input [get_pins -of_objects $node -filter "direction==input"]
  set new_net [get_nets -of_objects $node_input]
  if {[llength $new_net] != 1 || [route_eco_driver $new_net] eq ""} continue
  set stage [expr {[get_property $leaf_input arrival_max_rise] - [get_property $node_input arrival_max_rise]}]
  set spare ""
  foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==output"]] -filter "direction==input"] {
    # Dummy loads of the tree builder time nothing
    if {[string match clkload* [get_full_name [get_cells -of_objects $sink]]]} continue
    set data_pin [get_pins -of_objects [get_cells -of_objects $sink] -filter "name==D"]
    if {[llength $data_pin] == 0} {
      utl::info FLW 1004 "$name: [get_full_name $sink] is no register's clock pin."
      set spare -1.0
      break
    }
    set slack [get_property $data_pin slack_max]
    if {$spare eq "" || $slack < $spare} {
      set spare $slack
    }
  }
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$spare eq "" || $spare < $stage + 10.0} {
    utl::info FLW 1001 [format "%s: not fed higher, D setup %.1f ps against a stage of %.1f ps." $name $spare $stage]
    continue
  }
  set db_input [sta::sta_to_db_pin $leaf_input]
  set db_old [$db_input getNet]
  $db_input disconnect
  $db_input connect [sta::sta_to_db_net $new_net]
  set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_after  [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$setup_after <= $setup_before + 1.0 || $hold_after < min($hold_before, 0.0) - 0.1} {
    $db_input disconnect
    $db_input connect $db_old
    utl::info FLW 1002 [format "%s: fed higher not kept (setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps)." \
      $name $setup_before $setup_after $hold_before $hold_after]
    continue
  }
  lappend rewired_nets $db_old [$db_input getNet]
  utl::info FLW 1003 [format "%s fed from %s, one stage of %.1f ps earlier, D setup %.1f ps before; setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps." \
    $name [get_full_name $new_net] $stage $spare $setup_before $setup_after $hold_before $hold_after]
}

# A leaf whose registers cannot all give up a stage can still hold one
# whose own D pin can. On the database of run top-f22 after the flavour
# ECO, leaf 23 clocked u_nco.freq[7]_rep3, which launched tile 8's
# bc_freq[7] at -8.5 ps and had 132.6 ps of setup at its D pin, while
# u_nco.freq[17]_rep3 on the same leaf had 51.3 ps. Such a register's clock
# pin moves from the leaf's output net to its input net, which takes the
# leaf's own stage out of that register's clock alone, on the terms of a
# leaf above: 10 ps to spare at its D pin beyond the stage, since the new
# wire is not in the parasitics until the route; at least 1 ps of setup
# gained at the path's end; and the worst hold of the paths that the
# register launches above the margin or no worse than before. (A floor of
# 6 ps in study top-v20 refused u_nco.freq[15]_rep3 at +3.3 ps, and the
# repeater that took its place left tile 8's bc_freq[15] at -8.7 ps once
# routed.)
proc route_eco_hold_from {register} {
  set ends [find_timing_paths -path_delay min -from $register -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [[lindex $ends 0] slack]
}
set launch_registers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max 0] {
  set pin [[$path_end vertex] pin]
  if {[$pin is_top_level_port]} continue
  set capture [[sta::sta_to_db_pin $pin] getInst]
  if {![[$capture getMaster] isBlock] || [[$capture getMaster] getName] ne "cfr_tile"} continue
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} continue
  set register [get_cells -of_objects $start]
  if {[dict exists $launch_registers $register]} continue
  dict set launch_registers $register $pin
}
set moved_registers 0
dict for {register end_pin} $launch_registers {
  set register_name [get_full_name $register]
  set clock_pin [get_pins -of_objects $register -filter "name==CLK"]
  set data_pin [get_pins -of_objects $register -filter "name==D"]
  if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} continue
  set leaf [route_eco_driver [get_nets -of_objects $clock_pin]]
  if {[llength $leaf] != 1 || ![string match clkbuf_leaf_* [get_full_name $leaf]]} continue
  set leaf_input [get_pins -of_objects $leaf -filter "direction==input"]
  set leaf_output [get_pins -of_objects $leaf -filter "direction==output"]
  set upper [get_nets -of_objects $leaf_input]
  set stage [expr {[get_property $leaf_output arrival_max_rise] - [get_property $leaf_input arrival_max_rise]}]
  set spare [get_property $data_pin slack_max]
  set end_before [get_property $end_pin slack_max]
  if {$spare < $stage + 10.0} {
    utl::info FLW 1014 [format "%s: clock not moved above %s, D setup %.1f ps against a stage of %.1f ps." \
      $register_name [get_full_name $leaf] $spare $stage]
    continue
  }
  set hold_before [expr {[route_eco_hold_from $register] * 1e12}]
  set db_clock [sta::sta_to_db_pin $clock_pin]
  set db_old [$db_clock getNet]
  $db_clock disconnect
  $db_clock connect [sta::sta_to_db_net $upper]
  set end_after [get_property $end_pin slack_max]
  set spare_after [get_property $data_pin slack_max]
  set hold_after [expr {[route_eco_hold_from $register] * 1e12}]
  if {$end_after < $end_before + 1.0 || $spare_after < $margin || $hold_after < min($hold_before, $margin)} {
    $db_clock disconnect
    $db_clock connect $db_old
    utl::info FLW 1015 [format "%s: clock above %s not kept (setup at %s %+.1f to %+.1f ps, D setup %+.1f ps, hold %+.1f to %+.1f ps)." \
      $register_name [get_full_name $leaf] [get_full_name $end_pin] $end_before $end_after $spare_after $hold_before $hold_after]
    continue
  }
  lappend rewired_nets $db_old [$db_clock getNet]
  incr moved_registers
  utl::info FLW 1016 [format "%s: clock moved above %s to %s, a stage of %.1f ps; setup at %s %+.1f to %+.1f ps, D setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps." \
    $register_name [get_full_name $leaf] [get_full_name $upper] $stage [get_full_name $end_pin] $end_before $end_after $spare $spare_after $hold_before $hold_after]
}
utl::info FLW 1017 "$moved_registers launch registers clocked one stage higher."
unset_path_exceptions -setup -from $scan_inputs

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Each capture pin below the margin gets up to three buffers in front of
# it, each kept while its setup slack stays at or above the margin.
# After insert_buffer the pin's old net keeps its extracted parasitics, in
# which the new buffer's input is no node, so the session reads that net's
# wire delay as zero until the route is redone. In run top-f12 that made a
# buffer on u_eq_bank.e1_data[118] read as a loss (hold -4.5 to -4.6 ps)
# where the pin had 7.1 ps of wire, and the stage left two misses that
# sign-off then showed. The slack with a buffer is therefore read with the
# wire delay from the driver to the pin before the insertion added back,
# since the buffer stands where the pin is and the route gives its input
# that wire again.
proc route_eco_arrival_min {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
proc route_eco_wire_min {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 0.0
  }
  # The path's pins run from the endpoint back: the second is the driver
  set pins [[[lindex $ends 0] path] pins]
  if {[llength $pins] < 2} {
    return 0.0
  }
  return [expr {max(0.0, [route_eco_arrival_min $pin] - [route_eco_arrival_min [lindex $pins 1]])}]
}
set added_pins {}
set setup_floor [expr {min($margin, [sta::worst_slack_cmd max] * 1e12)}]
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $margin] {
  set pin [[$path_end vertex] pin]
  if {[$pin is_top_level_port]} continue
  lappend added_pins [get_full_name $pin]
}
set hold_buffers 0
foreach name $added_pins {
  set pin [get_pins $name]
  # Wire delay that earlier buffers on this pin took out of the session
  set credit 0.0
  for {set stage 0} {$stage < 3} {incr stage} {
    set before [expr {[get_property $pin slack_min] + $credit}]
    if {$before >= $margin} break
    set wire [route_eco_wire_min $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer_name hold_eco_$hold_buffers
    insert_buffer -buffer_cell $hold_master -load_pins $pin -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set buffer [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set buffer_name [[$buffer getInst] getName]
    set setup [get_property $pin slack_max]
    set after [expr {[get_property $pin slack_min] + $credit + $wire}]
    if {$setup < $setup_floor || $after <= $before} {
      utl::info FLW 994 [format "%s: buffer %d not kept (hold %+.1f to %+.1f ps with %.1f ps of wire added back, setup %+.1f ps)." \
        $name $stage $before $after $wire $setup]
      tile_clock::remove_buffer [$buffer getInst]
      break
    }
    set credit [expr {$credit + $wire}]
    incr hold_buffers
    utl::info FLW 992 [format "%s: hold %+.1f to %+.1f ps with %.1f ps of wire added back, setup %+.1f ps, behind %s." \
      $name $before $after $wire $setup $buffer_name]
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# repair_design finds the misses on the routed parasitics, but a net that it
# makes has none, so it sizes the new buffer for a wire-load estimate of
# almost nothing. The routed loads of such nets reach 34 fF over about
# 190 um (top-f9), so every weaker buffer that it adds is set to BUFx12f of the
# same threshold flavour (place10925, a BUFx12f on 22.2 fF of routed load,
# read 21.6 ps at SS in the same run).
repair_design -slew_margin 5 -cap_margin 0
set new_insts {}
set slew_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]]} {
    lappend new_insts $inst
    if {[string match hold_eco_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      utl::error FLW 988 "repair_design added [$inst getName] as $master, which is not a buffer."
    }
    if {[regexp {^BUFx(16f|24)_} $master]} {
      # Already stronger: in run top-v5 the repair chose one BUFx16f
      incr slew_buffers
      continue
    }
    set strong [regsub {^[A-Za-z0-9]+_} $master BUFx12f_]
    set slew_master [[ord::get_db] findMaster $strong]
    if {$slew_master eq "NULL"} {
      utl::error FLW 989 "$strong is missing from the libraries."
    }
    $inst swapMaster $slew_master
    incr slew_buffers
    utl::info FLW 987 "[$inst getName]: $master set to $strong."
  }
}

# repair_design judges its repair of a net on its own wire estimate, so a
# long net routed on M2 can stay over the limit: net11631 (109 um, 4.6 kohm
# and 34.7 fF) read 357.6 ps at _27754_/A at SS in run top-f14 and was left
# as it was. The driver of each pin still over the limit less the margin is
# set to BUFx12f of its flavour when it is a weaker buffer, and legalized
# and routed again with the new cells. The limit is tightened for this
# session only, since the stage writes no constraints.
set slew_limit 320.0
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set driver_fixes 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line match name slew]} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  # A bus pin of a tile is found with the subscripts of its instance
  # escaped and its own left as they are: the fully escaped name found no
  # pin at g_tile[12].u_tile/bc_freq[18] in run top-f19 (FLW-0957).
  if {[llength $pin] == 0 && [string first / $name] > 0} {
    set slash [string last / $name]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]]
  }
  # A bus port is found by its plain name, whose subscript the pattern
  # matcher reads as a bit: the escaped name found no scan_out port in run
  # top-f15 (FLW-0957 at scan_out[5] and scan_out[18]).
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {[llength $port] == 1} {
    set net [[sta::sta_to_db_port $port] getNet]
  } else {
    utl::warn FLW 957 "Slew miss at $name ($slew ps): neither a pin nor a port, left as it is."
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    utl::warn FLW 956 "Slew miss at $name ($slew ps): no driver, left as it is."
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]

  # A tile pin at the far end of a strong driver's net: the pins of that
  # net within 60 um of it get a buffer of their own at their centre, so
  # that the driver's wire ends at that buffer. In run top-f19 a BUFx16f
  # drove bc_freq[18] of tiles 12 to 15 over 37.8 fF of wire, and tile 12's
  # pin, 144 um away, read 334.7 ps at SS with 44.6 ps of setup.
  if {[llength $pin] == 1 && [lsearch -exact $new_insts $inst] < 0 && [regexp {^BUFx(12f|16f|24)_} $master]
      && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found miss_x miss_y
    set group {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      if {abs($x - $miss_x) + abs($y - $miss_y) > 60000} continue
      lappend group $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $group] / 1000.0}] [expr {$sum_y / [llength $group] / 1000.0}]]
    set setup_before [get_property $pin slack_max]
    set split_name slew_split_$driver_fixes
    insert_buffer -buffer_cell [regsub {^[A-Za-z0-9]+_} $master BUFx12f_] -load_pins $group \
      -buffer_name $split_name -net_name ${split_name}_net -location $centre
    set split [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set setup_after [get_property $pin slack_max]
    if {$setup_after < $margin} {
      utl::warn FLW 1005 [format "Slew miss at %s (%s ps): split buffer not kept (setup %+.1f to %+.1f ps)." \
        $name $slew $setup_before $setup_after]
      tile_clock::remove_buffer [$split getInst]
      continue
    }
    lappend new_insts [$split getInst]
    incr driver_fixes
    utl::info FLW 1006 [format "%s at %s ps: %d pins of %s behind %s at (%.1f, %.1f), setup %+.1f to %+.1f ps." \
      $name $slew [llength $group] [$net getName] [[$split getInst] getName] {*}$centre $setup_before $setup_after]
    continue
  }
  if {[lsearch -exact $new_insts $inst] >= 0 || ![regexp {^BUFx[0-9]+f?_} $master]
      || [regexp {^BUFx(12f|16f|24)_} $master]} {
    utl::warn FLW 955 "Slew miss at $name ($slew ps): driver [$inst getName] ($master) left as it is."
    continue
  }
  set strong [regsub {^[A-Za-z0-9]+_} $master BUFx12f_]
  set strong_master [[ord::get_db] findMaster $strong]
  if {$strong_master eq "NULL"} {
    utl::error FLW 954 "$strong is missing from the libraries."
  }
  $inst swapMaster $strong_master
  dict unset statuses [$inst getName]
  lappend new_insts $inst
  incr driver_fixes
  utl::info FLW 953 "$name at $slew ps: driver [$inst getName] $master set to $strong."
}
utl::info FLW 958 "$driver_fixes slew misses mended by a BUFx12f driver or a split buffer."
utl::info FLW 993 "[llength $new_insts] cells added, $shift_buffers of them shift-mode reset hold buffers, $hold_buffers hold buffers, $slew_buffers slew buffers."

# ----------------------------------------------------------------------------
# Placement and routes of the new cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

if {[llength $new_insts] == 0 && [llength $rewired_nets] == 0} {
  utl::info FLW 997 "Nothing to mend, routed database kept as it was."
  exit
}

# The new cells' nets, and those of their neighbours within 1.5 um. An ECO
# route of run top-v4 stopped on DRT-1231 at a neighbour's pin that a hold
# buffer had left without an access point, so the neighbours' signal nets
# are routed again too.
set boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 1500}] [expr {[$box yMin] - 1500}] \
                      [expr {[$box xMax] + 1500}] [expr {[$box yMax] + 1500}]]
}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set near [expr {[lsearch -exact $new_insts $inst] >= 0}]
  foreach area $boxes {
    if {$near} break
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact $new_insts $inst] < 0} continue
    dict set touched [$net getName] $net
  }
}
foreach net $rewired_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 995 "[dict size $touched] nets routed again."

# Pins at a worker boundary of the router's third iteration. The route of
# runs top-f22 and top-v20 stopped on DRT-1231 ("does not have access
# point") at the start of its third iteration, at
# u_burst_ctx.entry_valid[176]/SI and then u_eq_bank.e1_data[8]/SI, and
# that of run top-f24 at u_eq_bank.e1_data[215]/SE. The M2 shape of each of
# those pins crosses a line of the 570 nm gcell grid, 79, 86 and 121, and
# the part on one side, 2, 8 and 17 nm wide, holds no M1 track (M1 and M3
# have the same tracks, 36 nm apart). The three lines are 7k+2, which fits
# the edges of workers seven gcells wide set five gcells back; that is read
# from these pins, not from the router's source. The nets of every M2 pin
# that crosses a line 7k+2 with no M1 track on one side are routed again
# from the start, before the route. With the pins within 10 nm of such a
# line, studies top-v21 and top-v22 routed top-f22's ECO in one attempt
# with no violation left, and run top-f24 stopped at the 17 nm one.
set sliver_lines [[$block getGCellGrid] getGridX]
if {[llength $sliver_lines] < 10} {
  utl::error FLW 1032 "The routed database has no gcell grid to place the router's workers by."
}
set sliver_step   [expr {[lindex $sliver_lines 1] - [lindex $sliver_lines 0]}]
set sliver_first  [lindex $sliver_lines 2]
set sliver_period [expr {7 * $sliver_step}]
set sliver_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M1]] getGridX]
if {[llength $sliver_tracks] < 2} {
  utl::error FLW 1032 "The routed database has no M1 tracks."
}
set sliver_track0 [lindex $sliver_tracks 0]
set sliver_pitch  [expr {[lindex $sliver_tracks 1] - $sliver_track0}]

# Whether x = a to b holds an M1 track
proc sliver_has_track {a b} {
  set k [expr {int(ceil(double($a - $::sliver_track0) / $::sliver_pitch))}]
  return [expr {$::sliver_track0 + $k * $::sliver_pitch <= $b}]
}

set sliver_nets [dict create]
set sliver_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set lx     [[$inst getBBox] xMin]
  set width  [$master getWidth]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
        switch $orient {
          R0 - MX   { set x0 [expr {$lx + [$shape xMin]}]; set x1 [expr {$lx + [$shape xMax]}] }
          MY - R180 { set x0 [expr {$lx + $width - [$shape xMax]}]; set x1 [expr {$lx + $width - [$shape xMin]}] }
          default   { utl::error FLW 1032 "Cell [$inst getName] has orientation $orient." }
        }
        # The first boundary line right of the shape's left edge
        set k [expr {int(ceil(double($x0 + 1 - $sliver_first) / $sliver_period))}]
        set line [expr {$sliver_first + $k * $sliver_period}]
        if {$line >= $x1} continue
        if {![sliver_has_track $x0 [expr {$line - 1}]] || ![sliver_has_track [expr {$line + 1}] $x1]} {
          dict set sliver_nets [$net getName] $net
          lappend sliver_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
set sliver_cleared 0
foreach net [dict values $sliver_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr sliver_cleared
  }
}
utl::info FLW 1033 "[llength [lsort -unique $sliver_pins]] M2 pins across a worker boundary of the third iteration with no M1 track on one side; $sliver_cleared of their nets routed again."

# The router can stop on DRT-1231, a pin without an access point, at a net
# that this stage did not touch: u_burst_ctx.entry_valid[207]/SI in run
# top-f11, 130 um from the nearest new cell, in the second pass of repair,
# and u_burst_ctx.entry_valid[176]/SI in runs top-f22 and top-v20 at the
# start of the third iteration, 35 minutes in, where no new cell stood
# within 2 um. A pin_access run over every cell before the route did not
# prevent it in top-v20. The step above routes the nets of such pins again
# beforehand.
# The wires of every signal net on that pin's cell and on the cells within
# 1.5 um of it are then taken out too, and the route runs again, up to
# three times. A route that still stops
# leaves the database of the flavour ECO in place, and sign-off then shows
# the misses that this stage was to mend.
global_route -end_incremental
set attempt 0
while {1} {
  incr attempt
  set route_log ""
  # tee runs its command's words as given, without substitution: with the
  # command in braces, run top-f12 routed clean and then stopped on a report
  # named "$::env(REPORTS_DIR)/..." (ODB-0269), so the words are built here.
  # Ten iterations: the second attempt of runs top-f16 to top-f19 reached
  # its final count by its fifth iteration and kept it to the 64th, the
  # router's default, at about a minute each.
  set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt -verbose 1 \
                       -droute_end_iter 10]
  if {![catch {tee -variable route_log $route_command} message]} {
    break
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  if {$attempt >= 3 || [llength $pins] == 0} {
    utl::warn FLW 998 "ECO route stopped ($message) in attempt $attempt, routed database kept as it was before this stage."
    exit
  }
  set cleared 0
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::warn FLW 986 "ECO route stopped ($message) at $pin, whose cell is not in the database; routed database kept as it was before this stage."
      exit
    }
    # The cell's own nets and those of the cells within 1.5 um of it, whose
    # wires can stand in the pin's way
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 1500}]
    set y0 [expr {[$box yMin] - 1500}]
    set x1 [expr {[$box xMax] + 1500}]
    set y1 [expr {[$box yMax] + 1500}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} continue
      set near [$other getBBox]
      if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
    }
  }
  utl::info FLW 985 "ECO route attempt $attempt stopped ($message) at [join [lsort -unique $pins] {, }]; $cleared nets on those cells cleared, routing again."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
