# Wasat-VOQ: protocol models, testbench, flow and sign-off

DESIGN := wasat_voq
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include flow/flow.mk
include scripts/scan.mk
include scripts/targets.mk
include scripts/clock.mk
include scripts/handoff.mk
include scripts/latency.mk
include scripts/lef.mk
include tb/bench.mk
include tb/gating.mk
include murphi/model.mk
include flow/eco1.mk
include flow/fast.mk

# SIGN-OFF OF THE SOURCES
# The run that CI makes on every landing: the lock, design.json, the bench runs, the mutants and coverage.
.PHONY: signoff-sources
signoff-sources:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/sources

# FULL SIGN-OFF
# All three levels from the sources to GDS: the base with its spare cells, the ECO level (the base with the
# HBM base guard) and the 1.125 GHz grade, each from its own synthesis. The layouts are built side by side,
# NUM_CORES threads each; the sign-off runs follow one at a time, since one run takes most of the machine's
# memory. Each level gets the sign-off command and the project's own checks of the targets that the command
# does not measure. The released level's hand-off views are made before the grade's sign-off, whose LEF
# abstract is compared with them, and the main bench's reset runs go through the base's and the ECO level's
# netlists at the bench's 1 ps step and at the cell models' 10 ps. Every part runs, and the target fails if
# any of them fails.
OWN_CHECKS = check-targets clock-report scan-shift four-state
# Every level is judged at the release bars, where nothing may be open and the mutant check counts the
# main bench alone. SIGNOFF_OPTIONS= gives the working bars, and --record is refused with --release.
SIGNOFF_OPTIONS ?= --release

.PHONY: signoff signoff-base layouts layout-base layout-eco1 layout-fast
signoff:
	@status=0; \
	$(MAKE) --no-print-directory layouts || status=1; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	echo "=== netlist-bench"; $(MAKE) --no-print-directory netlist-bench || { echo "=== netlist-bench: FAIL"; status=1; }; \
	echo "=== netlist-bench at 10 ps"; $(MAKE) --no-print-directory netlist-bench NETLIST_BENCH_PRECISION=10ps \
		NETLIST_BENCH_BUILD=build/netlist_bench_10ps || { echo "=== netlist-bench at 10 ps: FAIL"; status=1; }; \
	echo "=== handoff"; $(MAKE) --no-print-directory handoff || { echo "=== handoff: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory signoff-fast || status=1; \
	exit $$status

# The patched sources, which the ECO level and the grade both read, are made once ahead of the layouts.
layouts:
	@$(MAKE) --no-print-directory eco1-sources fast-sources
	@$(MAKE) --no-print-directory -j 3 layout-base layout-eco1 layout-fast

layout-base:
	@$(MAKE) --no-print-directory finish

layout-eco1:
	@$(MAKE) --no-print-directory eco1

layout-fast:
	@$(MAKE) --no-print-directory fast-finish

signoff-base: $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
	@status=0; \
	(cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS)) || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: signoff-sources ci-place ci-place-selftest equivalence-ci early check-floorplan check-floorplan-selftest

# HAND-OFF OF THE RELEASED DESIGN
# make handoff builds the views from the ECO level's routed database, which its own sign-off must have passed,
# with the patched sources' stamp checked besides the level's stages; make handoff-base builds the base's.
ECO1_HANDOFF_VARIABLES = HANDOFF_SIGNOFF=$(PROJECT_ROOT)/build/signoff/$(DESIGN)_$(ECO1) HANDOFF_RTL="$(ECO1_RTL)" \
	HANDOFF_MORE_STAMPS=$(ECO1_STAMPS)/sources.sum

.PHONY: handoff handoff-base handoff-selftest port-latency-eco1
handoff: $(ECO1_JSON)
	@$(ECO1_MAKE) handoff-views $(ECO1_HANDOFF_VARIABLES)

handoff-base:
	@$(MAKE) --no-print-directory handoff-views

handoff-selftest: $(ECO1_JSON)
	@$(ECO1_MAKE) handoff-check-selftest $(ECO1_HANDOFF_VARIABLES)

# The per-port latency table of the released design
port-latency-eco1: $(ECO1_JSON)
	@$(ECO1_MAKE) port-latency LATENCY_SIGNOFF=$(PROJECT_ROOT)/build/signoff/$(DESIGN)_$(ECO1)

# REFILL RATE SELF-TEST
# The workload's first phase, 40 queues in turn with every read back within the HBM latency, on a copy of the
# RTL whose refill request queue has room only below two requests, so that the arbiter issues at most two
# reads in three cycles. At 941 ps with 96 HBM cycles, and at 888 ps with 102, the copy must end in BENCH FAIL
# on the dequeue figure, and the sources as they are must give 1000 cells per 1000 cycles in that phase.
REFILL_BUILD ?= build/bench_refill
refill_fault = s/assign queue_room = (32'(request_count) + 32'(read_event)) < 3;/assign queue_room = (32'(request_count) + 32'(read_event)) < 2;/
REFILL_GRADES = 0.941:96 0.888:102

.PHONY: bench-refill-selftest
bench-refill-selftest:
	@failed=0; \
	for build in fault mended; do \
		dir=$(REFILL_BUILD)/$$build; \
		rm -rf $$dir && mkdir -p $$dir/rtl $$dir/logs && cp rtl/*.sv $$dir/rtl/; \
		if [ $$build = fault ]; then \
			sed -i -e "$(refill_fault)" $$dir/rtl/voq_refill.sv; \
			if cmp -s rtl/voq_refill.sv $$dir/rtl/voq_refill.sv; then echo "fault: it did not apply"; exit 1; fi; \
		fi; \
		rtl=$$(echo "$(BENCH_RTL)" | sed "s#rtl/#$$dir/rtl/#g"); \
		verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -o bench --Mdir $$dir/obj \
			$$rtl $(BENCH_CELLS) $(BENCH_FILES) > $$dir/logs/build.log 2>&1 \
			|| { grep -m 20 "%Error" $$dir/logs/build.log; exit 1; }; \
		for grade in $(REFILL_GRADES); do \
			period=$${grade%%:*}; latency=$${grade#*:}; \
			log=$$dir/logs/workload_$$latency.log; \
			$$dir/obj/bench +verilator+seed+1 +test=workload +hbm_latency=$$latency +period_ns=$$period > $$log 2>&1; \
			verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
			phase=$$(grep -m 1 -o "phase 40 queues in turn, reads due 24 cycles early: [0-9]* beats and [0-9]* cells" $$log); \
			cells=$$(echo "$$phase" | sed -n 's/.* and \([0-9]*\) cells$$/\1/p'); \
			echo "$$build at $$period ns, $$latency HBM cycles: $${verdict:-no verdict}; $${phase:-no 40-queue phase}"; \
			if [ -z "$$cells" ]; then failed=1; \
			elif [ $$build = fault ]; then \
				if [ "$${verdict%%:*}" != "BENCH FAIL" ] || [ $$cells -ge 1000 ] \
					|| ! grep -q "^ERROR .*dequeue returned" $$log; then \
					echo "  the fault must fail the dequeue figure"; failed=1; fi; \
			elif [ "$$verdict" != "BENCH PASS" ] || [ $$cells -lt 1000 ]; then \
				echo "  the sources must give 1000 cells"; failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed
