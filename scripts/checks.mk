# ============================================================================
# checks.mk : the project's own checks of the final layouts
# ============================================================================
# Included from the Makefile, whose orfs and results functions, VARIANT and
# TILE_VARIANT it uses. The flow takes the last FLOW_VARIANT on its command
# line, which lets the tile's checks run on TILE_VARIANT. Every check exits
# nonzero on a miss and on anything it cannot read.

ifndef CHECKS_MK_INCLUDED
CHECKS_MK_INCLUDED := 1

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CHECK_TILE_RESULTS   ?= $(WORK_HOME)/results/$(PLATFORM)/cfr_tile/$(TILE_VARIANT)
CHECK_TOP_RESULTS    ?= $(call results,cfr_top)
CHECK_STAGE          ?= 6_final
CHECK_TILE_ODB       ?= $(CHECK_TILE_RESULTS)/$(CHECK_STAGE).odb
CHECK_TOP_ODB        ?= $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).odb

# Netlists and extracted parasitics of the final layouts. Before routing,
# point these at the output of check-estimates and add --ideal-clocks
# before the clock tree.
CHECK_TILE_NETLIST   ?= $(CHECK_TILE_RESULTS)/6_final.v
CHECK_TILE_SPEF      ?= $(CHECK_TILE_RESULTS)/6_final.spef
CHECK_TOP_NETLIST    ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF       ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TIMING_OPTIONS ?=

# Flat sessions take about 2 GB and a few minutes each
CHECK_JOBS           ?= 2
CHECK_OUT            ?= $(CURDIR)/build/checks

# A sign-off output folder of the top, else the bench is run here
CHECK_SIGNOFF        ?=

checks_makefile := $(firstword $(MAKEFILE_LIST))

PROJECT_CHECKS := check-stage-slack check-fanout check-slvt check-utilization \
                  check-flat-timing check-bench-figures

checks_python   = python3 $(CURDIR)/scripts/checks/$(1)
checks_openroad = openroad -python -no_splash -exit $(CURDIR)/scripts/checks/$(1)
checks_timing   = --tile-netlist $(CHECK_TILE_NETLIST) --tile-spef $(CHECK_TILE_SPEF) \
	--top-netlist $(CHECK_TOP_NETLIST) --top-spef $(CHECK_TOP_SPEF) $(CHECK_TIMING_OPTIONS)

.PHONY: check-project $(PROJECT_CHECKS) check-estimates check-tests

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-stage-slack:
	$(call checks_python,stage_slack.py) $(checks_timing) --out $(CHECK_OUT)/stage_slack

check-flat-timing:
	$(call checks_python,flat_timing.py) $(checks_timing) --jobs $(CHECK_JOBS) \
		--out $(CHECK_OUT)/flat_timing

check-fanout:
	$(call checks_openroad,fanout.py) --tile $(CHECK_TILE_ODB) --top $(CHECK_TOP_ODB)

check-slvt:
	$(call checks_openroad,slvt_share.py) --tile $(CHECK_TILE_ODB) --top $(CHECK_TOP_ODB)

# The floorplan checks of each level, read on the final database. Fill,
# decap and tap cells take no part in their utilization.
check-utilization:
	CHECK_PLACED_ODB=$(CHECK_TILE_ODB) $(call orfs,cfr_tile) run FLOW_VARIANT=$(TILE_VARIANT) \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
		RUN_LOG_NAME_STEM=6_8_check_floorplan
	CHECK_PLACED_ODB=$(CHECK_TOP_ODB) $(call orfs,cfr_top) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.py RUN_LOG_NAME_STEM=6_8_check_floorplan

check-bench-figures:
	$(call checks_python,bench_figures.py) \
		$(if $(CHECK_SIGNOFF),--signoff $(CHECK_SIGNOFF),--run --build $(CHECK_OUT)/bench)

# Each check runs even when an earlier one failed
check-project:
	@failed=""; \
	for target in $(PROJECT_CHECKS); do \
		echo "==== $$target"; \
		$(MAKE) --no-print-directory -f $(checks_makefile) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed"

# ----------------------------------------------------------------------------
# Support targets
# ----------------------------------------------------------------------------

# Netlists and placement parasitics of CHECK_TILE_ODB and CHECK_TOP_ODB,
# for timing before the layouts are routed
check-estimates:
	$(call orfs,cfr_tile) run FLOW_VARIANT=$(TILE_VARIANT) \
		RUN_SCRIPT=$(CURDIR)/scripts/checks/export_estimate.tcl RUN_LOG_NAME_STEM=check_estimate \
		CHECK_ODB=$(CHECK_TILE_ODB) CHECK_OUT=$(CHECK_OUT)/estimate/cfr_tile
	$(call orfs,cfr_top) run RUN_SCRIPT=$(CURDIR)/scripts/checks/export_estimate.tcl \
		RUN_LOG_NAME_STEM=check_estimate CHECK_ODB=$(CHECK_TOP_ODB) CHECK_OUT=$(CHECK_OUT)/estimate/cfr_top

check-tests:
	python3 -m pytest -q tests/checks

endif
