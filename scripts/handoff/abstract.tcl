# ============================================================================
# abstract.tcl : LEF abstract and final netlists of a routed level
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract.tcl: setting $name is missing"
  }
  return $::env($name)
}

set design [setting HANDOFF_DESIGN]

read_db [setting HANDOFF_ODB]
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "abstract.tcl: the database holds [$block getName], not $design"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers [setting HANDOFF_LEF]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Physical-only cells have supply pins alone: fill, tap and decap
array set used {}
foreach inst [$block getInsts] {
  incr used([[$inst getMaster] getName])
}
set physical {}
foreach name [lsort [array names used]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
foreach name $physical {
  puts "physical-only $name $used($name)"
}

write_verilog -remove_cells $physical [setting HANDOFF_NETLIST]
write_verilog -include_pwr_gnd [setting HANDOFF_PHYSICAL_NETLIST]
