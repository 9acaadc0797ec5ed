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
