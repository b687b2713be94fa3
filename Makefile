# Bestla-CQE: continuation queue engine, four cqe_slice partitions under cqe_top

THREADS ?= 4
export THREADS

SIGNOFF ?= signoff
LEVELS  := cqe_slice cqe_top

.PHONY: all bench signoff clean

all: gds-cqe_top

include $(sort $(wildcard tools/*.mk))
-include $(sort $(wildcard mk/*.mk))

# FUNCTION CHECKS
bench:
	$(SIGNOFF) run signoff/cqe_slice.toml --only lock,design,bench --out build/signoff/bench_cqe_slice
	$(SIGNOFF) run signoff/cqe_top.toml --only lock,design,bench --out build/signoff/bench_cqe_top

# SIGN-OFF OF EVERY LEVEL
# Rebuilds both levels to GDS, runs the sign-off command on each level and
# then the project's own checks; every step runs, and the target fails at the
# end if any of them failed.
signoff:
	$(MAKE) gds-cqe_slice views-cqe_slice gds-cqe_top
	status=0; \
	$(SIGNOFF) run signoff/cqe_slice.toml -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/cqe_top.toml -j $(THREADS) || status=1; \
	$(MAKE) scan-shift xcheck flat-timing targets || status=1; \
	exit $$status

clean:
	rm -rf build/*
