# ============================================================================
# scan_swap.tcl : replaces every flop by its scan twin
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Serial inputs are tied low until the chains are stitched. One tie drives
# them all here, and repair_tie_fanout below gives each flop its own.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_net  [odb::dbNet_create $block scan_tie_low]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
[$tie_inst findITerm $tie_pin] connect $tie_net

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![$plain isSequential] || [$plain isBlock] || [string match ICG* [$plain getName]]} continue
  if {![regexp {^DFFHQNx[0-9]+_(ASAP7_75t_[A-Z]+)$} [$plain getName] -> suffix]} {
    utl::error FLW 904 "Flop [$inst getName] ([$plain getName]) has no scan twin."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
utl::info FLW 905 "Replaced $swapped flops by scan flops."

set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_pin
