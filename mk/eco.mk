# ECO REVISION SOURCES
# The frozen RTL and bench stay as they are. eco-sources applies the ECO's
# patches in eco/ to a copy under build/eco/src, and the revision's design
# files point there. It always runs, and replaces the copy and its stamp only
# when their content changes, so that a patch restored from elsewhere with an
# old date still counts.
ECO_DIR      := build/eco
ECO_SOURCE   := $(ECO_DIR)/src
ECO_STAMP    := $(ECO_DIR)/sources.sha256
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_DIR)/next
	mkdir -p $(ECO_DIR)/next/src
	cp -r rtl tb $(ECO_DIR)/next/src/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(ECO_DIR)/next/src -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py --design designs/cqe_slice.json --source $(ECO_SOURCE) \
	  --runs eco/bench_runs.txt --out $(ECO_DIR)/next/cqe_slice_eco.json
	python3 scripts/eco_design.py --design design.json --source $(ECO_SOURCE) \
	  --runs eco/bench_runs.txt --out $(ECO_DIR)/next/cqe_top_eco.json
	cd $(ECO_DIR)/next && find src *.json -type f | sort | xargs sha256sum > ../next.sha256
	if cmp -s $(ECO_DIR)/next.sha256 $(ECO_STAMP); then rm -rf $(ECO_DIR)/next $(ECO_DIR)/next.sha256; else \
	  rm -rf $(ECO_SOURCE) && mv $(ECO_DIR)/next/src $(ECO_SOURCE) && mv $(ECO_DIR)/next/*.json $(ECO_DIR)/ && \
	  rm -rf $(ECO_DIR)/next && mv $(ECO_DIR)/next.sha256 $(ECO_STAMP); fi
# THE PROJECT'S OWN CHECKS ON THE ECO REVISION
# The base's checks, pointed at the ECO slice and its sign-off runs.
ECO_CHECK_VARS := GLS_NETLIST_cqe_slice=build/cqe_slice_eco/5_finish.v \
  GLS_BLOCKS_cqe_top=build/cqe_slice_eco/5_finish.v \
  SCAN_OUT_cqe_slice=build/cqe_slice_eco/scan_shift SCAN_OUT_cqe_top=build/cqe_top_eco/scan_shift \
  XCHECK_OUT_cqe_slice=build/cqe_slice_eco/xcheck XCHECK_OUT_cqe_top=build/cqe_top_eco/xcheck \
  FLAT_OUT=build/flat_eco FLAT_SLICE_NETLIST=build/cqe_slice_eco/5_finish.v \
  FLAT_SLICE_LEVEL=cqe_slice_eco FLAT_TOP_LEVEL=cqe_top_eco \
  TARGETS_SLICE_DEF=build/cqe_slice_eco/5_finish.def \
  SIGNOFF_RUN_cqe_slice=full_cqe_slice_eco SIGNOFF_RUN_cqe_top=full_cqe_top_eco

# The ECO revision's models are compared as the base's, by model-compare-eco.
.PHONY: eco-checks
eco-checks:
	status=0; \
	$(MAKE) scan-shift xcheck flat-timing targets $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) model-compare-eco || status=1; \
	exit $$status
