# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.tsv
SCAN_BUILD = $(BUILD)/scan_shift
SCAN_SELFTEST_CHAIN ?= 7

# CELL MODELS
# Run-time copies of the kit's RVT models, renamed for LVT and SLVT. Each flop and latch output gets 20 ps,
# so that behind zero-delay clock trees of unequal depth no flop can take its neighbour's new value on the
# same edge, whatever order the simulator gives the events of that edge.
NETLIST_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
NETLIST_CELLS = $(BUILD)/netlist_cells

$(NETLIST_CELLS)/cells.f: $(NETLIST_CELL_MODELS) $(PROJECT_ROOT)/scripts/scan.mk
	@test -n "$(NETLIST_CELL_MODELS)" || { echo "No cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@for model in $(NETLIST_CELL_MODELS); do \
		for flavour in R L SL; do \
			sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' \
				$$model > $(@D)/$$(basename $$model .v)_$$flavour.v || exit 1; \
		done; \
	done
	@ls $(@D)/*.v > $@

# File list of the cells, the SRAM model, the netlist $(1) and the bench, written to $(2).
define scan_file_list
	@mkdir -p $(SCAN_BUILD)
	@{ cat $(NETLIST_CELLS)/cells.f; echo $(PROJECT_ROOT)/model/fakeram7_64x256.sv; echo $(1); \
		echo $(PROJECT_ROOT)/tb/scan/scan_shift_tb.sv; } > $(2)
endef

.PHONY: scan-shift scan-shift-selftest
scan-shift: $(NETLIST_CELLS)/cells.f
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "SCAN SHIFT FAIL: no chain order $(SCAN_CHAINS)"; exit 1; }
	$(call scan_file_list,$(SCAN_NETLIST),$(SCAN_BUILD)/shift.f)
	@$(call run_netlist_simulation,scan_shift_tb,$(SCAN_BUILD)/shift.f,$(SCAN_BUILD)/shift.log,+chains=$(SCAN_CHAINS)); \
	status=$$?; verdict=$$(grep -o "SCAN SHIFT \(PASS\|FAIL\).*" $(SCAN_BUILD)/shift.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$${verdict%%:*}" = "SCAN SHIFT PASS" ]; then echo "$$verdict"; exit 0; fi; \
	grep -o "chain [0-9]*: .*" $(SCAN_BUILD)/shift.log; \
	echo "$${verdict:-SCAN SHIFT FAIL: the simulation ended with status $$status and no verdict, see $(SCAN_BUILD)/shift.log}"; \
	exit 1

# One link of chain SCAN_SELFTEST_CHAIN is cut in a copy of the netlist: the SI of its middle flop is tied
# low. The bench must fail on that chain alone.
scan-shift-selftest: $(NETLIST_CELLS)/cells.f
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT SELFTEST FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "SCAN SHIFT SELFTEST FAIL: no chain order $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@chain=$(SCAN_SELFTEST_CHAIN); \
	length=$$(awk -F'\t' -v chain=$$chain '$$1 == chain && $$4 ~ /^SDF/' $(SCAN_CHAINS) | wc -l); \
	export FLOP=$$(awk -F'\t' -v chain=$$chain -v middle=$$((length / 2)) '$$1 == chain && $$2 == middle { print $$3 }' \
		$(SCAN_CHAINS) | tr -d '\\'); \
	awk '($$2 == ENVIRON["FLOP"] || $$2 == "\\" ENVIRON["FLOP"]) && substr($$3, 1, 1) == "(" { inside = 1 } \
		inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut++ } \
		inside && /\);/ { inside = 0 } { print } END { exit cut != 1 }' $(SCAN_NETLIST) > $(SCAN_BUILD)/broken.v \
	|| { echo "SCAN SHIFT SELFTEST FAIL: flop $$FLOP of chain $$chain not found in $(SCAN_NETLIST)"; exit 1; }; \
	echo "$$FLOP" > $(SCAN_BUILD)/broken.flop
	$(call scan_file_list,$(SCAN_BUILD)/broken.v,$(SCAN_BUILD)/broken.f)
	@$(call run_netlist_simulation,scan_shift_tb,$(SCAN_BUILD)/broken.f,$(SCAN_BUILD)/broken.log,+chains=$(SCAN_CHAINS)); \
	status=$$?; chain=$(SCAN_SELFTEST_CHAIN); flop=$$(cat $(SCAN_BUILD)/broken.flop); \
	failed=$$(grep -o "chain [0-9]*: " $(SCAN_BUILD)/broken.log | sort -u | tr -d ': ' | tr '\n' ' '); \
	grep -o "chain [0-9]*: .*" $(SCAN_BUILD)/broken.log; \
	if [ $$status -ne 0 ] && grep -q "SCAN SHIFT FAIL" $(SCAN_BUILD)/broken.log && [ "$$failed" = "chain$$chain " ]; then \
		echo "SCAN SHIFT SELFTEST PASS: the bench fails on chain $$chain alone with the SI of $$flop cut"; exit 0; fi; \
	echo "SCAN SHIFT SELFTEST FAIL: with the SI of $$flop cut the bench gave status $$status and failed on: $${failed:-no chain}"; \
	exit 1
