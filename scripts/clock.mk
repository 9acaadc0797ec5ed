# CLOCK REPORT
# Insertion, skew, tap latency and gated share of the routed tree, one session a corner.
CLOCK_LAYOUT ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_SS ?= $(wildcard $(RESULTS)/6_final.spef)
CLOCK_SPEF_FF ?= $(CLOCK_SPEF_SS)
CLOCK_REPORTS = $(BUILD)/reports/clock
CLOCK_SELFTEST = $(BUILD)/clock_selftest
# The fast corner has the same cell files at FF; the SRAM keeps its only, typical view.
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))

# $(1) corner, $(2) Liberty files, $(3) SPEF or nothing, $(4) layout, DEF or database, $(5) plan, $(6) output folder
define clock_report
	CORNER=$(1) LIBS="$(2)" CLOCK_SPEF="$(3)" CLOCK_LAYOUT=$(4) PLAN=$(5) \
	REPORTS=$(6) SDC=$(PROJECT_ROOT)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) $(PROJECT_ROOT)/scripts/clock_report.tcl > $(6)/clock_$(1).log 2>&1
endef

# A report that stops before its last line comes with the end of its log.
define show_clock_report
	cat $(1)/clock_$(2).rpt 2>/dev/null; \
	grep -q "^Clock report at $(2): [0-9]* failed$$" $(1)/clock_$(2).rpt 2>/dev/null || tail -20 $(1)/clock_$(2).log
endef

.PHONY: clock-report clock-report-selftest
clock-report: $(CLOCK_LAYOUT)
	@rm -rf $(CLOCK_REPORTS)
	@mkdir -p $(CLOCK_REPORTS)
	@status=0; \
	$(call clock_report,SS,$(SLOW_LIBS),$(CLOCK_SPEF_SS),$<,$(PROJECT_ROOT)/doc/plan.rst,$(CLOCK_REPORTS)) || status=1; \
	$(call show_clock_report,$(CLOCK_REPORTS),SS); echo; \
	$(call clock_report,FF,$(FAST_LIBS),$(CLOCK_SPEF_FF),$<,$(PROJECT_ROOT)/doc/plan.rst,$(CLOCK_REPORTS)) || status=1; \
	$(call show_clock_report,$(CLOCK_REPORTS),FF); \
	exit $$status

# Three broken inputs at SS, each of which must fail with its fault named: the first tail SRAM's clock
# pin moved onto the clock mux's output ahead of every gate, a plan with every gate at 0 ps, and a plan
# without the gate table. The moved pin is edited in a DEF, so a database is written out as one first.
clock-report-selftest: $(CLOCK_LAYOUT)
	@rm -rf $(CLOCK_SELFTEST)
	@mkdir -p $(CLOCK_SELFTEST)/sram $(CLOCK_SELFTEST)/latency $(CLOCK_SELFTEST)/plan
	$(if $(filter %.def,$<),cp $< $(CLOCK_SELFTEST)/layout.def, \
		PLACED_DB=$< OUT=$(CLOCK_SELFTEST)/layout $(LAYOUT) $(PROJECT_ROOT)/flow/write_placed.tcl \
		> $(CLOCK_SELFTEST)/write_def.log 2>&1)
	sed -e 's/ ( u_tail_cache\.u_tail_bank0\.u_sram clk )//' \
		-e 's/( u_clock_ctrl\.u_core_clock_mux\.u_cell Y )/& ( u_tail_cache.u_tail_bank0.u_sram clk )/' \
		$(CLOCK_SELFTEST)/layout.def > $(CLOCK_SELFTEST)/sram.def
	@grep -q "u_core_clock_mux.u_cell Y ) ( u_tail_cache.u_tail_bank0.u_sram clk )" $(CLOCK_SELFTEST)/sram.def \
		|| { echo "The SRAM clock pin was not moved in $(CLOCK_SELFTEST)/sram.def"; exit 1; }
	@{ printf '%s\n' 'Plan' '====' '' '.. list-table::' '   :header-rows: 1' '' \
		'   * - Gate' '     - SS (ps)' '     - FF (ps)'; \
		for gate in gclk_in gclk_mem gclk_out clk_free; do printf '   * - ``%s``\n     - 0\n     - 0\n' $$gate; done; \
	} > $(CLOCK_SELFTEST)/latency.rst
	@printf '%s\n' 'Plan' '====' '' 'Clocking' '--------' > $(CLOCK_SELFTEST)/plan.rst
	@for case in sram:"behind no regional gate: u_tail_cache.u_tail_bank0.u_sram/clk" \
			latency:"gate latency within 20 ps of the plan: gclk_in .* against 0 ps" \
			plan:"no trunk plan in the plan"; do \
		name=$${case%%:*}; folder=$(CLOCK_SELFTEST)/$$name; \
		layout=$<; plan=$(PROJECT_ROOT)/doc/plan.rst; \
		if [ $$name = sram ]; then layout=$(CLOCK_SELFTEST)/sram.def; else plan=$(CLOCK_SELFTEST)/$$name.rst; fi; \
		if $(call clock_report,SS,$(SLOW_LIBS),,$$layout,$$plan,$$folder); then \
			echo "The clock report passed the broken $$name case"; exit 1; fi; \
		grep "^FAIL.*$${case#*:}" $$folder/clock_SS.rpt \
			|| { echo "The clock report failed the broken $$name case for another reason"; \
			$(call show_clock_report,$$folder,SS); exit 1; }; \
	done
	@echo "The clock report failed all three broken cases"
