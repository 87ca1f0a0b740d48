# ============================================================================
# place_registers.tcl : top cells placed by script after global placement
# ============================================================================

# Sourced at the global level by the common post-global-place hook, before
# the broadcast registers are cloned: the wrap registers go above tile 0's
# link inputs, then each long net from tile to tile gets its repeater.
source [file join $::env(REPO_ROOT) flow cfr_top wrap_register.tcl]
source [file join $::env(REPO_ROOT) flow cfr_top link_repeaters.tcl]
