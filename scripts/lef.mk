# LEF ABSTRACT COMPARISON
# A speed grade that drops into the released block's place must give the same LEF abstract: outline, pins
# with their shapes, and obstructions.
LEF_REFERENCE ?= $(ECO1_BUILD)/handoff/$(DESIGN).lef
LEF_CANDIDATE ?= $(PROJECT_ROOT)/build/wasat_voq_fast/handoff/$(DESIGN).lef
# Release 1.3's abstract, as its hand-off run handoff-5 wrote it
LEF_RELEASED_SHA256 = 75203d26b820a2144c37719abf892c1aec2e9181d5ec90e74f6ed0ee18519f2d
LEF_COMPARE = $(PYTHON) $(PROJECT_ROOT)/scripts/lef_compare.py
LEF_SELFTEST = $(BUILD)/lef_selftest
LEF_TECHNOLOGY = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: lef-compare lef-compare-selftest

# The candidate against the released abstract, whose checksum is checked first
lef-compare:
	@for lef in $(LEF_REFERENCE) $(LEF_CANDIDATE); do \
		test -f $$lef || { echo "LEF compare: no $$lef"; exit 1; }; \
	done
	@test "$$(sha256sum < $(LEF_REFERENCE) | cut -d' ' -f1)" = $(LEF_RELEASED_SHA256) \
		|| { echo "LEF compare: $(LEF_REFERENCE) is not release 1.3's abstract"; exit 1; }
	@$(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_CANDIDATE)

# A copy of the reference with the first shape of in_valid one M4 track higher must fail with in_valid
# named, and the reference must pass against itself. The pin sits on M4, which runs horizontally, so one
# track is the layer's pitch in y, read from the kit's technology LEF.
lef-compare-selftest:
	@test -f $(LEF_REFERENCE) || { echo "LEF compare self-test: no $(LEF_REFERENCE)"; exit 1; }
	@mkdir -p $(LEF_SELFTEST)
	@pitch=$$(awk '$$1 == "LAYER" { layer = $$2 } layer == "M4" && $$1 == "PITCH" { print $$2; exit }' $(LEF_TECHNOLOGY)); \
	test -n "$$pitch" || { echo "LEF compare self-test: no M4 pitch in $(LEF_TECHNOLOGY)"; exit 1; }; \
	awk -v pitch=$$pitch '$$1 == "PIN" { pin = $$2; layer = "" } pin == "in_valid" && $$1 == "LAYER" { layer = $$2 } \
		pin == "in_valid" && layer == "M4" && $$1 == "RECT" && !moved { moved = 1; \
			sub(/RECT .*/, sprintf("RECT %s %.3f %s %.3f ;", $$2, $$3 + pitch, $$4, $$5 + pitch)) } \
		{ print } END { exit !moved }' $(LEF_REFERENCE) > $(LEF_SELFTEST)/moved_in_valid.lef \
		|| { echo "LEF compare self-test: no M4 shape of in_valid in $(LEF_REFERENCE)"; exit 1; }; \
	echo "LEF compare self-test: in_valid moved by $$pitch um in y"
	@if $(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_SELFTEST)/moved_in_valid.lef > $(LEF_SELFTEST)/moved_in_valid.txt; then \
		echo "LEF compare self-test: the copy with in_valid moved passed"; exit 1; fi
	@grep "^pin in_valid: " $(LEF_SELFTEST)/moved_in_valid.txt \
		&& grep -qx "FAIL LEF abstract: 2 differences" $(LEF_SELFTEST)/moved_in_valid.txt \
		|| { echo "LEF compare self-test: the moved copy failed for another reason"; \
		cat $(LEF_SELFTEST)/moved_in_valid.txt; exit 1; }
	@$(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_REFERENCE) \
		|| { echo "LEF compare self-test: the reference failed against itself"; exit 1; }
	@echo "LEF compare self-test: the moved pin failed with in_valid named, the reference passed"
