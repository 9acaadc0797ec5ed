# 1.125 GHZ SPEED GRADE
# The level wasat_voq_fast is the released function (the sources with the HBM base guard patch, as the ECO
# level has them) laid out anew from synthesis at 888 ps on the released floorplan. Its flow is the base's
# flow in a build folder of its own, with the period in the environment and the grade's settings file.
FAST = wasat_voq_fast
FAST_BUILD = $(PROJECT_ROOT)/build/$(FAST)
FAST_JSON = $(FAST_BUILD)/$(FAST).json
FAST_CONFIG = $(PROJECT_ROOT)/flow/config_fast.mk
FAST_RESULTS = $(FAST_BUILD)/orfs/results/asap7/$(DESIGN)/base
FAST_STAMPS = $(FAST_BUILD)/stamps

# 1 / 1.125 GHz rounded down to the picosecond
FAST_PERIOD = 888
# The HBM read latency is 90.3 ns, 96 cycles at 941 ps and 102 at 888 ps
FAST_HBM_LATENCY = 102

FAST_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile BUILD=$(FAST_BUILD) DESIGN_JSON=$(FAST_JSON) \
	RTL_FILES="$(ECO1_RTL)" CLK_CORE_PERIOD=$(FAST_PERIOD) FLOW_CONFIG=$(FAST_CONFIG)

# DESIGN DESCRIPTION
# The ECO level's description with the grade's clock and the workload run at the grade's HBM latency.
$(FAST_STAMPS)/json.sum: $(ECO1_JSON) FORCE
	@mkdir -p $(FAST_STAMPS)
	$(call stamp,$@,$(ECO1_JSON) $(PROJECT_ROOT)/flow/fast.mk,)

$(FAST_JSON): $(FAST_STAMPS)/json.sum
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); period = int(sys.argv[2]) / 1000; \
		d["clocks"][0]["period_ns"] = period; d["clocks"][0]["target_ns"] = period; \
		runs = d["bench"]["plusargs"]; \
		d["bench"]["plusargs"] = [r + " +hbm_latency=" + sys.argv[3] if r == "+test=workload" else r for r in runs]; \
		assert d["bench"]["plusargs"] != runs, "no workload run"; \
		json.dump(d, open(sys.argv[4], "w"), indent=2)' \
		$(ECO1_JSON) $(FAST_PERIOD) $(FAST_HBM_LATENCY) $@

.PHONY: fast-sources
fast-sources: $(FAST_JSON)

# FLOW AND OWN CHECKS
# make fast-synth to fast-finish run the flow's stages of the grade, fast-place-report its placed timing, and
# fast-check-targets, fast-clock-report, fast-scan-shift and fast-four-state its own checks.
FAST_STAGES = synth floorplan place cts route finish place-report picture congestion-map \
	check-targets clock-report scan-shift four-state
.PHONY: $(addprefix fast-,$(FAST_STAGES))
$(addprefix fast-,$(FAST_STAGES)): fast-%: $(FAST_JSON)
	@$(FAST_MAKE) $*

# ECO ON THE ROUTED DATABASE
# Setup and hold repair of both modes with the parasitics of the grade's sign-off, into $(FAST_BUILD)/eco.
.PHONY: fast-eco
fast-eco: $(FAST_JSON)
	@$(FAST_MAKE) eco ECO_PARASITICS=$(PROJECT_ROOT)/build/signoff/$(FAST)/parasitics

# SIGN-OFF OF THE SOURCES AND EARLY SIGN-OFF
FAST_SIGNOFF_CONFIG = signoff/$(FAST).toml

.PHONY: signoff-sources-fast early-fast ci-place-fast check-floorplan-fast
signoff-sources-fast: $(FAST_JSON)
	cd $(PROJECT_ROOT) && signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
		--out build/signoff/fast_sources

early-fast: $(FAST_JSON)
	@$(FAST_MAKE) $(FAST_BUILD)/placed.def
	cd $(PROJECT_ROOT) && signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_BUILD)/placed.def

ci-place-fast: $(FAST_JSON)
	@$(FAST_MAKE) ci-place

check-floorplan-fast: $(FAST_JSON)
	@$(FAST_MAKE) check-floorplan

# EQUIVALENCE
# The grade's placed netlist, and its routed netlist without the scan outputs, against the patched RTL.
.PHONY: equivalence-fast-placed equivalence-fast
equivalence-fast-placed: $(FAST_JSON)
	@$(FAST_MAKE) equivalence-ci

equivalence-fast: $(FAST_JSON)
	@$(FAST_MAKE) finish
	@mkdir -p $(FAST_BUILD)/logs
	PLACED_DB=$(FAST_RESULTS)/6_final.odb OUT=$(FAST_BUILD)/final_check $(LAYOUT) $(PROJECT_ROOT)/flow/write_placed.tcl \
		> $(FAST_BUILD)/logs/write_check.log 2>&1 || (tail -20 $(FAST_BUILD)/logs/write_check.log; exit 1)
	@echo "Equivalence: the grade's routed netlist against the patched RTL"
	$(call run_equivalence,$(realpath $(FAST_BUILD))/equivalence_routed,$(FAST_BUILD)/final_check_functional.v,$(ECO1_RTL),$(FAST_BUILD)/synth_stages)

# SIGN-OFF OF THE LEVEL
# The sign-off command at the grade's limits, then the project's own checks on the grade's views: targets,
# clock report at SS and FF against the released trunk plan, scan shift, four-state simulation, equivalence
# of the routed netlist, the hand-off views with the comparison of their LEF abstract against the released
# one, and the main bench's netlist runs on the grade's routed netlist.
FAST_OWN_CHECKS = check-targets clock-report scan-shift four-state

.PHONY: signoff-fast
signoff-fast: $(FAST_JSON)
	@$(FAST_MAKE) finish
	@status=0; \
	(cd $(PROJECT_ROOT) && signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS)) || status=1; \
	for check in $(FAST_OWN_CHECKS); do \
		echo "=== $$check (grade)"; $(FAST_MAKE) $$check || { echo "=== $$check (grade): FAIL"; status=1; }; \
	done; \
	echo "=== equivalence-fast"; $(MAKE) --no-print-directory equivalence-fast || { echo "=== equivalence-fast: FAIL"; status=1; }; \
	echo "=== handoff-fast"; $(MAKE) --no-print-directory handoff-fast || { echo "=== handoff-fast: FAIL"; status=1; }; \
	echo "=== lef-compare"; $(MAKE) --no-print-directory lef-compare || { echo "=== lef-compare: FAIL"; status=1; }; \
	echo "=== netlist-bench-fast"; $(MAKE) --no-print-directory netlist-bench-fast || { echo "=== netlist-bench-fast: FAIL"; status=1; }; \
	exit $$status

# NETLIST RUNS
# The main bench's reset runs and test=hbm_base on the grade's routed netlist, with the grade's bench and
# clock, through the bench's own target: its second level, which its output names eco1, is given the grade's
# netlist, and its first level no tests.
.PHONY: netlist-bench-fast
netlist-bench-fast: $(FAST_JSON)
	@$(MAKE) --no-print-directory netlist-bench BENCH_JSON=$(FAST_JSON) NETLIST_BASE_TESTS= \
		NETLIST_ECO1=$(FAST_BUILD)/final.v NETLIST_BENCH_BUILD=build/netlist_bench_fast

# HAND-OFF
# The grade's views from its signed-off routed database, as the released level's are made.
.PHONY: handoff-fast port-latency-fast
handoff-fast: $(FAST_JSON)
	@$(FAST_MAKE) handoff-views HANDOFF_SIGNOFF=$(PROJECT_ROOT)/build/signoff/$(FAST) HANDOFF_RTL="$(ECO1_RTL)"

# The table compares every port's registers with the released level's. Where its reports are missing they are
# made first, with their table written under the build folder so that the released table stays as committed.
FAST_RELEASED_LATENCY = $(addprefix $(ECO1_BUILD)/reports/port_latency/,func_SS.tsv func_FF.tsv shift_SS.tsv shift_FF.tsv)
port-latency-fast: $(FAST_JSON)
	@test -f $(firstword $(FAST_RELEASED_LATENCY)) || $(MAKE) --no-print-directory port-latency-eco1 \
		LATENCY_TABLE=$(ECO1_BUILD)/reports/port_latency.rst
	@$(FAST_MAKE) port-latency LATENCY_SIGNOFF=$(PROJECT_ROOT)/build/signoff/$(FAST) \
		LATENCY_TABLE=$(PROJECT_ROOT)/doc/port_latency_fast.rst LATENCY_RUN="$(LATENCY_RUN), against the released doc/port_latency.rst" \
		LATENCY_AGAINST="$(FAST_RELEASED_LATENCY)"
