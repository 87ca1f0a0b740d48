# ============================================================================
# cfr_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/cfr_top.limits.toml"
design  = "design.json"

[files]
synth = "build/orfs/results/asap7/cfr_top/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/cfr_top/base/6_final.odb"
gds   = "build/orfs/results/asap7/cfr_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfr_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfr_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "cfr_tile"
lef  = "build/orfs/results/asap7/cfr_tile/base/cfr_tile.lef"
gds  = "build/orfs/results/asap7/cfr_tile/base/6_final.gds"
lib  = { slow = "build/orfs/results/asap7/cfr_tile/base/cfr_tile_slow.lib", fast = "build/orfs/results/asap7/cfr_tile/base/cfr_tile_fast.lib", typical = "build/orfs/results/asap7/cfr_tile/base/cfr_tile_typical.lib" }

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"
