PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN = wasat_voq
BUILD ?= $(PROJECT_ROOT)/build/$(DESIGN)
NUM_CORES ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
IMAGE_EXE ?= openroad
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/$(DESIGN).json
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null))

FLOW_CONFIG ?= $(PROJECT_ROOT)/flow/config.mk

# The 1.125 GHz grade sets CLK_CORE_PERIOD (ps), which the constraints read from the environment at every
# step. It is part of every stage's settings, so a build folder never mixes two periods.
ifdef CLK_CORE_PERIOD
export CLK_CORE_PERIOD
endif
PERIOD_SETTING = $(if $(CLK_CORE_PERIOD), clk_core $(CLK_CORE_PERIOD) ps)
# Synthesis at high effort, which maps about 4% fewer cells than the default and keeps every level within its
# utilization target (runs/refill_rate.rst). The effort is part of synthesis's settings.
SYNTH_EFFORT ?= high
SYNTH_SETTING = $(SLOW_LIBS)$(PERIOD_SETTING)$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT))

include $(PROJECT_ROOT)/tools/tools.mk

# SLOW CORNER
# Every flavour of the kit's cells at SS, and the SRAM's only view, which is typical.
SLOW_LIBS = $(foreach vt,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SEQ_$(vt)VT_SS_nldm_220123.lib)) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ORFS, with the flow's results under the build folder. Its stage targets name their steps as goals of one
# make, which run side by side under an inherited -j (make layouts builds two levels with -j 2): a step then
# read the previous step's database before it was written. -j1 keeps each stage's steps in order.
# DONT_USE_CELLS goes on the command line because the platform's config overwrites it: flops without a
# scan twin, latches and clock gates stay out of every repair, as the platform's small cells do.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_ASAP7* DLLx*_ASAP7* ICG*
RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN)/base
STAMPS = $(BUILD)/stamps
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_FILES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
LAYOUT = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# CONTENT STAMPS
# A stamp holds the hashes of a stage's input files and its settings from the command line, and is
# rewritten only when they change, so make redoes a stage for new content and not for a new date.
# The new content goes to a file of the shell's own, so that two makes that check one stamp side by side (the
# ECO level's and the grade's CI steps) never share a half-written file.
define stamp
	@mkdir -p $(STAMPS)
	@new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# A grade's own settings file includes flow/config.mk and is hashed beside it.
GRADE_CONFIG = $(filter-out $(PROJECT_ROOT)/flow/config.mk,$(FLOW_CONFIG))
FLOORPLAN_INPUTS = $(GRADE_CONFIG) $(addprefix $(PROJECT_ROOT)/,flow/config.mk flow/plan.tcl flow/floorplan.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/clock_cells.tcl constraints/func.sdc)
PLACE_INPUTS = $(GRADE_CONFIG) $(addprefix $(PROJECT_ROOT)/,flow/config.mk flow/post_global_place.tcl flow/spares.tcl \
	flow/clock_branch.tcl flow/scan_stitch.tcl)
CTS_INPUTS = $(GRADE_CONFIG) $(addprefix $(PROJECT_ROOT)/,flow/config.mk flow/plan.tcl flow/clock_trunk.tcl flow/clock_leaves.tcl \
	flow/post_cts.tcl constraints/func.sdc constraints/shift.sdc)
ROUTE_INPUTS = $(GRADE_CONFIG) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/fastroute.tcl $(PROJECT_ROOT)/flow/pre_global_route.tcl \
	$(PROJECT_ROOT)/flow/trunk_match.tcl $(PROJECT_ROOT)/flow/plan.tcl $(PROJECT_ROOT)/flow/post_route.tcl
FINISH_INPUTS = $(GRADE_CONFIG) $(PROJECT_ROOT)/flow/config.mk

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$@,$(RTL_FILES) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/constraints/func.sdc,$(SYNTH_SETTING))

$(STAMPS)/floorplan.sum: $(BUILD)/synth.v FORCE
	$(call stamp,$@,$(BUILD)/synth.v $(FLOORPLAN_INPUTS),$(DONT_USE_CELLS)$(PERIOD_SETTING))

$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$(RESULTS)/2_floorplan.odb $(PLACE_INPUTS),$(DONT_USE_CELLS)$(PERIOD_SETTING))

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(RESULTS)/3_place.odb $(CTS_INPUTS),$(DONT_USE_CELLS)$(PERIOD_SETTING))

$(STAMPS)/route.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(RESULTS)/4_cts.odb $(ROUTE_INPUTS),$(DONT_USE_CELLS)$(PERIOD_SETTING))

$(STAMPS)/finish.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_route.odb $(FINISH_INPUTS),$(DONT_USE_CELLS)$(PERIOD_SETTING))

# SYNTHESIS
.PHONY: synth
synth: $(BUILD)/synth.v

# The RTL is hashed again afterwards, so that an edit during the run does not leave a stale netlist.
$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(run_synthesis)
	@sha256sum --quiet -c $< 2>/dev/null || { rm -f $@; echo "The RTL changed during synthesis: run make again"; exit 1; }
	@awk '/^ *[A-Za-z0-9]+_ASAP7_75t_(R|L|SL) / { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
		END { printf "Synthesis: %d kit cells, SLVT %.1f%% (at most 28%%)\n", cells, 100 * slvt / cells; exit (slvt > 0.28 * cells) }' $@ \
		|| { rm -f $@; echo "Too many SLVT cells"; exit 1; }

# FLOORPLAN
# Die, pins, scan swap, SRAMs, taps, grid and clock cells, each by its own hook in config.mk.
.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(BUILD)/logs
	$(ORFS) do-yosys do-1_synth do-floorplan > $(BUILD)/logs/floorplan.log 2>&1 || (tail -30 $(BUILD)/logs/floorplan.log; exit 1)
	@grep -h "^Floorplan:\|^Scan swap:\|^Macro \|^Clock " $(BUILD)/logs/floorplan.log

# PLACEMENT
.PHONY: place
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	@mkdir -p $(BUILD)/logs
	$(ORFS) do-place > $(BUILD)/logs/place.log 2>&1 || (tail -30 $(BUILD)/logs/place.log; exit 1)
	@grep -h "GPL-1019\|Design area" $(BUILD)/logs/place.log | tail -2

# CLOCK TREE
# Trunk, leaf trees, SRAM clock pins and region padding, then repair against the propagated clocks.
.PHONY: cts
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	@mkdir -p $(BUILD)/logs
	$(ORFS) do-cts > $(BUILD)/logs/cts.log 2>&1 || (tail -30 $(BUILD)/logs/cts.log; exit 1)
	@grep -h "^Trunk match\|^Clock: \|^Repaired: " $(BUILD)/logs/cts.log

# ROUTING
# Global route with repair, detailed route and fill cells.
.PHONY: route
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	@mkdir -p $(BUILD)/logs
	rm -f $(BUILD)/orfs/reports/asap7/$(DESIGN)/base/congestion*.rpt
	$(ORFS) do-route > $(BUILD)/logs/route.log 2>&1 || (tail -30 $(BUILD)/logs/route.log; exit 1)
	@grep -h "^Trunk match on the routes: [0-9]" $(BUILD)/logs/route.log
	@grep -h "GRT-0096\|overflow\|DRT-0199\|violations" $(BUILD)/logs/route.log | tail -6

# FINAL VIEWS
# The final report, the merged GDS, and the views that sign-off reads, under the build folder. The GDS
# leaves with its dates set to zero, so that a rebuild gives the same file.
.PHONY: finish
finish: $(BUILD)/final.def

$(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v &: $(STAMPS)/finish.sum
	@mkdir -p $(BUILD)/logs
	$(ORFS) do-finish > $(BUILD)/logs/finish.log 2>&1 || (tail -30 $(BUILD)/logs/finish.log; exit 1)
	$(ORFS) do-gds > $(BUILD)/logs/gds.log 2>&1 || (tail -30 $(BUILD)/logs/gds.log; exit 1)
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/flow/gds_dates.py $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final.v

# PLACED TIMING
# At the slow corner with ideal clocks and the functional SDC; worst paths go to the reports folder.
.PHONY: place-report
place-report: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/reports
	@PLACED_DB=$< REPORTS=$(BUILD)/reports SDC=$(PROJECT_ROOT)/constraints/func.sdc \
	LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) $(PROJECT_ROOT)/flow/place_report.tcl > $(BUILD)/logs/place_report.log 2>&1 \
	|| (tail -20 $(BUILD)/logs/place_report.log; exit 1)
	@grep "^Placed" $(BUILD)/logs/place_report.log
	@head -12 $(BUILD)/reports/place_setup_summary.rpt

# CI
# The flow through placement, held to its constraints, macros and supplies, then the equivalence check.
.PHONY: ci-place
ci-place: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/logs
	@for mode in func shift; do \
		MODE=$$mode SDC=$(PROJECT_ROOT)/constraints/$$mode.sdc PLACED_DB=$< LOGS=$(BUILD)/logs \
		LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) $(PROJECT_ROOT)/flow/ci_place.tcl > $(BUILD)/logs/ci_place_$$mode.log 2>&1; \
		status=$$?; grep "^CI" $(BUILD)/logs/ci_place_$$mode.log; \
		if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# A copy with the first tail bank half an M4 track off must fail with that bank named.
.PHONY: ci-place-selftest
ci-place-selftest: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/logs
	@PLACED_DB=$< BROKEN_DB=$(BUILD)/broken_place.odb $(LAYOUT) $(PROJECT_ROOT)/flow/ci_place_broken.tcl \
		> $(BUILD)/logs/ci_place_broken.log 2>&1 || { tail -5 $(BUILD)/logs/ci_place_broken.log; exit 1; }
	@MODE=func SDC=$(PROJECT_ROOT)/constraints/func.sdc PLACED_DB=$(BUILD)/broken_place.odb LOGS=$(BUILD)/logs \
		LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) $(PROJECT_ROOT)/flow/ci_place.tcl > $(BUILD)/logs/ci_place_selftest.log 2>&1; \
		status=$$?; grep "^CI" $(BUILD)/logs/ci_place_selftest.log; \
		if [ $$status -eq 0 ] || ! grep -q "u_tail_bank0.u_sram has its pins off the M4 tracks" $(BUILD)/logs/ci_place_selftest.log; then \
			echo "ci_place.tcl passed a bank off the M4 tracks"; exit 1; fi; \
		echo "ci_place.tcl failed the broken copy"

# PLACED VIEWS
# DEF for the checks and the picture, and the netlist with and without the scan outputs.
$(BUILD)/placed.def $(BUILD)/placed.v $(BUILD)/placed_functional.v &: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/logs
	PLACED_DB=$< OUT=$(BUILD)/placed $(LAYOUT) $(PROJECT_ROOT)/flow/write_placed.tcl > $(BUILD)/logs/write_placed.log 2>&1

# FLOORPLAN CHECK
CHECK_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	$(IMAGE_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(BUILD)/placed.def
	@CHECK_DEF=$< $(CHECK_FLOORPLAN) > $(BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep "^PASS\|^FAIL\|^NOTE" $(BUILD)/logs/check_floorplan.log; exit $$status

# Three broken copies of the placed design, one with the first west-column SRAM turned to N, one with
# in_valid moved to the north edge and one without the first spare cluster (renamed away), must each fail
# with the fault named.
check-floorplan-selftest: $(BUILD)/placed.def
	sed '0,/fakeram7_64x256 + FIXED \(( [0-9]* [0-9]* )\) FN ;/s//fakeram7_64x256 + FIXED \1 N ;/' \
		$< > $(BUILD)/broken_macro.def
	awk '/^DIEAREA/ { top = $$8 } $$2 == "in_valid" && $$3 == "+" { moving = 1 } \
		moving && /FIXED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 100000 " top " )"); moving = 0 } { print }' \
		$< > $(BUILD)/broken_pin.def
	cluster=$$(grep -o -m 1 'spare_[0-9]*_[0-9]*_' $<); sed "s/$$cluster/lost_/g" $< > $(BUILD)/broken_spare.def
	@for fault in macro:"in the west column" pin:"pins on their planned edges" spare:"missing cluster at grid points"; do \
		def=$(BUILD)/broken_$${fault%%:*}.def; \
		if CHECK_DEF=$$def $(CHECK_FLOORPLAN) > $$def.log 2>&1; then \
			echo "check_floorplan passed $$def"; exit 1; fi; \
		grep "^FAIL.*$${fault#*:}" $$def.log || { echo "check_floorplan failed $$def for another reason"; exit 1; }; \
	done
	@echo "check_floorplan failed all three broken copies"

# EARLY SIGN-OFF
.PHONY: early
early: $(BUILD)/placed.def
	cd $(PROJECT_ROOT) && signoff run signoff/$(DESIGN).toml --early $<

# PICTURES
# The routed layout (density of the placed cells, SRAMs and pins) at 900 pixels wide and a 600-pixel copy
# with a 128-colour palette for the README, and the map of the
# gcell edges that the final global route left at or over capacity.
.PHONY: picture congestion-map
picture: $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=$(BUILD)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) \
	$(IMAGE_EXE) -exit -no_init $(PROJECT_ROOT)/flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/layout.png -resize 600x -colors 128 PNG8:$(BUILD)/layout_small.png
	@ls -l $(BUILD)/layout.png $(BUILD)/layout_small.png

congestion-map: $(BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/flow/congestion_map.py $< $(BUILD)/logs/route.log $(RESULTS)/4_cts.odb \
		$(BUILD)/congestion.png $(ROUTER_NO_MARKERS)

# ECO
# The last setup and hold misses of both modes, mended on the routed database with the parasitics of a
# sign-off run (ECO_PARASITICS), into $(BUILD)/eco/. Sign-off reads the result from there only when its
# configuration names it.
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
ECO_PARASITICS ?= $(PROJECT_ROOT)/build/signoff/$(DESIGN)/parasitics
ECO_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
	DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
.PHONY: eco
eco: $(RESULTS)/6_final.odb
	@mkdir -p $(BUILD)/eco $(BUILD)/logs
	ECO_START=$< ECO_OUT=$(BUILD)/eco ECO_PARASITICS=$(ECO_PARASITICS) ECO_SPEF_SLOW=SS.spef ECO_SPEF_FAST=FF.spef \
		ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=3 SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
		FUNCTIONAL_SDC=$(PROJECT_ROOT)/constraints/func.sdc SHIFT_SDC=$(PROJECT_ROOT)/constraints/shift.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)' FILL_CELLS='$(ECO_FILL_CELLS)' \
		$(LAYOUT) $(PROJECT_ROOT)/flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || (tail -30 $(BUILD)/logs/eco.log; exit 1)
	@grep -h "^ECO" $(BUILD)/logs/eco.log
