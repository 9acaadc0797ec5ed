# HAND-OFF VIEWS
# GDS, LEF abstract, port timing models, netlists, parasitics and constraints of the signed-off routed
# design, into $(HANDOFF). Nothing here rebuilds the flow: the target fails when the routed design is
# missing or stale, or when the sign-off did not pass on it. handoff-views makes the base's views by
# default; the released design's (make handoff) sets the folders, stamps and sign-off of its level.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_RTL ?= $(RTL_FILES)
# The stamp that the routed design must be newer than, and stamps checked besides the base's stages
HANDOFF_LAST_STAMP ?= $(STAMPS)/finish.sum
HANDOFF_MORE_STAMPS ?=
HANDOFF = $(HANDOFF_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_BUILD)/handoff_work
HANDOFF_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/$(DESIGN)
# Set to 1 on a trial database, to take a sign-off run with --only (PARTIAL) or with open items.
HANDOFF_TRIAL ?=
# Largest difference in ps between the model and sign-off at a worst port slack.
HANDOFF_TOLERANCE ?= 10
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_CHECK_CORNERS = SS FF
HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_STAGES = synth floorplan place cts route finish
HANDOFF_COMPARE = $(PYTHON) $(PROJECT_ROOT)/scripts/handoff_compare.py
corner_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))
lower = $(shell echo $(1) | tr A-Z a-z)

# One quiet recipe line of the command $(1)
define line
@$(1)

endef

# $(1) mode, $(2) corner
define handoff_model
	echo "Timing model, $(1) mode at $(2)"; \
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LIBS="$(call corner_libs,$(2))" \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(call lower,$(2)).spef HANDOFF_SDC=$(HANDOFF_WORK)/$(1).sdc \
	HANDOFF_ENVIRONMENT=$(HANDOFF_WORK)/$(1)_driving.sdc HANDOFF_LIB=$(HANDOFF)/$(DESIGN)_$(1)_$(call lower,$(2)).lib \
	$(LAYOUT) $(PROJECT_ROOT)/scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }
endef

# $(1) mode, $(2) corner
define handoff_sdc
	HANDOFF_LIBS="$(call corner_libs,$(2))" HANDOFF_MODEL=$(HANDOFF)/$(DESIGN)_$(1)_$(call lower,$(2)).lib \
	HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper.v HANDOFF_TOP=$(DESIGN)_wrapper \
	HANDOFF_LATENCY=$(HANDOFF_WORK)/latency_$(1)_$(2).txt HANDOFF_BLOCK_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	HANDOFF_OUT_SDC=$(HANDOFF_WORK)/$(1)_$(2).sdc \
	$(LAYOUT) $(PROJECT_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }; \
	grep -v '^current_design \|^# libraries:' $(HANDOFF_WORK)/$(1)_$(2).sdc > $(HANDOFF)/$(DESIGN)_$(1)_$(call lower,$(2)).sdc
endef

# $(1) mode, $(2) corner, $(3) model, $(4) port slacks
define handoff_check
	HANDOFF_LIBS="$(call corner_libs,$(2))" HANDOFF_MODEL=$(3) HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper.v \
	HANDOFF_TOP=$(DESIGN)_wrapper HANDOFF_SDC=$(HANDOFF)/$(DESIGN)_$(1)_$(call lower,$(2)).sdc HANDOFF_SLACKS=$(4) \
	$(LAYOUT) $(PROJECT_ROOT)/scripts/handoff_check.tcl > $(4:.tsv=.log) 2>&1 || { tail -20 $(4:.tsv=.log); exit 1; }
endef

# $(1) mode, $(2) model port slacks of each check corner in order, $(3) tolerance, $(4) table
define handoff_compare
	$(HANDOFF_COMPARE) slacks --mode $(1) --corners $(HANDOFF_CHECK_CORNERS) --tolerance $(3) --out $(4) \
		--signoff $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_SIGNOFF)/timing/$(1)/$(corner)) \
		--model $(2) --block $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/flat_$(1)_$(corner).tsv)
endef

.PHONY: handoff-views handoff-inputs handoff-check-selftest
handoff-views: handoff-inputs
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)

# Layout and netlists
	cp $(HANDOFF_BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF) HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper.v \
		$(LAYOUT) $(PROJECT_ROOT)/scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep "^Abstract:" $(HANDOFF_WORK)/views.log

# Parasitics
# The sign-off's own extraction of each corner, which the models are also timed with. The extraction
# writes its run time into the header, so the copy carries an empty date and a rebuild gives the same bytes.
	$(foreach corner,$(HANDOFF_CORNERS),sed '1,20s/^\*DATE .*/*DATE ""/' $(HANDOFF_SIGNOFF)/parasitics/$(corner).spef > $(HANDOFF)/$(DESIGN)_$(call lower,$(corner)).spef;)
	@for view in $(HANDOFF)/*.spef; do \
		test "$$(sed -n '1,20{/^\*DATE /p}' $$view)" = '*DATE ""' || { echo "Hand-off: no header date to clear in $$view"; exit 1; }; \
	done

# Timing models
# One session a corner, since with several corners loaded every model gets the slow clock-to-output.
# The driving cell goes, or its delay into the clock port would be counted into every arc.
	$(foreach mode,$(HANDOFF_MODES),sed '/^set_driving_cell /d' $(PROJECT_ROOT)/constraints/$(mode).sdc > $(HANDOFF_WORK)/$(mode).sdc;)
	$(foreach mode,$(HANDOFF_MODES),grep '^set_driving_cell ' $(PROJECT_ROOT)/constraints/$(mode).sdc > $(HANDOFF_WORK)/$(mode)_driving.sdc;)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call line,$(call handoff_model,$(mode),$(corner)))))
	@for lib in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(call lower,$(corner)).lib)); do \
		$(HANDOFF_COMPARE) pins --rtl $(HANDOFF_RTL) --top $(DESIGN) --lib $$lib --lef $(HANDOFF)/$(DESIGN).lef || exit 1; \
	done

# Constraints as the top reads them
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call line,$(call handoff_sdc,$(mode),$(corner)))))

# Model check
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call line,$(call handoff_check,$(mode),$(corner),$(HANDOFF)/$(DESIGN)_$(mode)_$(call lower,$(corner)).lib,$(HANDOFF_WORK)/model_$(mode)_$(corner).tsv))))
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_compare,$(mode),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/model_$(mode)_$(corner).tsv),$(HANDOFF_TOLERANCE),$(HANDOFF_WORK)/model_check_$(mode).txt) || status=1; echo;) \
	exit $$status

# Checksums
	@cd $(HANDOFF) && for view in $$(ls | grep -v '^SHA256SUMS$$'); do \
		printf '%s  %s  %s\n' $$(sha256sum $$view | cut -d' ' -f1) $$(stat -c %s $$view) $$view; \
	done > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

# INPUTS OF THE HAND-OFF
# The routed design must come from the checkout's inputs (the flow's content stamps, checked again),
# and the sign-off must have passed on the same DEF.
handoff-inputs:
	@for file in $(HANDOFF_DB) $(HANDOFF_BUILD)/final.def $(HANDOFF_BUILD)/final.gds $(HANDOFF_BUILD)/final.v; do \
		test -f $$file || { echo "Hand-off: no $$file, run make finish first"; exit 1; }; \
		test $$file -nt $(HANDOFF_LAST_STAMP) || { echo "Hand-off: $$file is older than its stamp $(HANDOFF_LAST_STAMP)"; exit 1; }; \
	done
	@for stamp in $(HANDOFF_MORE_STAMPS); do \
		test -f $$stamp || { echo "Hand-off: no stamp $$stamp"; exit 1; }; \
		sha256sum --quiet -c $$stamp 2>/dev/null \
			|| { echo "Hand-off: $$stamp was made from other inputs than the checkout's"; exit 1; }; \
	done
	@for stage in $(HANDOFF_STAGES); do \
		stamp=$(STAMPS)/$$stage.sum; \
		test -f $$stamp || { echo "Hand-off: no stamp $$stamp"; exit 1; }; \
		sha256sum --quiet -c $$stamp 2>/dev/null \
			|| { echo "Hand-off: the $$stage stage was built from other inputs than the checkout's ($$stamp)"; exit 1; }; \
	done
	@test "$$(tail -n 1 $(STAMPS)/synth.sum)" = '$(SYNTH_SETTING)' \
		|| { echo "Hand-off: synthesis was run with other libraries"; exit 1; }
	@for stage in $(filter-out synth,$(HANDOFF_STAGES)); do \
		test "$$(tail -n 1 $(STAMPS)/$$stage.sum)" = '$(DONT_USE_CELLS)$(PERIOD_SETTING)' \
			|| { echo "Hand-off: the $$stage stage was run with other cells left out"; exit 1; }; \
	done
	@cmp -s $(HANDOFF_BUILD)/final.def $(HANDOFF_RESULTS)/6_final.def \
		|| { echo "Hand-off: $(HANDOFF_BUILD)/final.def is not the flow's final DEF"; exit 1; }
	@report=$(HANDOFF_SIGNOFF)/report.json; \
	test -f $$report || { echo "Hand-off: no sign-off report $$report, run make signoff"; exit 1; }; \
	verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report); \
	if [ "$$verdict" != PASS ]; then \
		if [ "$(HANDOFF_TRIAL)" = 1 ] && [ "$$verdict" = PARTIAL -o "$$verdict" = OPEN ]; then \
			echo "Hand-off: trial on a sign-off that gives SIGNOFF $$verdict"; \
		else \
			echo "Hand-off: $$report gives SIGNOFF $$verdict, not PASS"; exit 1; \
		fi; \
	fi; \
	read=$$(sed -n 's/^set ::so::def "\(.*\)"$$/\1/p' $(HANDOFF_SIGNOFF)/layout/export.tcl 2>/dev/null); \
	[ -n "$$read" ] && [ "$$(realpath -m "$$read")" = "$$(realpath $(HANDOFF_BUILD)/final.def)" ] \
		|| { echo "Hand-off: the sign-off in $(HANDOFF_SIGNOFF) read another DEF than $(HANDOFF_BUILD)/final.def"; exit 1; }; \
	ours=$$(sed -n '/^COMPONENTS /,$$p' $(HANDOFF_BUILD)/final.def | sha256sum); \
	theirs=$$(sed -n '/^COMPONENTS /,$$p' $(HANDOFF_SIGNOFF)/layout/final.def 2>/dev/null | sha256sum); \
	test -f $(HANDOFF_SIGNOFF)/layout/final.def && [ "$$ours" = "$$theirs" ] \
		|| { echo "Hand-off: $(HANDOFF_BUILD)/final.def has changed since the sign-off in $(HANDOFF_SIGNOFF)"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
		for file in parasitics/$$corner.spef timing/$$mode/$$corner/sta.tsv timing/$$mode/$$corner/effective.sdc; do \
			test -f $(HANDOFF_SIGNOFF)/$$file || { echo "Hand-off: the sign-off kept no $(HANDOFF_SIGNOFF)/$$file"; exit 1; }; \
		done; \
	done; done
	@echo "Hand-off: $(HANDOFF_BUILD) matches the checkout and its sign-off in $(HANDOFF_SIGNOFF)"

# MODEL CHECK SELF-TEST
# A copy of the functional SS model with one input's setup arc taken out must fail the check with that
# input named, and the true models must fail a tolerance of 0.1 ps.
handoff-check-selftest:
	@test -f $(HANDOFF_WORK)/model_func_SS.tsv || { echo "Model check self-test: run make handoff first"; exit 1; }
	@port=$$($(HANDOFF_COMPARE) drop-arc --lib $(HANDOFF)/$(DESIGN)_func_ss.lib --out $(HANDOFF_WORK)/broken_func_ss.lib) || exit 1; \
	$(call handoff_check,func,SS,$(HANDOFF_WORK)/broken_func_ss.lib,$(HANDOFF_WORK)/broken_func_SS.tsv); \
	if $(call handoff_compare,func,$(HANDOFF_WORK)/broken_func_SS.tsv $(HANDOFF_WORK)/model_func_FF.tsv,$(HANDOFF_TOLERANCE),$(HANDOFF_WORK)/broken_check.txt) > /dev/null; then \
		echo "Model check self-test: the model without the setup arc of $$port passed"; exit 1; fi; \
	grep -F "FAIL SS: $$port has no setup path through the model" $(HANDOFF_WORK)/broken_check.txt \
		|| { echo "Model check self-test: the broken model failed for another reason"; tail -5 $(HANDOFF_WORK)/broken_check.txt; exit 1; }
	@if $(call handoff_compare,func,$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/model_func_$(corner).tsv),0.1,$(HANDOFF_WORK)/tight_check.txt) > /dev/null; then \
		echo "Model check self-test: a tolerance of 0.1 ps passed"; exit 1; fi; \
	grep -m 1 "^FAIL .* apart$$" $(HANDOFF_WORK)/tight_check.txt \
		|| { echo "Model check self-test: the tight check failed for another reason"; exit 1; }
	@echo "Model check self-test: both broken cases failed"
