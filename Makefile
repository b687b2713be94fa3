# Bestla-CQE: continuation queue engine, four cqe_slice partitions under cqe_top

THREADS ?= 4
export THREADS

SIGNOFF ?= signoff
LEVELS  := cqe_slice cqe_top

.PHONY: all bench clean

all: place-cqe_top

include $(sort $(wildcard tools/*.mk))
-include $(sort $(wildcard mk/*.mk))

# FUNCTION CHECKS
bench:
	$(SIGNOFF) run signoff/cqe_slice.toml --only lock,design,bench --out build/signoff/bench_cqe_slice
	$(SIGNOFF) run signoff/cqe_top.toml --only lock,design,bench --out build/signoff/bench_cqe_top

clean:
	rm -rf build/*
