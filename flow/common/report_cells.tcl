# ============================================================================
# report_cells.tcl : cell count, area and threshold-voltage share
# ============================================================================

set source [expr {[info exists ::env(CELLS_SOURCE)] ? $::env(CELLS_SOURCE) : "1_synth"}]
read_db $::env(RESULTS_DIR)/$source.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Counts by flavour, taps and fill left out
array set count {L 0 R 0 SL 0}
array set area  {L 0.0 R 0.0 SL 0.0}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    incr flops
  }
}

set total      [expr {$count(L) + $count(R) + $count(SL)}]
set total_area [expr {$area(L) + $area(R) + $area(SL)}]
set report     [open $::env(REPORTS_DIR)/${source}_cells.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-8s %8s %8s %10s" flavour cells share area_um2]
  foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts $channel [format "%-8s %8d %7.1f%% %10.2f" $label $count($flavour) \
      [expr {100.0 * $count($flavour) / $total}] $area($flavour)]
  }
  puts $channel [format "%-8s %8d %8s %10.2f" total $total "" $total_area]
  puts $channel [format "%-8s %8d" flops $flops]
}
close $report

set share [expr {100.0 * $count(SL) / $total}]
# The limit binds the placed and later netlists. Repair swaps flavours
# afterwards, so a synthesized netlist over it only gets a warning.
set message [format "SLVT cells are %.1f%% of %d, above the limit of %s%%." $share $total $::env(SLVT_SHARE_LIMIT)]
if {$share > $::env(SLVT_SHARE_LIMIT)} {
  if {$source eq "1_synth"} {
    utl::warn FLW 906 $message
  } else {
    utl::error FLW 903 $message
  }
}
