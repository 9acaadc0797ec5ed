# CLOCK-GATING TESTBENCH
# Built as the testbench is, from the RTL and the kit cells' models, and run with the plusargs of its
# [[extra_bench]] entry in the sign-off configuration, with the clock period last

GATING_BUILD := build/gating_bench
GATING_TOP := voq_gating_tb
GATING_FILES = model/fakeram7_64x256.sv tb/voq_gating_tb.sv
GATING_RTL ?= $(BENCH_RTL)

gating_plusargs = $(shell cd $(BENCH_ROOT) && $(BENCH_PYTHON) -c 'import tomllib; \
	t = tomllib.load(open("signoff/wasat_voq.toml", "rb")); \
	print(next(b for b in t["extra_bench"] if b["top"] == "$(GATING_TOP)")["plusargs"][0])')

.PHONY: gating-bench
gating-bench:
	@cd $(BENCH_ROOT) && mkdir -p $(GATING_BUILD)/logs
	@cd $(BENCH_ROOT) && verilator $(BENCH_FLAGS) --top-module $(GATING_TOP) -o bench --Mdir $(GATING_BUILD)/obj \
		$(GATING_RTL) $(BENCH_CELLS) $(GATING_FILES) > $(GATING_BUILD)/logs/build.log 2>&1 \
		|| (grep -m 20 "%Error" $(GATING_BUILD)/logs/build.log; exit 1)
	@cd $(BENCH_ROOT) && log=$(GATING_BUILD)/logs/run.log; \
	$(GATING_BUILD)/obj/bench +verilator+seed+1 $(gating_plusargs) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	seconds=$$(grep -o "cpu [0-9.]* s" $$log | tail -1); \
	echo "$(GATING_TOP): $${verdict:-no verdict} ($$seconds)"; \
	grep -m 10 "%Error" $$log || true; \
	test "$$verdict" = "BENCH PASS"
