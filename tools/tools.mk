# TOOLS
comma := ,
empty :=
space := $(empty) $(empty)
SYNTHESIS_EXE ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
SIMULATOR ?= poppy sim
EQUIVALENCE_EXE ?= eqcheck

# ROUTER MESSAGES
# The router's warning for an incremental global route that stored no congestion markers, whose report file
# still holds those of the route before it (flow/congestion_map.py)
ROUTER_NO_MARKERS = GRT-1279

# SIMULATION
# $(call run_netlist_simulation,TOP,FILELIST,LOG,PLUSARGS) compiles and runs a netlist bench in four states,
# with the cells' specify blocks off, and returns the simulator's exit status (1 on $error or $fatal).
SIMULATION_THREADS ?= 2

define run_netlist_simulation
$(SIMULATOR) -f $(2) --top $(1) -nospecify --timescale 1ns/1ps --seed 1 \
	--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) $(4) > $(3) 2>&1
endef

# $(call simulation_precision,P) gives every file the precision P (10ps, say) over its own timescale, for the
# netlist runs of the main bench at a coarser step
simulation_precision = --timescale-override 1ns/$(1)

# SYNTHESIS
# tools/synth.tcl reads the slow corner of the kit and the SDC of functional mode.
SYNTH_NETLIST_FILES = $(BUILD)/synth.v

define run_synthesis
	@test -n "$(RTL_FILES)" || { echo "No RTL files: $(DESIGN_JSON) names none"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@echo "Synthesis of $(DESIGN) into $(BUILD)/synth.v"
	@SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(PROJECT_ROOT)/constraints/func.sdc SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_OUT=$(BUILD) SYNTH_REPORTS=$(BUILD)/reports PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIS_EXE) $(PROJECT_ROOT)/tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	|| (tail -20 $(BUILD)/logs/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/logs/synth.log
endef

# EQUIVALENCE
# The checker refuses inputs through a symbolic link or in its own folder, so it runs in the real
# build folder with its inputs one level down. scan_en is held low and scan_out is left out of both
# designs, since the chains are stitched after synthesis. Registers are compared free, not paired,
# because the scan lockup latch has no partner in the RTL.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence

# $(call run_equivalence,FOLDER,NETLIST,RTL_FILES,STAGES[,EDIT]) proves a netlist without scan outputs equal to
# the RTL, with the synthesis stages in STAGES as hints. EDIT, if given, is a command that takes the written
# reference and the file to write in its place.
define run_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS_EXE) ref --top $(DESIGN) --remove-port scan_out $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		-o $(1)/in/reference.v --findings $(1)/in/reference.found $(3) \
		> $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	$(if $(5),$(5) $(1)/in/reference.v $(1)/in/reference.v)
	cp $(2) $(1)/in/placed.v
	cp -r $(4) $(1)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/placed.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: $(DESIGN)" \
		"verilog_design2_top: $(DESIGN)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
		"mode: twoway" \
		"golden_x: free" \
		"unset_registers: fixed" \
		"coarse_cells: true" \
		"clock: [clk_core, pclk, scan_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {core_rst_n: 0, presetn: 0}" \
		"reset_cycles: 8" \
		"hints: ['in/stages']" \
		"threads: $(NUM_CORES)" \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		> $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > check.log 2>&1; status=$$?; \
		tail -5 check.log; exit $$status
endef

# $(call run_equivalence_gates,FOLDER,GOLDEN,CANDIDATE) proves one netlist equal to another register by register,
# with registers paired by name and scan_en held low. Registers of the candidate that nothing reads, such as
# spare flops, need no partner.
define run_equivalence_gates
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	printf '%s\n' \
		"input_paths: ['in/golden.v', 'in/candidate.v']" \
		"verilog_design1_top: $(DESIGN)" \
		"verilog_design2_top: $(DESIGN)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
		"registers: paired" \
		"mode: strict" \
		"clock: [clk_core, pclk, scan_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"threads: $(NUM_CORES)" \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		> $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > check.log 2>&1; status=$$?; \
		tail -5 check.log; exit $$status
endef

.PHONY: equivalence-ci
equivalence-ci: $(BUILD)/placed_functional.v
	@sha256sum --quiet -c $(STAMPS)/synth.sum 2>/dev/null || { echo "The RTL changed after synthesis: run make again"; exit 1; }
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(BUILD)/placed_functional.v,$(RTL_FILES),$(BUILD)/synth_stages)
