# ============================================================================
# config.mk : flow settings of the lane tile
# ============================================================================

export PROJECT_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_COMMON     = $(PROJECT_ROOT)/flow/common
export FLOW_DESIGN     = $(PROJECT_ROOT)/flow/cfr_tile

export PLATFORM        = asap7
export DESIGN_NAME     = cfr_tile

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/rtl/, \
                           cfr_tile.sv \
                           phasor_gen.sv \
                           phasor_table.sv \
                           derotator.sv \
                           lane_power.sv \
                           quartic.sv \
                           freq_detector.sv \
                           cfr_round_sat.sv \
                           cfr_clock_gate.sv)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/cfr_tile.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SLVT_SHARE_LIMIT       = 32

# Booth multipliers took the worst slack at placement from -232 to -175 ps,
# with 7% fewer cells.
export SYNTH_ARGS             = -noabc -booth

# Slow and fast corners for placement, repair and the views
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Standard-cell utilization of the scan netlist, die width over height, and
# the die-to-core margin at the north and south edges. The margin is two
# rows: with four, the netlist of the R13 lane term (2,104 um2) gave a die
# of 88.0 x 44.0 um, over the outline goal of 3,725 um2 (runs tile-f9 and
# tile-f10), and two give 85.9 x 42.9 um again at the same utilization.
export OUTLINE_UTILIZATION = 60
export OUTLINE_ASPECT      = 2
export OUTLINE_MARGIN      = 0.54
export OUTLINE_FILE        = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)/outline.mk
-include $(OUTLINE_FILE)

# Ports by edge, in order of increasing coordinate along the edge
export PIN_WEST              = scan_* red_* in_* bc_* lane_id* rst_n
export PIN_EAST              = out_*
export PIN_NORTH             = link_in*
export PIN_SOUTH             = link_out*
export PIN_CLOCK             = clk
export PIN_LAYER_WEST_EAST   = M4
export PIN_LAYER_NORTH_SOUTH = M5
export PIN_CORNER_KEEPOUT    = 4.0
export PIN_LENGTH            = 0.24

export FOOTPRINT_TCL         = $(FLOW_COMMON)/place_pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON)/scan_swap.tcl
export PDN_TCL               = $(FLOW_DESIGN)/pdn.tcl

# Signals route from M2, since M1 holds only the rails and the cells' pins.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN     = 1

# Loop registers with more than 16 loads are cloned from the placed timing.
# The register behind each output then takes the SLVT flop, and one that
# drives its output alone moves beside the pin. Every flop, clones included,
# is stitched by location last.
export SCAN_CHAINS           = clk:2
export POST_GLOBAL_PLACE_TCL = $(FLOW_DESIGN)/post_global_place.tcl
export REPLICATE_TCL         = $(PROJECT_ROOT)/flow/cfr_top/replicate.tcl
export TIE_LOW_CELL          = $(TIELO_CELL_AND_PORT)
export CLONE_LOAD_LIMIT      = 15

# Repair's gate cloning adds loads to the flops that replication has just
# split, up to 17 with the scan input (run tile-f1)
export SKIP_GATE_CLONING     = 1
export CLONE_BROADCAST_PINS  =
export CLONE_LOOP_REGISTERS  = sample* valid_t0* g_derotator* out_valid* g_quartic* valid_t2* \
                               link_out_valid* u_freq_detector.forward_t4* \
                               u_freq_detector.backward_t4* u_freq_detector.valid_t4* \
                               u_freq_detector.link_valid_t4* u_freq_detector.error* u_phasor_gen.*
export PLACE_DENSITY         = 0.68

export POST_RESIZE_TCL       = $(FLOW_COMMON)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/connect_supplies.tcl

# Cell area after placement, taps left out, over the core
export PLACED_UTILIZATION_LIMIT = 70

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_COMMON)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# The port budgets follow the built tree, so repair runs after the
# constraints are read again (post_cts.tcl). SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# Flat timing reads hold inside the tile a few ps worse than the tile alone.
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS   ?= 1
