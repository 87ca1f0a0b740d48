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

# ----------------------------------------------------------------------------
# Port budgets of the tile, from the stage split of the specification
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.15]

[[timing.port]]
name      = ["bc_*", "lane_id*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = ["link_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.15]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.40]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name      = ["red_*"]
modes     = ["func"]
output_ns = [0.0, 0.86]

[[timing.port]]
name      = ["link_out*"]
modes     = ["func"]
output_ns = [0.0, 0.845]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
