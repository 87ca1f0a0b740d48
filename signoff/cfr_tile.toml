# ============================================================================
# cfr_tile.toml : sign-off configuration of the lane tile
# ============================================================================

include = "signoff/cfr_tile.limits.toml"
design  = "designs/cfr_tile.json"

[files]
synth = "build/orfs/results/asap7/cfr_tile/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/cfr_tile/base/6_final.odb"
gds   = "build/orfs/results/asap7/cfr_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfr_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfr_tile.sdc"]

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
