# ECO REVISION SOURCES
# The frozen RTL and bench stay as they are. The ECO's patches in eco/ are
# applied to a copy under build/eco/src, and the revision's design files
# point there.
ECO_DIR      := build/eco
ECO_SOURCE   := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_INPUTS   := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/sram/*.sv)) design.json designs/cqe_slice.json \
  eco/bench_runs.txt scripts/eco_design.py
ECO_DESIGNS  := $(ECO_DIR)/cqe_slice_eco.json $(ECO_DIR)/cqe_top_eco.json

.PHONY: eco-sources
eco-sources: $(ECO_DESIGNS)

$(ECO_DESIGNS) &: $(ECO_PATCHES) $(ECO_INPUTS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py --design designs/cqe_slice.json --source $(ECO_SOURCE) \
	  --runs eco/bench_runs.txt --out $(ECO_DIR)/cqe_slice_eco.json
	python3 scripts/eco_design.py --design design.json --source $(ECO_SOURCE) \
	  --runs eco/bench_runs.txt --out $(ECO_DIR)/cqe_top_eco.json
