# ECO LEVEL: HBM BASE WRITE GUARD
# The patch in eco/ goes onto a copy of the sources, which the ECO level and the grade both read. The level
# wasat_voq_eco1 is that copy laid out from synthesis with the base's flow, settings and period, in a build
# folder of its own. The metal-only ECO that made its layout up to release 2.0 is in flow/eco1_metal.mk.
ECO1 = eco1
ECO1_BUILD = $(PROJECT_ROOT)/build/$(ECO1)
ECO1_SOURCES = $(ECO1_BUILD)/src
ECO1_PATCH = $(PROJECT_ROOT)/eco/hbm_base_guard.patch
ECO1_JSON = $(ECO1_BUILD)/wasat_voq_eco1.json
ECO1_RESULTS = $(ECO1_BUILD)/orfs/results/asap7/$(DESIGN)/base
ECO1_STAMPS = $(ECO1_BUILD)/stamps
ECO1_SOURCE_FILES = $(shell cd $(PROJECT_ROOT) && find rtl model tb tests designs -type f | sort)
ECO1_RTL = $(addprefix $(ECO1_SOURCES)/,$(shell $(PYTHON) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null))

ECO1_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile BUILD=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_JSON) \
	RTL_FILES="$(ECO1_RTL)"

$(ECO1_STAMPS)/sources.sum: FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$@,$(ECO1_PATCH) $(addprefix $(PROJECT_ROOT)/,$(ECO1_SOURCE_FILES)),)

# PATCHED SOURCES
# The design description of the level names the patched copy, with the bench's data under it too.
.PHONY: eco1-sources
eco1-sources: $(ECO1_JSON)

$(ECO1_JSON): $(ECO1_STAMPS)/sources.sum
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cd $(PROJECT_ROOT) && cp -r --parents $(ECO1_SOURCE_FILES) $(ECO1_SOURCES)
	cd $(ECO1_SOURCES) && patch -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; d["model"] = p + d["model"]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(ECO1_SOURCES)/designs/wasat_voq.json build/$(ECO1)/src/ $@

# FLOW AND OWN CHECKS
# make eco1-synth to eco1-finish run the flow's stages of the level (make eco1 all of them), eco1-place-report
# its placed timing, and eco1-check-targets, eco1-clock-report, eco1-scan-shift and eco1-four-state its own
# checks.
ECO1_STAGES = synth floorplan place cts route finish place-report picture congestion-map \
	check-targets clock-report scan-shift four-state
.PHONY: eco1 $(addprefix eco1-,$(ECO1_STAGES))
$(addprefix eco1-,$(ECO1_STAGES)): eco1-%: $(ECO1_JSON)
	@$(ECO1_MAKE) $*

eco1: eco1-finish

.PHONY: congestion-map-eco1
congestion-map-eco1: eco1-congestion-map

# SIGN-OFF OF THE SOURCES AND EARLY SIGN-OFF
ECO1_SIGNOFF_CONFIG = signoff/wasat_voq_eco1.toml

.PHONY: signoff-sources-eco1 early-eco1 ci-place-eco1 check-floorplan-eco1
signoff-sources-eco1: $(ECO1_JSON)
	cd $(PROJECT_ROOT) && signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
		--out build/signoff/eco1_sources

early-eco1: $(ECO1_JSON)
	@$(ECO1_MAKE) $(ECO1_BUILD)/placed.def
	cd $(PROJECT_ROOT) && signoff run $(ECO1_SIGNOFF_CONFIG) --early $(ECO1_BUILD)/placed.def

ci-place-eco1: $(ECO1_JSON)
	@$(ECO1_MAKE) ci-place

check-floorplan-eco1: $(ECO1_JSON)
	@$(ECO1_MAKE) check-floorplan

# EQUIVALENCE
# The level's placed netlist, and its routed netlist without the scan outputs, against the patched RTL.
.PHONY: equivalence-eco1-placed equivalence-eco1
equivalence-eco1-placed: $(ECO1_JSON)
	@$(ECO1_MAKE) equivalence-ci

equivalence-eco1: $(ECO1_JSON)
	@$(ECO1_MAKE) finish
	@mkdir -p $(ECO1_BUILD)/logs
	PLACED_DB=$(ECO1_RESULTS)/6_final.odb OUT=$(ECO1_BUILD)/final_check $(LAYOUT) $(PROJECT_ROOT)/flow/write_placed.tcl \
		> $(ECO1_BUILD)/logs/write_check.log 2>&1 || (tail -20 $(ECO1_BUILD)/logs/write_check.log; exit 1)
	@echo "Equivalence: the ECO level's routed netlist against the patched RTL"
	$(call run_equivalence,$(realpath $(ECO1_BUILD))/equivalence_routed,$(ECO1_BUILD)/final_check_functional.v,$(ECO1_RTL),$(ECO1_BUILD)/synth_stages)

# SIGN-OFF OF THE LEVEL
# The sign-off command at the level's limits, then the project's own checks on its views: targets, clock
# report at SS and FF, scan shift, four-state simulation and equivalence of the routed netlist.
ECO1_OWN_CHECKS = check-targets clock-report scan-shift four-state

.PHONY: signoff-eco1
signoff-eco1: $(ECO1_JSON)
	@$(ECO1_MAKE) finish
	@status=0; \
	(cd $(PROJECT_ROOT) && signoff run $(ECO1_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS)) || status=1; \
	for check in $(ECO1_OWN_CHECKS); do \
		echo "=== $$check (ECO)"; $(ECO1_MAKE) $$check || { echo "=== $$check (ECO): FAIL"; status=1; }; \
	done; \
	echo "=== equivalence-eco1"; $(MAKE) --no-print-directory equivalence-eco1 || { echo "=== equivalence-eco1: FAIL"; status=1; }; \
	exit $$status
