# TARGET CHECKS
TARGETS_DEF ?= $(BUILD)/final.def
TARGETS_DIR = $(BUILD)/targets
CHECK_TARGETS = PLATFORM_DIR=$(PLATFORM_DIR) $(IMAGE_EXE) -exit -no_init -threads 1 \
	$(PROJECT_ROOT)/scripts/check_targets.tcl

.PHONY: check-targets check-targets-selftest
check-targets: $(TARGETS_DEF)
	@mkdir -p $(TARGETS_DIR)
	@CHECK_DEF=$< $(CHECK_TARGETS) > $(TARGETS_DIR)/check_targets.log 2>&1; status=$$?; \
	grep "^PASS\|^FAIL\|^NOTE" $(TARGETS_DIR)/check_targets.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS targets$$" $(TARGETS_DIR)/check_targets.log; then \
		tail -5 $(TARGETS_DIR)/check_targets.log; exit 1; fi

# Three broken copies: one with the die made square and a row added at the top, so the core is square and
# larger, one with every RVT cell swapped to its SLVT twin, and one whose core grows by 1.4% in each
# direction, which keeps it 3:2 and leaves utilization inside the old 52% to 56% but under 53.5%. Each must
# fail with the fault named.
check-targets-selftest: $(TARGETS_DEF)
	@mkdir -p $(TARGETS_DIR)
	awk '/^ROW/ { if (!rows++) { site = $$3; x = $$4; bottom = $$5 } if ($$5 > top) top = $$5; \
			if ($$8 > sites) sites = $$8 } \
		!/^ROW/ && rows && !added { added = 1; height = (top - bottom) / 270 + 1; extra = int(height * 0.014 + 0.5); \
			for (k = 1; k <= extra; k++) print "ROW ROW_LOOSE_" k " " site " " x " " top + 270 * k " N DO " \
				int(sites * (height + extra) / height + 0.5) " BY 1 STEP 54 0 ;" } { print }' $< > $(TARGETS_DIR)/broken_loose.def
	awk '/^DIEAREA/ { $$8 = $$7 } /^ROW/ && !origin { origin = 1; x = $$4; y = $$5; width = $$8 * $$12; site = $$3 } \
		!/^ROW/ && last_row { print "ROW ROW_SQUARE " site " " x " " y + width " N DO 1 BY 1 STEP 54 0 ;" } \
		{ last_row = /^ROW/; print }' $< > $(TARGETS_DIR)/broken_square.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" { sub(/_ASAP7_75t_R$$/, "_ASAP7_75t_SL", $$3) } { print }' $< > $(TARGETS_DIR)/broken_slvt.def
	@for fault in square slvt loose; do \
		def=$(TARGETS_DIR)/broken_$$fault.def; \
		if CHECK_DEF=$$def $(CHECK_TARGETS) > $$def.log 2>&1; then echo "check_targets passed $$def"; exit 1; fi; \
	done
	@for fault in square:"^FAIL core .* ratio" square:"^FAIL die .* ratio" square:"^FAIL utilization" \
			slvt:"^FAIL SLVT" loose:"^FAIL utilization"; do \
		log=$(TARGETS_DIR)/broken_$${fault%%:*}.def.log; \
		grep "$${fault#*:}" $$log || { echo "check_targets failed $${log%.log} for another reason"; exit 1; }; \
	done
	@echo "check_targets failed all three broken copies"

# FOUR-STATE SIMULATION
# The kit's models are RVT only, so each is copied under its LVT and SLVT names, and the primitives that
# several model files repeat are kept once. dff.v is left out because it redefines flops of the SEQ file.
FOUR_STATE_NETLIST ?= $(BUILD)/final.v
FOUR_STATE_DIR = $(BUILD)/four_state
FOUR_STATE_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
FOUR_STATE_SOURCES = $(FOUR_STATE_DIR)/cells.v $(PROJECT_ROOT)/model/fakeram7_64x256.sv
FOUR_STATE_BENCH = $(PROJECT_ROOT)/tb/four_state/four_state_tb.sv

$(FOUR_STATE_DIR)/cells.v: $(FOUR_STATE_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v
	@test -n "$(FOUR_STATE_MODELS)" || { echo "No cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	awk '/^primitive/ { keep = !seen[$$2]++ } keep { print } /^endprimitive/ { keep = 0 }' $^ > $@.new
	for flavour in R L SL; do \
		awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
		| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" >> $@.new; \
	done
	mv $@.new $@

.PHONY: four-state four-state-selftest
four-state: $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)/cells.v
	@printf '%s\n' $(FOUR_STATE_SOURCES) $< $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/netlist.f
	@$(call run_netlist_simulation,four_state_tb,$(FOUR_STATE_DIR)/netlist.f,$(FOUR_STATE_DIR)/netlist.log); status=$$?; \
	grep "^PASS\|^FAIL\|^NOTE" $(FOUR_STATE_DIR)/netlist.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS every control output" $(FOUR_STATE_DIR)/netlist.log; then \
		grep -q "^FAIL" $(FOUR_STATE_DIR)/netlist.log || tail -10 $(FOUR_STATE_DIR)/netlist.log; exit 1; fi

# The flops have no reset pin, since every reset is synchronous, so the broken copy feeds the hbm_wr_valid
# flop its own QN in place of D. From X it then stays X, and the run must fail naming hbm_wr_valid.
four-state-selftest: $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)/cells.v
	awk 'index($$0, "\\u_spill.hbm_wr_valid$$") { held = 1 } \
		held { flop = flop $$0 "\n"; if (!index($$0, ");")) next; \
			match(flop, /\.QN\([^)]*\)/); output = substr(flop, RSTART + 4, RLENGTH - 5); \
			found = sub(/\.D\([^)]*\)/, ".D(" output ")", flop); printf "%s", flop; held = 0; next } \
		{ print } END { exit !found }' $< > $(FOUR_STATE_DIR)/broken_valid.v \
		|| { echo "No hbm_wr_valid flop with a D pin in $<"; exit 1; }
	@printf '%s\n' $(FOUR_STATE_SOURCES) $(FOUR_STATE_DIR)/broken_valid.v $(FOUR_STATE_BENCH) \
		> $(FOUR_STATE_DIR)/broken_valid.f
	@if $(call run_netlist_simulation,four_state_tb,$(FOUR_STATE_DIR)/broken_valid.f,$(FOUR_STATE_DIR)/broken_valid.log); then \
		echo "four-state simulation passed $(FOUR_STATE_DIR)/broken_valid.v"; exit 1; fi
	@grep "^FAIL hbm_wr_valid .* unknown" $(FOUR_STATE_DIR)/broken_valid.log \
		|| { echo "four-state simulation failed the broken netlist for another reason"; \
		tail -10 $(FOUR_STATE_DIR)/broken_valid.log; exit 1; }
	@echo "four-state simulation failed the netlist whose hbm_wr_valid flop has no reset"
