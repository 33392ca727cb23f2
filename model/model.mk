# ----------------------------------------------------------------------
# model.mk : Murphi protocol models and buffer mapping study
# ----------------------------------------------------------------------

MODEL_BUILD   := build/model
MODEL_NAMES   := txg_messages txg_tracker
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC      ?= gcc
RUMUR         ?= rumur

# seeded faults, named model-number
MODEL_FAULTS  := txg_messages-1 txg_messages-2 txg_messages-3 \
                 txg_messages-4 txg_messages-5 txg_messages-6 \
                 txg_tracker-1 txg_tracker-2 txg_tracker-3

.PHONY: model model-faults mapping model-tool model-directory FORCE

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

model-directory:
	@mkdir -p $(MODEL_BUILD)/fault

$(MODEL_BUILD)/%.log: model/%.m FORCE | model-tool model-directory
	$(RUMUR) --colour off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $@.part || { tail -n 60 $@.part; echo "model: $* failed"; exit 1; }
	grep -q "No error found" $@.part || { tail -n 60 $@.part; echo "model: $* gave no verdict"; exit 1; }
	mv $@.part $@
	@grep -A 2 "State Space Explored" $@ | tail -n 1

# Each seeded fault must end in a reported error, so a time-out or a
# crash of the verifier counts as a miss.
model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault/%.log)

$(MODEL_BUILD)/fault/%.log: $(MODEL_NAMES:%=model/%.m) FORCE | model-tool model-directory
	sed 's/^  FAULT     : 0;/  FAULT     : $(word 2,$(subst -, ,$*));/' model/$(word 1,$(subst -, ,$*)).m > $(MODEL_BUILD)/fault/$*.m
	$(RUMUR) --colour off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/fault/$*.c $(MODEL_BUILD)/fault/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/fault/$* $(MODEL_BUILD)/fault/$*.c -lpthread
	! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/fault/$* > $@.part || { echo "model: fault $* not found"; exit 1; }
	grep -q "error(s) found" $@.part || { tail -n 20 $@.part; echo "model: fault $* ended without a verdict"; exit 1; }
	mv $@.part $@
	@grep -m 1 -E "^\s+(Assertion failed|invariant|liveness|deadlock)" $@

# ----------------------------------------------------------------------
# Mapping study
# ----------------------------------------------------------------------

mapping: | model-directory
	python3 model/mapping_study.py > $(MODEL_BUILD)/mapping_study.txt || { cat $(MODEL_BUILD)/mapping_study.txt; exit 1; }
	cat $(MODEL_BUILD)/mapping_study.txt

FORCE:
