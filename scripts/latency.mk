# PORT LATENCY
# Clock arrival at the registers behind every port, on the routed database with a sign-off run's
# parasitics, one session for each mode and corner. The table goes to doc/port_latency.rst.
LATENCY_LAYOUT ?= $(RESULTS)/6_final.odb
LATENCY_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/$(DESIGN)
LATENCY_RUN ?= $(shell git -C $(PROJECT_ROOT) rev-parse --short HEAD)
LATENCY_REPORTS = $(BUILD)/reports/port_latency
LATENCY_TABLE = $(PROJECT_ROOT)/doc/port_latency.rst

# COMPARISON WITH A RELEASE
# LATENCY_AGAINST takes the released func SS, func FF, shift SS and shift FF reports, and the table then
# compares every port with its released arrival. LATENCY_LIMIT fails the target, after the table is written,
# when a port's arrival moves by more than that many ps at either corner or a port cannot be compared. Keep
# the released reports out of LATENCY_REPORTS, which the target empties before the timer runs.
LATENCY_AGAINST ?=
LATENCY_LIMIT ?=
LATENCY_OPTIONS = $(if $(LATENCY_AGAINST),--against $(LATENCY_AGAINST)) \
	$(if $(LATENCY_LIMIT),--limit $(LATENCY_LIMIT))

# $(1) mode, $(2) corner, $(3) Liberty files
define port_latency
	@echo "Port latency: $(1) at $(2)"
	@MODE=$(1) CORNER=$(2) LIBS="$(3)" LATENCY_LAYOUT=$(LATENCY_LAYOUT) \
	SPEF=$(LATENCY_SIGNOFF)/parasitics/$(2).spef SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	OUT=$(LATENCY_REPORTS)/$(1)_$(2).tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT) $(PROJECT_ROOT)/scripts/port_latency.tcl > $(LATENCY_REPORTS)/$(1)_$(2).log 2>&1; \
	status=$$?; grep "^Port latency\|^FAIL" $(LATENCY_REPORTS)/$(1)_$(2).log; \
	if [ $$status -ne 0 ]; then tail -5 $(LATENCY_REPORTS)/$(1)_$(2).log; exit 1; fi
endef

# The timer needs no more than two threads, and the machine is shared with the flow.
.PHONY: port-latency
port-latency: NUM_CORES = 2
port-latency: $(LATENCY_LAYOUT)
	@for corner in SS FF; do test -f $(LATENCY_SIGNOFF)/parasitics/$$corner.spef || { \
		echo "No SPEF at $$corner in $(LATENCY_SIGNOFF)/parasitics: run the sign-off's slack check first"; \
		exit 1; }; done
	@for report in $(LATENCY_AGAINST); do test -f $$report || { echo "No released report $$report"; exit 1; }; done
	@rm -rf $(LATENCY_REPORTS)
	@mkdir -p $(LATENCY_REPORTS)
	$(call port_latency,func,SS,$(SLOW_LIBS))
	$(call port_latency,func,FF,$(FAST_LIBS))
	$(call port_latency,shift,SS,$(SLOW_LIBS))
	$(call port_latency,shift,FF,$(FAST_LIBS))
	$(PYTHON) $(PROJECT_ROOT)/scripts/port_latency.py --run "$(LATENCY_RUN)" --out $(LATENCY_TABLE) \
		$(LATENCY_OPTIONS) $(LATENCY_REPORTS)/func_SS.tsv $(LATENCY_REPORTS)/func_FF.tsv \
		$(LATENCY_REPORTS)/shift_SS.tsv $(LATENCY_REPORTS)/shift_FF.tsv
