# ============================================================================
# scan_swap.tcl : scan flops at the top, macros left alone
# ============================================================================

# The common swap takes every sequential master, and the SRAM counts as one.
# Its flag is cleared around the swap and set again afterwards.
set sequential_blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [$master isSequential]} {
      $master setSequential 0
      lappend sequential_blocks $master
    }
  }
}

source $::env(REPO_ROOT)/flow/common/scan_swap.tcl

foreach master $sequential_blocks {
  $master setSequential 1
}
