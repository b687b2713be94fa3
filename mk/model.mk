# PROTOCOL MODELS

MODEL_SOURCES := $(wildcard model/*.m)
MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# A verifier exits non-zero on an error or an unhit cover, and timeout ends
# one that runs past five minutes.
$(addprefix model-,$(MODEL_NAMES)): model-%: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -A3 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1; \
	  echo "model $*: PASS"; \
	else \
	  grep -v "thread [0-9]*:\|liveness constraints proved" $(MODEL_BUILD)/$*.log | tail -60; \
	  echo "model $*: FAIL (log in $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
