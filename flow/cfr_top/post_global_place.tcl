# ============================================================================
# post_global_place.tcl (top): the common step after global placement
# (register clones, then scan chains by location), then an input buffer by
# each of the top's own scan_in ports
# ============================================================================
# The stitch connects scan_in[N] straight to the serial input of its chain's
# first flop. Sign-off's electrical check wants a buffer or pad on every
# digital port, and the placement's repair adds a buffer only where the wire
# is long: in run top-f22, scan_in[43] reached u_reg_if.reg_rdata[29]/SI
# with no cell between. Each scan_in port of the top's chains therefore gets
# a buffer of its own beside the port here. The tiles' chains are left as
# they are.

uplevel #0 [list source [file join [file dirname [file dirname [file normalize [info script]]]] \
                           common post_global_place.tcl]]

namespace eval scan_in_buffers {}

proc scan_in_buffers::insert {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # The stitch's own buffer cell
  set cell [expr {[info exists ::env(SCAN_BUFFER_CELL)] ? $::env(SCAN_BUFFER_CELL) : $::env(HOLD_BUF_CELL)}]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1030 "No buffer cell $cell."
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }

  set count 0
  foreach pair $::env(SCAN_CHAINS) {
    incr count [lindex [split $pair :] 1]
  }
  set first $::env(SCAN_PORT_OFFSET)
  set added 0
  for {set index $first} {$index < $first + $count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 1030 "scan_in\[$index\] is missing or unconnected after the stitch."
    }
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 0} {
      utl::error FLW 1030 "scan_in\[$index\] drives no cell after the stitch."
    }
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        utl::error FLW 1030 "scan_in\[$index\] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a serial input."
      }
    }

    # The loads move to a new net behind the buffer
    set inner [odb::dbNet_create $block "scan_in_buffered_${index}"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_${index}"]
    [$buffer findITerm $input] connect $port_net
    [$buffer findITerm $output] connect $inner

    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 1031 "Input buffers ($cell) on $added scan_in ports, scan_in\[$first\] to scan_in\[[expr {$first + $count - 1}]\]."
}

scan_in_buffers::insert
