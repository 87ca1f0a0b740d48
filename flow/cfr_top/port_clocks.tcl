# ============================================================================
# port_clocks.tcl : clock distribution of the port registers
# ============================================================================

# The registers of the functional data ports left the tree builder in
# pre_cts.tcl. Their budgets count from the mean clock arrival of all
# registers, and sign-off holds them within 50 ps of it at SS. They stand
# in bands, and each band gets a tree of its own here. Its registers are
# split in halves along the band, the same number of times
# for every group, each group gets a leaf driver and each split a node, so
# that every register is the same number of stages from the band's root. A
# feed from the clock port reaches each root, and a pad in front of each
# root sets the band's mean.
source [file join [file dirname [info script]] tile_clock_tree.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set group_limit 40
set span_limit  30.0

# Bands: the port registers stand in strips along the west edge, in the
# vertical channel and along the east edge. A gap of more than 20 um
# across the die starts a new band, so that no branch of a band's tree
# crosses a column of tiles, where only M7 runs across.
set bands {}
set band 0
set last_x ""
foreach entry [lsort -real -index 1 [lmap inst $::port_clock_sinks {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  list $inst $x $y
}]] {
  set x [lindex $entry 1]
  if {$last_x ne "" && $x - $last_x > 20 * $dbu} {
    incr band
  }
  set last_x $x
  dict lappend bands $band $entry
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Halves of a group along its longer side. The cut goes to the widest gap
# between neighbours in the middle third, so that a leaf does not span two
# clusters: port registers stand where their data is, and in run top-f6 a
# leaf cut by count alone spread over 180 um (clock slew 224 ps at TT).
proc split_group {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest 0
  for {set index [expr {max(1, int(ceil($count / 3.0)))}]} {$index <= min($count - 1, int($count * 2 / 3.0))} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest || ($gap == $widest && abs($index - $count / 2.0) < abs($cut - $count / 2.0))} {
      set widest $gap
      set cut $index
    }
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Largest half-perimeter of a leaf's registers, in um, at a depth
proc leaf_span {sinks levels} {
  if {$levels == 0 || [llength $sinks] < 2} {
    set xs {}
    set ys {}
    foreach sink $sinks {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                  / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set span 0.0
  foreach half [split_group $sinks] {
    set span [expr {max($span, [leaf_span $half [expr {$levels - 1}]])}]
  }
  return $span
}

proc build_group {prefix sinks input levels path} {
  lassign [centre $sinks] x y
  if {$levels == 0} {
    set leaf [tile_clock::add_buffer $tile_clock::leaf_master ${prefix}_leaf_$path $input $x $y 0]
    foreach sink $sinks {
      [[lindex $sink 0] findITerm CLK] connect [[$leaf findITerm Y] getNet]
    }
    return
  }
  if {$path ne ""} {
    set node [tile_clock::add_buffer $tile_clock::node_master ${prefix}_node_$path $input $x $y]
    set input [[$node findITerm Y] getNet]
  }
  lassign [split_group $sinks] lower upper
  build_group $prefix $lower $input [expr {$levels - 1}] ${path}0
  build_group $prefix $upper $input [expr {$levels - 1}] ${path}1
}

# ----------------------------------------------------------------------------
# Feed and tree of each band
# ----------------------------------------------------------------------------

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2 * $dbu}]

dict for {band sinks} $bands {
  if {[llength $sinks] == 0} continue
  set prefix port_clock_$band
  set depth [expr {max(0, int(ceil(log(double([llength $sinks]) / $group_limit) / log(2))))}]

  # Deeper while a leaf spans more than span_limit um and keeps 8 registers
  while {[leaf_span $sinks $depth] > $span_limit && [llength $sinks] >= (16 << $depth)} {
    incr depth
  }
  lassign [centre $sinks] root_x root_y

  # Along the north margin to above the root, then down the band
  set net [[$block findBTerm clk] getNet]
  set corner_x $root_x
  set corner_y $port_y
  set length [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / $dbu}]
  set stages [expr {max(1, int(ceil($length / 120.0 - 0.05)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $dbu * $stage / $stages}]
    set leg [expr {abs($root_x - $port_x)}]
    if {$along <= $leg} {
      set x [expr {$port_x + ($root_x > $port_x ? 1 : -1) * $along}]
      set y $port_y
    } else {
      set x $root_x
      set y [expr {$port_y - ($along - $leg)}]
    }
    set buffer [tile_clock::add_buffer $tile_clock::node_master ${prefix}_feed_$stage $net $x $y]
    set net [[$buffer findITerm Y] getNet]
  }
  set root [tile_clock::add_buffer $tile_clock::node_master ${prefix}_root $net $root_x $root_y]
  build_group $prefix $sinks [[$root findITerm Y] getNet] $depth ""
  utl::info FLW 953 [format "Band %d: %d port registers on %d leaf drivers, %d levels below the root, leaves up to %.1f um across." \
    $band [llength $sinks] [expr {1 << $depth}] $depth [leaf_span $sinks $depth]]
}

# Outliers of a band to a nearer leaf of the same band
dict for {band sinks} $bands {
  set nets [lmap leaf [tile_clock::instances port_clock_${band}_leaf_*] {[$leaf findITerm Y] getNet}]
  set moved [tile_clock::reassign_far_sinks $nets $span_limit]
  utl::info FLW 954 "Band $band: $moved port registers moved to a nearer leaf."
}

detailed_placement

# ----------------------------------------------------------------------------
# Delay to the mean
# ----------------------------------------------------------------------------

set tile_clock::end_edit {estimate_parasitics -placement}
estimate_parasitics -placement
tile_clock::report_ports built
foreach band [dict keys $bands] {
  tile_clock::set_pad port_clock_$band 5.0 [list tile_clock::port_offset $band]
}
tile_clock::size_port_leaves
tile_clock::edit {detailed_placement}
tile_clock::report_ports placed

foreach inst [tile_clock::instances port_clock_*] {
  $inst setPlacementStatus FIRM
}
