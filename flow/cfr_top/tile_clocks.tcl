# ============================================================================
# tile_clocks.tcl : tile clock pins early by the tiles' insertion delay
# ============================================================================

# The tree builder puts the tiles on a macro tree of their own, and its
# leaves can drive several tiles over long wires. Each tile clock pin must
# see the clock earlier than the top's registers by the tile's own insertion
# delay, so that both levels' registers are clocked together. A late pin is
# given its own buffer from the net ahead of its leaf, and every pin is then
# padded with buffers up to its target.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Insertion delay of the tile, from its slow view
set view [open $::env(TILE_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  utl::error FLW 930 "No max_clock_tree_path in $::env(TILE_SLOW_LIB)."
}

set tolerance    10.0
set pad_delay    22.0
set drive_delay  90.0
set pad_master   [$db findMaster BUFx4_ASAP7_75t_L]
set drive_master [$db findMaster BUFx8_ASAP7_75t_L]

proc clock_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq ""} {
    utl::error FLW 931 "No clock arrival at $pin."
  }
  return $value
}

proc new_stage {master name input x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Mean clock arrival at the top's own registers
estimate_parasitics -placement
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set total [expr {$total + [clock_arrival [$inst getName]/CLK]}]
  incr count
}
set target [expr {$total / $count - $insertion}]
utl::info FLW 932 [format "Registers %.1f ps on average, tile pins aimed at %.1f ps." [expr {$total / $count}] $target]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_tile"} {
    lappend tiles $inst
  }
}

# A late pin gets a buffer of its own, fed from the first net up the macro
# tree that leaves room for that buffer and its wire
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

set regrown 0
foreach tile $tiles {
  set name [$tile getName]
  set pin  [$tile findITerm clk]
  set before [clock_arrival $name/clk]
  if {$before <= $target + $tolerance} continue
  set net [$pin getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {[net_arrival $net] + $drive_delay <= $target} break
  }
  lassign [$pin getAvgXY] found x y
  $pin disconnect
  $pin connect [new_stage $drive_master ${name}_clock_drive $net $x $y]
  incr regrown
}

# The new drivers can sit far from the nets that feed them
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Every pin padded up to its target, one buffer at a time
set padded 0
foreach tile $tiles {
  set name [$tile getName]
  set pin  [$tile findITerm clk]
  lassign [$pin getAvgXY] found x y
  set stage 0
  while {[clock_arrival $name/clk] < $target - $pad_delay / 2 && $stage < 16} {
    set input [$pin getNet]
    $pin disconnect
    $pin connect [new_stage $pad_master ${name}_clock_pad$stage $input $x $y]
    estimate_parasitics -placement
    incr stage
    incr padded
  }
}

foreach tile $tiles {
  set name [$tile getName]
  set offset [expr {[clock_arrival $name/clk] - $target}]
  utl::info FLW 933 [format "%s clock at %.1f ps, %+.1f ps from its target." $name [clock_arrival $name/clk] $offset]
}
utl::info FLW 934 "$regrown tile clock pins given their own driver, $padded pad buffers added."
