# ============================================================================
# config.mk : ORFS settings for the cfr_top level
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export REPO_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = cfr_top
export DESIGN_NICKNAME = cfr_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES         = $(sort $(wildcard $(REPO_ROOT)/rtl/*.sv))
export SDC_FILE              = $(REPO_ROOT)/constraints/cfr_top.sdc
export FLOW_SDC_FILE         = $(SDC_FILE)
export CONSTRAINTS_SDC       = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ABC's area script maps for delay in this flow. With the speed script the
# T6 error sum came out as RVT XNOR pairs and a ripple carry, 280 ps short
# after placement (run top-r3); with this one it was 73 ps short (run top-r4).
export ABC_AREA = 1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Views of the hardened tile, one Liberty file for each corner
TILE_DIR ?= $(REPO_ROOT)/build/orfs/results/asap7/cfr_tile/base
export TILE_LEF      ?= $(TILE_DIR)/cfr_tile.lef
export TILE_SLOW_LIB ?= $(TILE_DIR)/cfr_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_DIR)/cfr_tile_fast.lib

export SRAM_LEF       = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis takes the tile as a black box from its RTL, so its Liberty
# views enter only through the corner lists below.
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT   = LVT RVT SLVT
export SLVT_SHARE_LIMIT = 32
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)

# DONT_USE_CELLS, with DFFHQx4 added, comes from the make command line,
# because the platform assigns it after this file.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = cfr_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_canonicalize.tcl
export SYNTH_ARGS         = -noabc -booth
export ADDER_MAP_FILE     =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core size from the cell, SRAM and tile areas at this utilization, 3:2 tall
export TOP_UTILIZATION  = 54
export TOP_ASPECT_RATIO = 1.5
export TOP_DIE_MARGIN_UM = 1.08

# Tile stack and bands
export TOP_CHANNEL_UM   = 8
export TOP_EAST_BAND_UM = 22

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(REPO_ROOT)/flow/common/scan_swap.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export NUM_CORES         ?= 6
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1

# Broadcast and high-fanout loop registers are cloned from the placed
# timing, then every flop, clones included, is stitched by location. The
# tiles' chains reach scan_out[31:0] in the RTL, so the top's own chains
# take ports 32 to 43, with the reg_clk flops on a chain of their own.
# Each of these scan_in ports then gets an input buffer by the port.
export SCAN_CHAINS           = clk:11 reg_clk:1
export SCAN_PORT_OFFSET      = 32
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PLACE_REGISTERS_TCL   = $(TOP_FLOW_DIR)/place_registers.tcl
# BUFx4f link repeaters left the tile 7 to tile 8 link at -5.1 ps in flat
# timing (run top-f15), and BUFx12f read +3.2 ps on the same wires (study
# top-v12)
export LINK_REPEATER_CELL    = BUFx12f_ASAP7_75t_L
export REPLICATE_TCL         = $(TOP_FLOW_DIR)/replicate.tcl
export TIE_LOW_CELL          = $(TIELO_CELL_AND_PORT)
export CLONE_LOAD_LIMIT      = 15

# Repair's gate cloning adds loads to the flops that replication has just
# split, up to 17 with the scan input (run tile-f1)
export SKIP_GATE_CLONING     = 1
export PLACED_UTILIZATION_LIMIT = 70
export POST_RESIZE_TCL       = $(REPO_ROOT)/flow/common/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(REPO_ROOT)/flow/common/connect_supplies.tcl
# Sign-off read fast-corner hold 24 ps worse than the flow's margin of 10
# on scan and tile inputs (run top-f1)
export HOLD_SLACK_MARGIN  = 20
# No setup margin: with 10 ps, hold repair after the tree inserted 6,250
# buffers (3,230 without) and 1,986 at global routing (87), study top-v9


# Routed slews came out up to 10% over the ones that repair had met (run
# top-f1), and up to 13% over on the NCO phase replicas' long nets with a
# margin of 10 (362 ps against 320, run top-f3)
export SLEW_MARGIN        = 20
export SKIP_REPORT_METRICS ?= 1

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1

# Repair after the tree and at global routing works on the worst fifth of
# the failing endpoints. With all of them, the repair at global routing of
# run top-t2 ran over ten minutes without moving the worst slack.
export TNS_END_PERCENT        = 20
export SKIP_LAST_GASP         = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
# How much earlier the core reset synchronizer's output stage is clocked
# (reset_clock.tcl): the reset reached tile 8 124 ps late at global route
# of run top-f10
export RESET_CLOCK_ADVANCE    = 150
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW_DIR)/final_report.tcl

# The tile's layout is merged into the top's GDS. The SRAMs are abstracts in
# this kit, with no layout to merge.
export ADDITIONAL_GDS         = $(TILE_DIR)/6_final.gds
export GDS_ALLOW_EMPTY        = fakeram7_.*
