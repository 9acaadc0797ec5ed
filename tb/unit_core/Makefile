ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/unit_core
BUFFER_DEPTH ?= 2
CELL_ENTRIES ?= 4
BURSTS ?= 2
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
MODEL := $(ROOT)/rtl/voq_sram_64x256.sv $(ROOT)/model/fakeram7_64x256.sv

TAIL_FILES := $(ROOT)/tb/unit_core/tail_unit_tb.sv $(ROOT)/rtl/voq_queue_state.sv $(ROOT)/rtl/voq_ingress.sv \
	$(ROOT)/rtl/voq_tail_cache.sv $(ROOT)/rtl/voq_spill.sv $(MODEL)
TAIL_DIR := $(OUT)/tail_$(BUFFER_DEPTH)_$(CELL_ENTRIES)_$(BURSTS)

.PHONY: all tail
all: tail

tail:
	mkdir -p $(TAIL_DIR)
	verilator $(VERILATOR_FLAGS) -DBUFFER_DEPTH=$(BUFFER_DEPTH) -DCELL_ENTRIES=$(CELL_ENTRIES) -DBURSTS=$(BURSTS) \
		--top-module tail_unit_tb -Mdir $(TAIL_DIR) $(TAIL_FILES) > $(TAIL_DIR)/build.log
	$(TAIL_DIR)/Vtail_unit_tb | tee $(TAIL_DIR)/run.log
	grep -q "^UNIT PASS" $(TAIL_DIR)/run.log

CELLS := /opt/orfs/flow/platforms/asap7/verilog/stdcell
CORE_FILES := $(ROOT)/tb/unit_core/core_unit_tb.sv \
	$(addprefix $(ROOT)/rtl/,voq_clock_ctrl.sv voq_icg.sv voq_clock_mux.sv voq_clock_buffer.sv voq_sync.sv \
	voq_reset_sync.sv voq_apb_bridge.sv voq_apb_regs.sv voq_queue_state.sv voq_ingress.sv voq_tail_cache.sv \
	voq_drain.sv voq_spill.sv voq_refill.sv voq_head_cache.sv voq_dequeue.sv wasat_voq.sv) $(MODEL) \
	$(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CORE_DIR := $(OUT)/core

.PHONY: core lint
all: core

core:
	mkdir -p $(CORE_DIR)
	verilator $(VERILATOR_FLAGS) --timescale 1ps/1ps -Wno-SPECIFYIGN --top-module core_unit_tb -Mdir $(CORE_DIR) \
		$(CORE_FILES) > $(CORE_DIR)/build.log
	$(CORE_DIR)/Vcore_unit_tb | tee $(CORE_DIR)/run.log
	grep -q "^UNIT PASS" $(CORE_DIR)/run.log

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps -Wno-SPECIFYIGN $(ROOT)/tb/unit_core/lint.vlt \
		$(filter-out $(ROOT)/tb/unit_core/core_unit_tb.sv,$(CORE_FILES)) --top-module wasat_voq
