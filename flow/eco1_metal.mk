# METAL-ONLY ECO OF THE HBM BASE GUARD
# The ECO level's layout up to release 2.0 (commit c624263, make eco1): the guard made on the spare cells of
# the base's routed database. eco_guard.tcl makes the change, eco_route.tcl routes the touched nets with all
# others held, eco_splice.py joins the two, and eco_finish.tcl checks every instance against the base before
# the flow's final report and GDS. The level is now laid out from synthesis (flow/eco1.mk), so this file is
# included by no makefile and runs in neither the build nor CI. At c624263 it is part of flow/eco1.mk.
ECO1_METAL_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN)/$(ECO1)
ECO1_WORK = $(ECO1_BUILD)/eco
ECO1_METAL_INPUTS = $(addprefix $(PROJECT_ROOT)/,flow/eco1_metal.mk flow/eco_guard.tcl flow/eco_route.tcl \
	flow/eco_splice.py flow/eco_finish.tcl flow/clock_branch.tcl flow/fastroute.tcl flow/config.mk)
ECO1_ROUTE_TRIES = 30

$(ECO1_STAMPS)/eco.sum: $(RESULTS)/6_final.odb FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$@,$(RESULTS)/6_final.odb $(ECO1_METAL_INPUTS),$(NUM_CORES))

# METAL-ONLY CHANGE
# A pin that the held wires shut in, or a violation that the router cannot clear among them, stops
# eco_route.tcl. The pin, or a box of 0.2 um around the violation, is added to eco_shut_in.txt, whose
# held nets are then routed again too, and the route starts over.
.PHONY: eco1-metal
eco1-metal: $(ECO1_BUILD)/final.def

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.v &: $(ECO1_STAMPS)/eco.sum
	@rm -rf $(ECO1_WORK) $(ECO1_METAL_RESULTS)
	@mkdir -p $(ECO1_WORK) $(ECO1_METAL_RESULTS) $(BUILD)/logs
	@echo "ECO: the change on the spare cells of $(RESULTS)/6_final.odb"
	@ECO_START=$(RESULTS)/6_final.odb ECO_OUT=$(ECO1_WORK) SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		FUNCTIONAL_SDC=$(PROJECT_ROOT)/constraints/func.sdc \
		$(LAYOUT) $(PROJECT_ROOT)/flow/eco_guard.tcl > $(ECO1_WORK)/edit.log 2>&1 || (tail -20 $(ECO1_WORK)/edit.log; exit 1)
	@grep "^ECO" $(ECO1_WORK)/edit.log | grep -v " drives "
	@for try in $$(seq 1 $(ECO1_ROUTE_TRIES)); do \
		ECO_OUT=$(ECO1_WORK) PLATFORM_DIR=$(PLATFORM_DIR) HOOKS_DIR=$(PROJECT_ROOT)/flow MIN_ROUTING_LAYER=M2 \
		MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 ROUTING_ADJUSTMENT=0.25 M6_ROUTING_ADJUSTMENT=0 \
		$(LAYOUT) $(PROJECT_ROOT)/flow/eco_route.tcl > $(ECO1_WORK)/route_$$try.log 2>&1 && exit 0; \
		pin=$$(grep -o "No access point for [^ ]*" $(ECO1_WORK)/route_$$try.log | tail -1 | cut -d' ' -f5); \
		if [ -n "$$pin" ]; then echo "$$pin" >> $(ECO1_WORK)/eco_shut_in.txt; echo "ECO route $$try: $$pin shut in"; \
		elif grep -q "violations left" $(ECO1_WORK)/route_$$try.log; then \
			awk '/bbox =/ { gsub(/[(),]/, " "); printf "box %.3f %.3f %.3f %.3f\n", $$3 - 0.2, $$4 - 0.2, $$6 + 0.2, $$7 + 0.2 }' \
				$(ECO1_WORK)/eco_drc.rpt | sort -u >> $(ECO1_WORK)/eco_shut_in.txt; \
			echo "ECO route $$try: violations left, their surroundings released"; \
		else tail -20 $(ECO1_WORK)/route_$$try.log; exit 1; fi; \
	done; echo "ECO route: no clean route in $(ECO1_ROUTE_TRIES) tries"; exit 1
	@cp $$(ls -t $(ECO1_WORK)/route_*.log | head -1) $(ECO1_WORK)/route.log
	@grep "^ECO route" $(ECO1_WORK)/route.log | cut -c1-200
	@$(PYTHON) $(PROJECT_ROOT)/flow/eco_splice.py $(ECO1_WORK)/eco_edit.def $(ECO1_WORK)/eco_routed.def \
		$(ECO1_WORK)/eco_nets.txt,$(ECO1_WORK)/eco_released.txt $(ECO1_WORK)/eco.def
	@ECO_OUT=$(ECO1_WORK) ECO_RESULTS=$(ECO1_METAL_RESULTS) ECO_BASE_DEF=$(RESULTS)/6_final.def SLOW_LIBS="$(SLOW_LIBS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) $(PROJECT_ROOT)/flow/eco_finish.tcl > $(ECO1_WORK)/finish.log 2>&1 \
		|| (tail -20 $(ECO1_WORK)/finish.log; exit 1)
	@grep "^ECO" $(ECO1_WORK)/finish.log
	cp $(RESULTS)/6_1_fill.sdc $(ECO1_METAL_RESULTS)/6_1_fill.sdc
	@$(ORFS) FLOW_VARIANT=$(ECO1) do-6_report > $(BUILD)/logs/eco1_report.log 2>&1 || (tail -30 $(BUILD)/logs/eco1_report.log; exit 1)
	@$(ORFS) FLOW_VARIANT=$(ECO1) do-gds > $(BUILD)/logs/eco1_gds.log 2>&1 || (tail -30 $(BUILD)/logs/eco1_gds.log; exit 1)
	cp $(ECO1_METAL_RESULTS)/6_final.def $(ECO1_BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/flow/gds_dates.py $(ECO1_METAL_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds
	cp $(ECO1_METAL_RESULTS)/6_final.v $(ECO1_BUILD)/final.v

# CONGESTION MAP
# The ECO's route step writes no congestion report, so the level's map draws the base's last global route
# (route log and clock tree database of the base) on the ECO's DEF. The step stops if the ECO's route log
# mentions congestion, because the map must then come from the ECO's own report.
.PHONY: congestion-map-eco1
congestion-map-eco1: $(ECO1_BUILD)/final.def
	@test -s $(ECO1_WORK)/route.log || { echo "No ECO route log in $(ECO1_WORK)"; exit 1; }
	@if grep -qi congestion $(ECO1_WORK)/route.log; then \
		echo "$(ECO1_WORK)/route.log reports congestion of the ECO's own route: draw the map from that"; exit 1; fi
	$(PYTHON) $(PROJECT_ROOT)/flow/congestion_map.py $< $(BUILD)/logs/route.log $(RESULTS)/4_cts.odb \
		$(ECO1_BUILD)/congestion.png
	convert $(ECO1_BUILD)/congestion.png -colors 128 -define png:exclude-chunks=date,time \
		-set comment "Made by flow/congestion_map.py (make congestion-map-eco1)" PNG8:$(ECO1_BUILD)/congestion_small.png
	@ls -l $(ECO1_BUILD)/congestion.png $(ECO1_BUILD)/congestion_small.png

# EQUIVALENCE OF THE ECO NETLIST
# Proved in two steps, as ECO flows do: the routed netlist against the synthesis of the patched RTL, register
# by register with registers paired by name, then that synthesis against the patched RTL with the settings of
# the base's proof. The routed netlist is also proved against the patched RTL directly, as the base's is.
$(ECO1_BUILD)/final_check_functional.v: $(ECO1_BUILD)/final.def
	PLACED_DB=$(ECO1_METAL_RESULTS)/6_final.odb OUT=$(ECO1_BUILD)/final_check $(LAYOUT) $(PROJECT_ROOT)/flow/write_placed.tcl \
		> $(ECO1_BUILD)/logs/write_check.log 2>&1 || (tail -20 $(ECO1_BUILD)/logs/write_check.log; exit 1)

# The spare flop that holds base_open keeps its spare name in the layout. The proof's copy of the netlist
# gives it the name that synthesis gives the RTL's register, so that the checker can pair the two; a name
# changes no function. The copy must differ from the netlist in that one name and nowhere else.
$(ECO1_BUILD)/final_check_named.v: $(ECO1_BUILD)/final_check_functional.v
	@flop=$$(sed -n 's/^ECO: \(spare_[0-9]*_[0-9]*_flop_[0-9]*\) registers .*/\1/p' $(ECO1_WORK)/edit.log); \
	test -n "$$flop" || { echo "No spare flop named in $(ECO1_WORK)/edit.log"; exit 1; }; \
	sed 's/^\( *SDFH[A-Za-z0-9_]*\) '"$$flop"' (/\1 \\u_apb_regs.base_open$$_DFF_P_  (/' $< > $@.new; \
	test "$$(diff $< $@.new | grep -c '^[<>]')" = 2 \
		|| { echo "Renaming $$flop did not change exactly one line of $<"; exit 1; }; \
	grep -q '^ *SDFH[A-Za-z0-9_]* \\u_apb_regs\.base_open\$$_DFF_P_  (' $@.new \
		|| { echo "No register named u_apb_regs.base_open in $@.new"; exit 1; }; \
	mv $@.new $@; echo "Equivalence: $$flop named u_apb_regs.base_open in $@"

# Spare flops and the lockup latch sit on the scan chains, so scan data pins rest on registers that have no
# partner, and the checker then ends without a verdict (runs/eco_equivalence.rst). The proof copies join every
# scan data pin to one new input, scan_free, which the other design gets too. No register's scan data is then
# compared, and a scan flop whose scan enable is not held low would differ.
ECO1_PROOF = $(ECO1_BUILD)/proof
$(ECO1_PROOF)/synth_functional.v: $(ECO1_BUILD)/synth.v $(PROJECT_ROOT)/flow/proof_copy.py
	@mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/flow/proof_copy.py functional $< $@

$(ECO1_PROOF)/synth_gates.v: $(ECO1_PROOF)/synth_functional.v
	$(PYTHON) $(PROJECT_ROOT)/flow/proof_copy.py scan-free $< $@

$(ECO1_PROOF)/routed_gates.v: $(ECO1_BUILD)/final_check_named.v $(PROJECT_ROOT)/flow/proof_copy.py
	@mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/flow/proof_copy.py scan-free $< $@

.PHONY: equivalence-eco1 equivalence-eco1-gates equivalence-eco1-synthesis equivalence-eco1-direct \
	equivalence-eco1-selftest
equivalence-eco1:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-eco1-gates || status=1; \
	$(MAKE) --no-print-directory equivalence-eco1-synthesis || status=1; \
	$(MAKE) --no-print-directory equivalence-eco1-direct || status=1; \
	exit $$status

equivalence-eco1-gates: $(ECO1_PROOF)/synth_gates.v $(ECO1_PROOF)/routed_gates.v
	@echo "Equivalence: the ECO's routed netlist against the synthesis of the patched RTL"
	$(call run_equivalence_gates,$(realpath $(ECO1_BUILD))/equivalence_gates,$(ECO1_PROOF)/synth_gates.v,$(ECO1_PROOF)/routed_gates.v)

equivalence-eco1-synthesis: $(ECO1_PROOF)/synth_functional.v $(ECO1_JSON)
	@echo "Equivalence: the synthesis of the patched RTL against the patched RTL"
	$(call run_equivalence,$(realpath $(ECO1_BUILD))/equivalence_synthesis,$<,$(ECO1_RTL),$(ECO1_BUILD)/synth_stages)

equivalence-eco1-direct: $(ECO1_PROOF)/routed_gates.v $(ECO1_JSON)
	@echo "Equivalence: the ECO's routed netlist against the patched RTL"
	$(call run_equivalence,$(realpath $(ECO1_BUILD))/equivalence,$<,$(ECO1_RTL),$(ECO1_BUILD)/synth_stages,\
		$(PYTHON) $(PROJECT_ROOT)/flow/proof_copy.py scan-free)

# One AND gate of the routed copy made an OR gate must fail the first step.
$(ECO1_PROOF)/routed_broken.v: $(ECO1_PROOF)/routed_gates.v
	awk '!done && /^ *AND2x2_ASAP7_75t_[RL] _[0-9]+_ \(/ { sub(/AND2x2/, "OR2x2"); done = 1 } { print } END { exit !done }' \
		$< > $@ || { echo "No AND2x2 gate to break"; rm -f $@; exit 1; }

.PHONY: equivalence-eco1-broken
equivalence-eco1-broken: $(ECO1_PROOF)/synth_gates.v $(ECO1_PROOF)/routed_broken.v
	$(call run_equivalence_gates,$(realpath $(ECO1_BUILD))/equivalence_broken,$(ECO1_PROOF)/synth_gates.v,$(ECO1_PROOF)/routed_broken.v)

equivalence-eco1-selftest: $(ECO1_PROOF)/synth_gates.v $(ECO1_PROOF)/routed_broken.v
	@if $(MAKE) --no-print-directory equivalence-eco1-broken > $(ECO1_PROOF)/broken.log 2>&1; then \
		echo "The gate-to-gate proof passed a netlist with an OR gate for an AND gate"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(ECO1_BUILD)/equivalence_broken/check.log \
		|| { echo "The gate-to-gate proof failed the broken netlist without finding a difference"; \
			tail -5 $(ECO1_PROOF)/broken.log; exit 1; }
	@echo "The gate-to-gate proof failed the broken netlist: $$(grep -o 'suspect: [^,]*' $(ECO1_BUILD)/equivalence_broken/check.log | head -1)"
