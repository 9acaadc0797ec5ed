# FIRST ECO: HBM BASE WRITE GUARD
# The patch in eco/ goes onto a copy of the sources, which is synthesized for the equivalence proof. The
# layout change itself runs on the base's routed database, on spare cells only: eco_guard.tcl makes the
# change, eco_route.tcl routes the touched nets with all others held, eco_splice.py joins the two, and
# eco_finish.tcl checks every instance against the base before the flow's final report and GDS.
ECO1 = eco1
ECO1_BUILD = $(PROJECT_ROOT)/build/$(ECO1)
ECO1_SOURCES = $(ECO1_BUILD)/src
ECO1_PATCH = $(PROJECT_ROOT)/eco/hbm_base_guard.patch
ECO1_JSON = $(ECO1_BUILD)/wasat_voq_eco1.json
ECO1_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN)/$(ECO1)
ECO1_WORK = $(ECO1_BUILD)/eco
ECO1_STAMPS = $(ECO1_BUILD)/stamps
ECO1_SOURCE_FILES = $(shell cd $(PROJECT_ROOT) && find rtl model tb tests designs -type f | sort)
ECO1_RTL = $(addprefix $(ECO1_SOURCES)/,$(shell $(PYTHON) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null))
ECO1_INPUTS = $(addprefix $(PROJECT_ROOT)/,flow/eco1.mk flow/eco_guard.tcl flow/eco_route.tcl flow/eco_splice.py \
	flow/eco_finish.tcl flow/clock_branch.tcl flow/fastroute.tcl flow/config.mk)
ECO1_ROUTE_TRIES = 30

$(ECO1_STAMPS)/sources.sum: FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$@,$(ECO1_PATCH) $(addprefix $(PROJECT_ROOT)/,$(ECO1_SOURCE_FILES)),)

$(ECO1_STAMPS)/eco.sum: $(RESULTS)/6_final.odb FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$@,$(RESULTS)/6_final.odb $(ECO1_INPUTS),$(NUM_CORES))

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

# SYNTHESIS OF THE PATCHED RTL
.PHONY: eco1-synth
eco1-synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.v: $(ECO1_JSON)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk synth BUILD=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_JSON) \
		RTL_FILES="$(ECO1_RTL)"

# METAL-ONLY CHANGE
# A pin that the held wires shut in, or a violation that the router cannot clear among them, stops
# eco_route.tcl. The pin, or a box of 0.2 um around the violation, is added to eco_shut_in.txt, whose
# held nets are then routed again too, and the route starts over.
.PHONY: eco1
eco1: $(ECO1_BUILD)/final.def

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.v &: $(ECO1_STAMPS)/eco.sum
	@rm -rf $(ECO1_WORK) $(ECO1_RESULTS)
	@mkdir -p $(ECO1_WORK) $(ECO1_RESULTS) $(BUILD)/logs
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
	@ECO_OUT=$(ECO1_WORK) ECO_RESULTS=$(ECO1_RESULTS) ECO_BASE_DEF=$(RESULTS)/6_final.def SLOW_LIBS="$(SLOW_LIBS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) $(PROJECT_ROOT)/flow/eco_finish.tcl > $(ECO1_WORK)/finish.log 2>&1 \
		|| (tail -20 $(ECO1_WORK)/finish.log; exit 1)
	@grep "^ECO" $(ECO1_WORK)/finish.log
	cp $(RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	@$(ORFS) FLOW_VARIANT=$(ECO1) do-6_report > $(BUILD)/logs/eco1_report.log 2>&1 || (tail -30 $(BUILD)/logs/eco1_report.log; exit 1)
	@$(ORFS) FLOW_VARIANT=$(ECO1) do-gds > $(BUILD)/logs/eco1_gds.log 2>&1 || (tail -30 $(BUILD)/logs/eco1_gds.log; exit 1)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_BUILD)/final.def
	$(PYTHON) $(PROJECT_ROOT)/flow/gds_dates.py $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_BUILD)/final.v

# EQUIVALENCE OF THE ECO NETLIST
# The routed netlist without its scan outputs against the patched RTL, with the settings of the base's proof.
# The base's synthesis stages serve as hints, since all but the change is the base's netlist.
$(ECO1_BUILD)/final_check_functional.v: $(ECO1_BUILD)/final.def
	PLACED_DB=$(ECO1_RESULTS)/6_final.odb OUT=$(ECO1_BUILD)/final_check $(LAYOUT) $(PROJECT_ROOT)/flow/write_placed.tcl \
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

.PHONY: equivalence-eco1
equivalence-eco1: $(ECO1_BUILD)/final_check_named.v $(ECO1_JSON)
	$(call run_equivalence,$(realpath $(ECO1_BUILD))/equivalence,$<,$(ECO1_RTL),$(ECO1_BUILD)/synth_stages)

# SIGN-OFF OF THE LEVEL
ECO1_SIGNOFF_CONFIG = signoff/wasat_voq_eco1.toml
ECO1_OWN_CHECKS = check-targets clock-report scan-shift four-state
# The checks read the ECO's views and write to its folder; the build folder itself stays the base's, so that
# no flow step of the base is redone for them.
ECO1_CHECK_VARIABLES = TARGETS_DEF=$(ECO1_BUILD)/final.def TARGETS_DIR=$(ECO1_BUILD)/targets \
	CLOCK_LAYOUT=$(ECO1_RESULTS)/6_final.odb CLOCK_SPEF_SS=$(ECO1_RESULTS)/6_final.spef \
	CLOCK_REPORTS=$(ECO1_BUILD)/reports/clock SCAN_NETLIST=$(ECO1_BUILD)/final.v \
	SCAN_CHAINS=$(RESULTS)/scan_chains.tsv SCAN_BUILD=$(ECO1_BUILD)/scan_shift \
	FOUR_STATE_NETLIST=$(ECO1_BUILD)/final.v FOUR_STATE_DIR=$(ECO1_BUILD)/four_state

.PHONY: signoff-sources-eco1 early-eco1 signoff-eco1
signoff-sources-eco1: $(ECO1_JSON)
	cd $(PROJECT_ROOT) && signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
		--out build/signoff/eco1_sources

# The level is not placed on its own, so its early sign-off reads the patched RTL's netlist.
early-eco1: $(ECO1_BUILD)/synth.v
	cd $(PROJECT_ROOT) && signoff run $(ECO1_SIGNOFF_CONFIG) --early $<

signoff-eco1: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/synth.v
	@status=0; \
	(cd $(PROJECT_ROOT) && signoff run $(ECO1_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS)) || status=1; \
	for check in $(ECO1_OWN_CHECKS); do \
		echo "=== $$check (ECO)"; $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARIABLES) \
			|| { echo "=== $$check (ECO): FAIL"; status=1; }; \
	done; \
	echo "=== equivalence-eco1"; $(MAKE) --no-print-directory equivalence-eco1 || { echo "=== equivalence-eco1: FAIL"; status=1; }; \
	exit $$status
