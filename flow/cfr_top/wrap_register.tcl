# ============================================================================
# wrap_register.tcl : wrap link registers above tile 0's link inputs
# ============================================================================

# The placer put every wrap_z register beside tile 15's link_out pins, on
# the side whose paths have +218 ps (T4, top), and left wires of up to
# 83 um to tile 0's link_in pins, where the T4 capture in tile 0 missed
# setup by 5.6 ps at SS (wrap_z[1], study top-v7). Each register, with the
# inverter or buffers behind it and the cell that drives its D, is put in
# the north band above its own link_in pin, and the legalizer settles it
# there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile  [$block findInst {g_tile\[0\].u_tile}]
if {$tile eq "NULL"} {
  utl::error FLW 907 "Tile 0 is missing, so the wrap registers cannot be placed."
}
set band_y [expr {[[$tile getBBox] yMax] + 1000}]

proc wrap_register_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set moved 0
foreach iterm [$tile getITerms] {
  if {![string match {link_in\[*} [[$iterm getMTerm] getName]]} continue
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    utl::error FLW 908 "Tile 0 pin [[$iterm getMTerm] getName] has no shape."
  }

  # Back through buffers and inverters to the register
  set cells {}
  set inst [wrap_register_driver [$iterm getNet]]
  while {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
      set inst NULL
      break
    }
    lappend cells $inst
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input [$pin getNet]
      }
    }
    set inst [wrap_register_driver $input]
  }
  if {$inst eq "NULL" || ![string match {wrap_z*} [$inst getName]]} {
    utl::error FLW 909 "Tile 0 pin [[$iterm getMTerm] getName] is not driven by a wrap_z register."
  }

  # The load enable's gates go along, since they read the register's own
  # output: every gate in the D cone, up to three levels, that drives
  # nothing but the register and gates already taken
  set cone [list $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set gate [wrap_register_driver $net]
      if {$gate eq "NULL" || [lsearch -exact $cone $gate] >= 0 || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
      set private 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $cone [$load getInst]] < 0} {
          set private 0
        }
      }
      if {!$private} continue
      lappend cone $gate
      lappend cells $gate
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
    set nets $next
  }

  foreach cell [linsert $cells 0 $inst] {
    $cell setLocation $pin_x $band_y
    $cell setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 934 "$moved wrap registers placed above tile 0's link_in pins."
