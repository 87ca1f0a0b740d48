# ============================================================================
# Makefile : physical flow of the lane tile and the top
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
WORK_HOME  := $(CURDIR)/build/orfs
PLATFORM   := asap7
VARIANT    ?= base

# Views of the tile that the top reads, from the tile's own variant
TILE_VARIANT ?= base

# Stage whose database gives the timing views: the routed block for the top's
# final run, the placed one while the tile is still being closed
ABSTRACT_SOURCE ?= 6_final

# Yosys maps every flop to DFFHQx4, which has no scan twin, and the platform
# overwrites DONT_USE_CELLS in its config, so the list is given here.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*

# The flow always runs with the mode unset, so scan_en stays free.
unexport SIGNOFF_MODE

# ----------------------------------------------------------------------------
# Flow invocation
# ----------------------------------------------------------------------------

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	TILE_DIR=$(WORK_HOME)/results/$(PLATFORM)/cfr_tile/$(TILE_VARIANT)

results = $(WORK_HOME)/results/$(PLATFORM)/$(1)/$(VARIANT)
reports = $(WORK_HOME)/reports/$(PLATFORM)/$(1)/$(VARIANT)
logs    = $(WORK_HOME)/logs/$(PLATFORM)/$(1)/$(VARIANT)

# Modes that the constraint gate reads, by level. OpenSTA passes no clock
# edge through an ICG whose test enable is held at 1, so in shift mode every
# register behind the top's clock gates reads as unconstrained. The top's
# shift constraints are judged by signoff --early instead, which times them.
tile_MODES := flow func shift
top_MODES  := flow func

# ----------------------------------------------------------------------------
# Stage targets, one set for each level
# ----------------------------------------------------------------------------
# Each target reruns its stage from the committed files, and builds the
# stages before it only when their results are missing.

define level

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-final
.PHONY: $(2)-gate $(2)-check $(2)-image $(2)-final-image $(2)-abstract $(2)-shift $(2)-clean

$(2)-synth:
	$$(call orfs,$(1)) clean_synth
	$$(call orfs,$(1)) synth
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_cells.tcl \
		RUN_LOG_NAME_STEM=1_3_cells

$$(call results,$(1))/1_synth.odb:
	$$(MAKE) $(2)-synth

$(2)-floorplan: $$(call results,$(1))/1_synth.odb
	$$(call orfs,$(1)) clean_floorplan
	$(if $(4),$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/outline.tcl \
		RUN_LOG_NAME_STEM=2_0_outline)
	$$(call orfs,$(1)) floorplan

$$(call results,$(1))/2_floorplan.odb:
	$$(MAKE) $(2)-floorplan

$(2)-place: $$(call results,$(1))/2_floorplan.odb
	$$(call orfs,$(1)) clean_place
	$$(call orfs,$(1)) place
	$$(MAKE) $(2)-gate $(2)-check
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_cells.tcl \
		RUN_LOG_NAME_STEM=3_8_cells CELLS_SOURCE=3_place

$$(call results,$(1))/3_place.odb:
	$$(MAKE) $(2)-place

# Later stages rebuild only what the flow finds out of date
$(2)-cts:
	$$(call orfs,$(1)) cts

$(2)-route:
	$$(call orfs,$(1)) route

$(2)-final:
	$$(call orfs,$(1)) finish

# Constraints and legality after placement, in the modes of the level
$(2)-gate: $$(call results,$(1))/3_place.odb
	set -e; for mode in $($(2)_MODES); do \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl \
			RUN_LOG_NAME_STEM=3_6_gate_$$$$mode GATE_MODE=$$$$mode; \
	done

$(2)-check: $$(call results,$(1))/3_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/$(3).py \
		RUN_LOG_NAME_STEM=3_7_check_floorplan

$(2)-image: $$(call results,$(1))/3_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/layout_image.tcl \
		RUN_LOG_NAME_STEM=3_9_image

# Timing views of the block, each corner in a session of its own, because a
# session with both gives the fast view the slow clock-to-output
$(2)-abstract: $$(call results,$(1))/$$(ABSTRACT_SOURCE).odb
	$$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=$$(ABSTRACT_SOURCE) CORNERS=slow
	$$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=$$(ABSTRACT_SOURCE) CORNERS=fast
	$$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=$$(ABSTRACT_SOURCE) CORNERS=typical

# Scan shift through every chain of the level, on its netlist with cell models
$(2)-shift: $$(call results,$(1))/3_place.odb
	python3 scripts/scan_shift.py $(2) --variant $(VARIANT) --tile-variant $(TILE_VARIANT)

$(2)-final-image: $$(call results,$(1))/6_final.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/layout_image.tcl \
		RUN_LOG_NAME_STEM=6_9_image IMAGE_STAGE=6_final

$(2)-clean:
	rm -rf $$(call results,$(1)) $$(call reports,$(1)) $$(call logs,$(1)) \
		$(WORK_HOME)/objects/$(PLATFORM)/$(1)/$(VARIANT)

endef

# Design, target prefix, floorplan check script and outline step. The
# tile's outline follows from its cell area; the top sizes its core in its
# own floorplan script, around the tile array.
$(eval $(call level,cfr_tile,tile,check_floorplan,outline))
$(eval $(call level,cfr_top,top,check_top_floorplan))

# ----------------------------------------------------------------------------
# Stages of the top's own
# ----------------------------------------------------------------------------

.PHONY: top-tile-clocks top-clock-trim top-clock-offsets

# Tile and port clocks balanced on global-route parasitics, between the
# tree and global routing. It starts from the tree stage's database each
# time, so that a rerun gives the same result.
top-tile-clocks: $(call results,cfr_top)/4_1_cts.odb
	$(call orfs,cfr_top) do-4_cts
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/tile_clocks_grt.tcl \
		RUN_LOG_NAME_STEM=4_2_tile_clocks

# Parasitics of the router's database extracted at SS in a session that
# writes no database (extraction drops the router's patches), then the
# port-register bands trimmed by cell flavour on them, then the last setup
# and hold misses mended by cell flavour on the same parasitics at both
# corners, in the flow's merged mode, then for the reset ports in shift,
# then in the merged mode again. None of them moves a cell or a wire. Last,
# route_eco.tcl sets tile clock leaves later and moves launch clocks for
# setup misses into tile pins, adds hold buffers and slew repair where
# flavours could not mend them, and routes the nets that they touch. The nets that it routes
# again are then extracted once more and the flavour pass runs a last time
# in the merged mode: in run top-f14 the top passed setup at SS by 0.03 ps
# before an ECO route that now touches more nets, and no stage after it
# looked at setup. It starts from the router's database each time, so that
# a rerun gives the same result.
top-clock-trim: $(call results,cfr_top)/5_3_fillcell.odb
	$(call orfs,cfr_top) do-5_route
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/route_extract.tcl \
		RUN_LOG_NAME_STEM=5_4_extract CORNERS=slow
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/clock_trim.tcl \
		RUN_LOG_NAME_STEM=5_4_clock_trim CORNERS=slow
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/vt_eco.tcl \
		RUN_LOG_NAME_STEM=5_4_vt_eco
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/vt_eco.tcl \
		RUN_LOG_NAME_STEM=5_4_vt_eco_shift VT_ECO_MODE=shift
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/vt_eco.tcl \
		RUN_LOG_NAME_STEM=5_4_vt_eco_after_shift
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/route_eco.tcl \
		RUN_LOG_NAME_STEM=5_4_route_eco
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/route_extract.tcl \
		RUN_LOG_NAME_STEM=5_4_extract_after_eco CORNERS=slow
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/vt_eco.tcl \
		RUN_LOG_NAME_STEM=5_4_vt_eco_after_eco

# Tile pin and port register offsets on extracted parasitics of the routed
# database before the trim (5_3_fillcell) and after it (5_route), one
# corner a session
OFFSETS_STAGES ?= 5_3_fillcell 5_route
top-clock-offsets:
	set -e; for stage in $(OFFSETS_STAGES); do for corner in slow fast; do \
		$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/flow/cfr_top/clock_offsets.tcl \
			RUN_LOG_NAME_STEM=5_5_offsets_$${stage}_$$corner OFFSETS_STAGE=$$stage CORNERS=$$corner; \
	done; done

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------
# write_timing_model gives each input one scalar setup and hold value, taken
# with the edge of the tile's own input driver and without the constraints'
# derates, and the top's derate reaches only a view's delay arcs. For each
# corner, in a session of its own, the bare view goes to
# cfr_tile_CORNER_model.lib, flow/cfr_tile/view_checks.tcl measures every
# input's setup and hold check with the derates at each transition of
# TILE_VIEW_TRANSITIONS, and flow/common/view_checks.py writes those checks
# as tables of the input transition into cfr_tile_CORNER.lib, the view that
# the top and sign-off read.

TILE_VIEW_CORNERS := slow fast typical

# The tables reach the kit's 320 ps limit, which each data input takes, so
# that the top's repair keeps the edges at the tiles within them. The top
# delivered edges up to 643 ps to the tiles' input buffers at SS
# (bc_dft_pol of tile 8, run top-f7) before the limit was set.
TILE_VIEW_MAX_TRANSITION := 320
TILE_VIEW_TRANSITIONS    := 5 10 20 40 80 160 240 $(TILE_VIEW_MAX_TRANSITION)

.PHONY: tile-views
tile-views: $(call results,cfr_tile)/$(ABSTRACT_SOURCE).odb
	set -e; for corner in $(TILE_VIEW_CORNERS); do \
		rm -f $(call results,cfr_tile)/cfr_tile_$$corner.lib; \
		$(call orfs,cfr_tile) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner; \
		mv $(call results,cfr_tile)/cfr_tile_$$corner.lib $(call results,cfr_tile)/cfr_tile_$${corner}_model.lib; \
		$(call orfs,cfr_tile) run RUN_SCRIPT=$(CURDIR)/flow/cfr_tile/view_checks.tcl \
			RUN_LOG_NAME_STEM=6_view_checks_$$corner CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
			VIEW_CHECKS=$(call results,cfr_tile)/cfr_tile_$$corner.checks \
			"VIEW_TRANSITIONS=$(TILE_VIEW_TRANSITIONS)"; \
		python3 flow/common/view_checks.py --model $(call results,cfr_tile)/cfr_tile_$${corner}_model.lib \
			--checks $(call results,cfr_tile)/cfr_tile_$$corner.checks --out $(call results,cfr_tile)/cfr_tile_$$corner.lib \
			--max-transition $(TILE_VIEW_MAX_TRANSITION); \
	done

TILE_RESULTS   := $(call results,cfr_tile)
TILE_LEF       := $(TILE_RESULTS)/cfr_tile.lef
TILE_SLOW_LIB  := $(TILE_RESULTS)/cfr_tile_slow.lib
TILE_FAST_LIB  := $(TILE_RESULTS)/cfr_tile_fast.lib

.PHONY: print-tile-views
print-tile-views:
	@echo $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

# ----------------------------------------------------------------------------
# Four-state reset run of the top's RTL in Icarus
# ----------------------------------------------------------------------------

.PHONY: reset-x
reset-x:
	bash scripts/reset_x.sh

# ----------------------------------------------------------------------------
# Latency report
# ----------------------------------------------------------------------------
# The table of every lane's loop latency and the data path latency, from the
# workload run of the top bench. LATENCY_SIGNOFF names a sign-off output
# folder to read instead of running the bench here.

LATENCY_SIGNOFF ?=
LATENCY_BUILD   := build/latency
LATENCY_REPORT  := build/reports/latency.rst
LATENCY_SOURCES := $(sort $(wildcard rtl/*.sv)) tb/cfr_top_tb.sv scripts/checks/bench_cells.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v

.PHONY: latency-report
latency-report:
ifeq ($(LATENCY_SIGNOFF),)
	mkdir -p $(LATENCY_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module cfr_top_tb \
		-Mdir $(LATENCY_BUILD)/obj $(LATENCY_SOURCES) > $(LATENCY_BUILD)/build.log 2>&1
	$(LATENCY_BUILD)/obj/Vcfr_top_tb +test=workload +period_ns=1 > $(LATENCY_BUILD)/run.log
	python3 scripts/latency_report.py --log $(LATENCY_BUILD)/run.log --out $(LATENCY_REPORT)
else
	python3 scripts/latency_report.py --signoff $(LATENCY_SIGNOFF) --out $(LATENCY_REPORT)
endif

# ----------------------------------------------------------------------------
# Checks of every landing
# ----------------------------------------------------------------------------

.PHONY: check
check:
	bash scripts/ci_check.sh

# ----------------------------------------------------------------------------
# Whole build and sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, each only when its inputs changed, then the sign-off
# command at both levels, the scan shift of both levels and the project's
# own checks. The tile's sign-off runs while the top is built, and the
# top's beside the scan shifts and the project checks, each into a log of
# its own under SIGNOFF_LOGS that is printed when it ends; the top's
# sign-off starts once the tile's has ended, since it reads the tile's
# report. A failed build of the top stops the target once the tile's
# sign-off has ended; every other step runs even when an earlier one
# failed, and the target fails if any did.

# SIGNOFF_FLAGS=--record renews the recorded figures in runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  ?= build/logs

.PHONY: signoff
signoff:
	scripts/build_level.sh cfr_tile NUM_CORES=$(NUM_CORES)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; built=1; \
	signoff run signoff/cfr_tile.toml $(SIGNOFF_FLAGS) --out build/signoff/cfr_tile \
		> $(SIGNOFF_LOGS)/signoff_cfr_tile.log 2>&1 & tile=$$!; \
	scripts/build_level.sh cfr_top NUM_CORES=$(NUM_CORES) || built=0; \
	wait $$tile || status=1; \
	echo "== sign-off of cfr_tile"; cat $(SIGNOFF_LOGS)/signoff_cfr_tile.log; \
	if [ $$built -ne 1 ]; then exit 1; fi; \
	signoff run signoff/cfr_top.toml $(SIGNOFF_FLAGS) --out build/signoff/cfr_top \
		> $(SIGNOFF_LOGS)/signoff_cfr_top.log 2>&1 & top=$$!; \
	$(MAKE) tile-shift top-shift > $(SIGNOFF_LOGS)/shift.log 2>&1 & shift=$$!; \
	$(MAKE) check-project > $(SIGNOFF_LOGS)/check_project.log 2>&1 || status=1; \
	wait $$shift || status=1; \
	wait $$top || status=1; \
	for log in shift check_project signoff_cfr_top; do \
		echo "== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

include scripts/checks.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views of both levels from the databases and GDS that the sign-off
# configurations name, with sign-off's parasitics and constraints, into
# build/handoff with a MANIFEST. RUN and TILE_RUN name the runs that built
# the top and the tile, else the run_name stamp beside each level's results.

HANDOFF_TILE_SIGNOFF ?= build/signoff/cfr_tile
HANDOFF_TOP_SIGNOFF  ?= build/signoff/cfr_top
HANDOFF_OUT          ?= build/handoff
HANDOFF_REPORT       ?= build/reports/stage_slack.rst

handoff_run = $(or $(1),$(shell cat $(call results,$(2))/run_name 2>/dev/null))
HANDOFF_RUN      = $(call handoff_run,$(RUN),cfr_top)
HANDOFF_TILE_RUN = $(call handoff_run,$(TILE_RUN),cfr_tile)

handoff_script = python3 scripts/handoff/handoff.py \
	--tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	$(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)) $(if $(HANDOFF_TILE_RUN),--tile-run $(HANDOFF_TILE_RUN))

.PHONY: handoff stage-slack-report

# A failed balance still gives a report; handoff fails only on a report
# without figures
handoff:
	$(handoff_script) --inputs-only
	$(MAKE) --no-print-directory stage-slack-report || echo "handoff: stage-slack-report failed, see $(HANDOFF_REPORT)"
	$(handoff_script) --stage-report $(HANDOFF_REPORT) --out $(HANDOFF_OUT)

# Loop stage setup slack of the routed netlists at SS, in both modes
stage-slack-report:
	rm -f $(HANDOFF_REPORT)
	$(call checks_python,stage_slack.py) $(checks_timing) --mode func --mode shift --register-paths \
		--run $(or $(HANDOFF_TILE_RUN),unnamed)/$(or $(HANDOFF_RUN),unnamed) \
		--out $(CHECK_OUT)/stage_slack_report --rst $(CURDIR)/$(HANDOFF_REPORT)
