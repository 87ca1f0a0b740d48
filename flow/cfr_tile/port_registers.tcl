# ============================================================================
# port_registers.tcl : output registers in SLVT and beside their pins
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Cells from an output port back to its register through buffers and
# inverters, register first, and whether every net on the way has a single
# load. Empty where no register drives the port that way.
proc port_chain {bterm} {
  set net   [$bterm getNet]
  set cells {}
  set alone 1
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {$loads != 1} {
      set alone 0
    }
    set master [$driver getMaster]
    if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
      return [list [concat [list $driver] [lreverse $cells]] $alone]
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return {}
    }
    lappend cells $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Flavour
# ----------------------------------------------------------------------------

# Clock to QN of the LVT scan flop takes most of an output's budget, and the
# resizer cannot swap it because SDF* are dont_use. The SLVT flop of the same
# size and area gave a red_ output 16 ps at the slow corner after the tree
# (run tile-f3).
set resized {}
set chains  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  lassign [port_chain $bterm] chain alone
  if {![llength $chain]} continue
  lappend chains $bterm $chain $alone

  set register [lindex $chain 0]
  if {[regexp {^(SDFHx[0-9]+)_ASAP7_75t_(L|R)$} [[$register getMaster] getName] -> cell]} {
    $register swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    lappend resized [$register getName]
  }
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Where a register drives only its port, the inverter after the QN-only flop
# serves as the port's buffer. The port buffer and any placement buffer on
# that path are bypassed and removed, which takes a stage off it.
set removed 0
set moving  {}
foreach {bterm chain alone} $chains {
  if {!$alone} continue
  set kept $chain
  if {[lsearch -glob [lmap inst $chain {[$inst getMaster] getName}] INV*] >= 0} {
    set kept {}
    foreach inst $chain {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend kept $inst
        continue
      }
      set input      [signal_pin $inst 0]
      set output     [signal_pin $inst 1]
      set upstream   [$input getNet]
      set downstream [$output getNet]
      set driver     [signal_pin [lindex $kept end] 1]
      $input disconnect
      $output disconnect
      $driver disconnect
      $driver connect $downstream
      odb::dbNet_destroy $upstream
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  lappend moving $bterm $kept
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# A register that drives only its port goes with its inverter to the core
# point nearest the pin. Detailed placement legalizes them, and repair then
# sees the longer data wire.
set moved    0
set distance 0.0
set farthest 0.0
set farthest_name ""
foreach {bterm chain} $moving {
  set pin   [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst $chain {
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y))}]
    lassign [$inst getLocation] old_x old_y
    set step [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$inst eq [lindex $chain 0]} {
      incr moved
      set distance [expr {$distance + $step}]
      if {$step > $farthest} {
        set farthest $step
        set farthest_name [$inst getName]
      }
    }
  }
}

utl::info FLW 950 "Swapped [llength [lsort -unique $resized]] output registers to SLVT."
utl::info FLW 951 [format "Moved %d output registers beside their pins, %.1f um in all, at most %.1f um (%s), and removed %d buffers." \
                     $moved $distance $farthest $farthest_name $removed]
