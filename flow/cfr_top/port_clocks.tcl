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
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  build_group $prefix [lrange $sorted 0 [expr {$half - 1}]] $input [expr {$levels - 1}] ${path}0
  build_group $prefix [lrange $sorted $half end] $input [expr {$levels - 1}] ${path}1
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
  utl::info FLW 953 "Band $band: [llength $sinks] port registers on [expr {1 << $depth}] leaf drivers, $depth levels below the root."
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
