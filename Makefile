# Wasat-VOQ: protocol models, testbench, flow and sign-off

DESIGN := wasat_voq
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include flow/flow.mk
include scripts/scan.mk
include scripts/targets.mk
include scripts/clock.mk
include scripts/handoff.mk
include scripts/latency.mk
include tb/bench.mk
include tb/gating.mk
include murphi/model.mk
include flow/eco1.mk

# SIGN-OFF OF THE SOURCES
# The run that CI makes on every landing: the lock, design.json, the bench runs, the mutants and coverage.
.PHONY: signoff-sources
signoff-sources:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/sources

# FULL SIGN-OFF
# Both levels from the sources to GDS: the base with its spare cells, then the ECO on its routed database.
# Each gets the sign-off command and the project's own checks of the targets that the command does not
# measure. Every part runs, and the target fails if any of them fails.
OWN_CHECKS = check-targets clock-report scan-shift four-state

.PHONY: signoff signoff-base
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	exit $$status

signoff-base: $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
	@status=0; \
	(cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG)) || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: signoff-sources ci-place ci-place-selftest equivalence-ci early check-floorplan check-floorplan-selftest
