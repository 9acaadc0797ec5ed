# PROTOCOL MODELS

MODEL_DIR := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# A seeded bug is chosen per model, for example
# make model-pipeline SEEDED_BUG_pipeline=1
SEEDED_BUG_messages ?= 0
SEEDED_BUG_pipeline ?= 0

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# The copy in the build folder carries the chosen SEEDED_BUG value. A
# verifier that times out, crashes or reports anything but a clean run
# fails the target.
model-messages model-pipeline: model-%:
	mkdir -p $(MODEL_DIR)
	sed 's/^  SEEDED_BUG : 0;/  SEEDED_BUG : $(SEEDED_BUG_$*);/' murphi/voq_$*.m > $(MODEL_DIR)/voq_$*.m
	grep -q '^  SEEDED_BUG : $(SEEDED_BUG_$*);' $(MODEL_DIR)/voq_$*.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $(MODEL_DIR)/voq_$*.c $(MODEL_DIR)/voq_$*.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/voq_$* $(MODEL_DIR)/voq_$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/voq_$* > $(MODEL_DIR)/voq_$*.log 2>&1 || { grep -A 2 'error trace for' $(MODEL_DIR)/voq_$*.log; tail -n 6 $(MODEL_DIR)/voq_$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/voq_$*.log
	grep -A 2 'State Space Explored' $(MODEL_DIR)/voq_$*.log
