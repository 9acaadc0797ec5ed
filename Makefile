# Wasat-VOQ: protocol models, testbench, flow and sign-off

DESIGN := wasat_voq
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include flow/flow.mk
include tb/bench.mk
include murphi/model.mk

# SIGN-OFF OF THE SOURCES
# The run that CI makes on every landing: the lock, design.json, the bench runs, the mutants and coverage.
.PHONY: signoff-sources
signoff-sources:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/sources

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: signoff-sources ci-place eqcheck-ci early check-floorplan check-floorplan-selftest
