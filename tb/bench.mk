# TESTBENCH

BENCH_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..
BENCH_BUILD := build/bench
BENCH_JSON := designs/wasat_voq.json
BENCH_PYTHON ?= python3
BENCH_THREADS ?= 4
BENCH_ONLY ?=

bench_field = $(shell cd $(BENCH_ROOT) && $(BENCH_PYTHON) -c 'import json; d = json.load(open("$(BENCH_JSON)")); print($(1))')

BENCH_RTL = $(call bench_field," ".join(d["files"]))
BENCH_FILES = $(call bench_field," ".join(d["bench"]["files"]))
BENCH_TOP = $(call bench_field,d["bench"]["top"])
BENCH_TIMESCALE = $(call bench_field,d["bench"].get("timescale") or "1ns/1ps")
BENCH_PERIOD = $(call bench_field,d["clocks"][0]["period_ns"])

# Sign-off models the kit cells of the RTL from the kit's Liberty, so the bench's own models of them stay out
# of the design's bench list and serve this build alone
BENCH_CELLS = tb/voq_kit_cells.sv

BENCH_FLAGS = --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-build
bench-build:
	@echo "Building the testbench in $(BENCH_BUILD)"
	@cd $(BENCH_ROOT) && mkdir -p $(BENCH_BUILD)/logs
	@cd $(BENCH_ROOT) && verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -o bench --Mdir $(BENCH_BUILD)/obj \
		$(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_BUILD)/logs/build.log 2>&1 \
		|| (grep -m 20 "%Error" $(BENCH_BUILD)/logs/build.log; exit 1)

# Each run starts from the root as sign-off starts it, with the clock period last, and prints its verdict
bench: bench-build
	@cd $(BENCH_ROOT) && \
	if [ -n "$(BENCH_ONLY)" ]; then printf '%s\n' '$(BENCH_ONLY)'; \
	else $(BENCH_PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))'; fi \
	> $(BENCH_BUILD)/runs.txt; \
	failed=0; \
	while IFS= read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_BUILD)/logs/$$name.log; \
		$(BENCH_BUILD)/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
		seconds=$$(grep -o "cpu [0-9.]* s" $$log | tail -1); \
		echo "$$name: $${verdict:-no verdict} ($$seconds)"; \
		grep -h "^FIGURE" $$log || true; \
		if [ "$$verdict" != "BENCH PASS" ]; then failed=1; grep -m 3 "^ERROR" $$log; fi; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed

# AGE-RULE SELF-TEST
# The age-rule cases on copies of the RTL, each with one fault in the tail cache's age rule: a new entry is
# never marked young, bank 2 ignores the second read of the oldest drain request (the sign-off's drawn
# mutant), or an entry stays young while any request of its word waits, as before the rule was tied to
# the requests registered ahead of the entry. Each copy must end in BENCH FAIL on a data check of its case.
AGE_BUILD ?= build/bench_age
AGE_FAULTS = never_young:age_rule drawn:age_rule any_request:young_second

age_fault_never_young = s/entry_young_to\[b\]\[buffer_tail\[b\]\] <= waiting_read\[b\];/entry_young_to[b][buffer_tail[b]] <= '0;/
age_fault_any_request = s/entry_young_to\[b\]\[e\] <= entry_young_to\[b\]\[e\] \& young_hold\[b\]\[e\];/entry_young_to[b][e] <= (young_hold[b][e] != '0) ? entry_young_to[b][e] : '0;/
age_fault_drawn = s/(read_bank\[k\]\[j\] == 2'(b)) \&\& (read_word\[k\]\[j\] == beat_queue)/(read_bank[k][j] == 2'(b)) \&\& !(b == 2 \&\& k == 0 \&\& j == 1) \&\& (read_word[k][j] == beat_queue)/

.PHONY: bench-age-selftest
bench-age-selftest:
	@cd $(BENCH_ROOT) && failed=0; \
	for entry in $(AGE_FAULTS); do \
		fault=$${entry%%:*}; case_name=$${entry#*:}; \
		dir=$(AGE_BUILD)/$$fault; \
		rm -rf $$dir && mkdir -p $$dir/rtl $$dir/logs && cp rtl/*.sv $$dir/rtl/; \
		case $$fault in \
			never_young) sed -i -e "$(age_fault_never_young)" $$dir/rtl/voq_tail_cache.sv ;; \
			drawn) sed -i -e "$(age_fault_drawn)" $$dir/rtl/voq_tail_cache.sv ;; \
			any_request) sed -i -e "$(age_fault_any_request)" $$dir/rtl/voq_tail_cache.sv ;; \
		esac; \
		if cmp -s rtl/voq_tail_cache.sv $$dir/rtl/voq_tail_cache.sv; then \
			echo "$$fault: the fault did not apply"; failed=1; continue; \
		fi; \
		rtl=$$(echo "$(BENCH_RTL)" | sed "s#rtl/#$$dir/rtl/#g"); \
		verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -o bench --Mdir $$dir/obj \
			$$rtl $(BENCH_CELLS) $(BENCH_FILES) > $$dir/logs/build.log 2>&1 \
			|| { grep -m 20 "%Error" $$dir/logs/build.log; failed=1; continue; }; \
		log=$$dir/logs/run.log; \
		$$dir/obj/bench +verilator+seed+1 +test=murphi +cases=$$case_name +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
		if grep -q "replaying tests/cases/murphi_$$case_name.txt" $$log \
			&& grep -Eq "^ERROR .*(carries no cell|differs from byte|not consecutive)" $$log \
			&& [ "$${verdict%%:*}" = "BENCH FAIL" ]; then \
			echo "$$fault: $$verdict, as it must"; grep -m 1 "^ERROR" $$log; \
		else \
			echo "$$fault: $${verdict:-no verdict}, where the case must fail a data check"; failed=1; \
		fi; \
	done; \
	exit $$failed

# NETLIST RUNS OF THE MAIN BENCH
# Four-state runs of the routed netlists with the kit's cell models and without timing: the base's netlist
# with this bench, and the ECO's with the patched bench, which adds test=hbm_base. The netlists are read, never
# built here, so NETLIST_BASE and NETLIST_ECO1 name them. A run fails without its own BENCH PASS, and a
# netlist that is missing fails the target.
NETLIST_BENCH_BUILD ?= build/netlist_bench
NETLIST_BASE ?= $(BUILD)/final.v
NETLIST_ECO1 ?= $(ECO1_BUILD)/final.v
BENCH_NETLIST_CELLS ?= $(FOUR_STATE_DIR)/cells.v
NETLIST_BASE_TESTS = resets reset_edge
NETLIST_ECO1_TESTS = resets reset_edge hbm_base
NETLIST_BENCH_PLUSARGS ?=
NETLIST_BENCH_PRECISION ?=

# $(call netlist_bench_files,JSON) lists the bench files of a design description with absolute paths
netlist_bench_files = $(shell cd $(BENCH_ROOT) && $(BENCH_PYTHON) -c 'import json, os; \
	print(" ".join(os.path.abspath(f) for f in json.load(open("$(1)"))["bench"]["files"]))')

.PHONY: netlist-bench
netlist-bench: $(BENCH_NETLIST_CELLS) $(ECO1_JSON)
	@cd $(BENCH_ROOT) && mkdir -p $(NETLIST_BENCH_BUILD) && : > $(NETLIST_BENCH_BUILD)/times.txt; \
	failed=0; \
	for level in base eco1; do \
		if [ $$level = base ]; then \
			netlist=$(NETLIST_BASE); files="$(call netlist_bench_files,$(BENCH_JSON))"; tests="$(NETLIST_BASE_TESTS)"; \
		else \
			netlist=$(NETLIST_ECO1); files="$(call netlist_bench_files,$(ECO1_JSON))"; tests="$(NETLIST_ECO1_TESTS)"; \
		fi; \
		if [ ! -f "$$netlist" ]; then echo "$$level: no netlist at $$netlist"; failed=1; continue; fi; \
		list=$(NETLIST_BENCH_BUILD)/$$level.f; \
		printf '%s\n' $(abspath $(BENCH_NETLIST_CELLS)) $$(realpath $$netlist) $$files > $$list; \
		for test in $$tests; do \
			log=$(NETLIST_BENCH_BUILD)/$${level}_$$test.log; \
			start=$$(date +%s.%N); \
			$(call run_netlist_simulation,$(BENCH_TOP),$$list,$$log,$(if $(NETLIST_BENCH_PRECISION),$(call \
				simulation_precision,$(NETLIST_BENCH_PRECISION))) $(NETLIST_BENCH_PLUSARGS) +test=$$test +period_ns=$(BENCH_PERIOD)); \
			status=$$?; \
			seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
			verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
			cycles=$$(sed -n 's/^SUMMARY cycles \([0-9]*\).*/\1/p' $$log); \
			printf '%s %s %.1f s %s cycles\n' $$level $$test $$seconds "$$cycles" >> $(NETLIST_BENCH_BUILD)/times.txt; \
			printf '%s test=%s: %s (%.1f s, %s cycles)\n' $$level $$test "$${verdict:-no verdict}" $$seconds "$$cycles"; \
			if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
				failed=1; grep -m 3 "^ERROR" $$log || tail -5 $$log; \
			fi; \
		done; \
	done; \
	exit $$failed

# ECO PATCH
# The patch of the first ECO is written again from an edited patched copy as the diff of the whole copy
# against this checkout's sources, in git's format, so that it applies with patch -p1 as before. It stands
# here and not in flow/eco1.mk, whose content is an input of the ECO's layout stamp.
.PHONY: eco1-patch
eco1-patch:
	@test -f $(ECO1_JSON) || { echo "No patched copy in $(ECO1_SOURCES): run make eco1-sources first"; exit 1; }
	@{ sha256sum $(ECO1_PATCH) $(addprefix $(PROJECT_ROOT)/,$(ECO1_SOURCE_FILES)); echo ''; } \
		| cmp -s - $(ECO1_STAMPS)/sources.sum \
		|| { echo "The sources or the patch changed after the copy was made: make eco1-sources, then edit again"; exit 1; }
	@rm -rf $(ECO1_BUILD)/patch_tree && mkdir -p $(ECO1_BUILD)/patch_tree
	@cd $(PROJECT_ROOT) && cp -r --parents $(ECO1_SOURCE_FILES) $(ECO1_BUILD)/patch_tree
	@cd $(ECO1_BUILD)/patch_tree && git init -q && git add -A \
		&& git -c user.name=eco1 -c user.email=eco1@localhost commit -qm sources \
		&& rm -rf rtl model tb tests designs && cp -r $(addprefix $(ECO1_SOURCES)/,rtl model tb tests designs) . \
		&& git add -A && git diff --cached > $(ECO1_PATCH)
	@rm -rf $(ECO1_BUILD)/patch_tree
	@echo "$(ECO1_PATCH): $$(grep -c '^diff --git' $(ECO1_PATCH)) files changed"
