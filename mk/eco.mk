# ECO REVISION SOURCES
# The frozen RTL and bench stay as they are. Each revision applies its own
# patch set, in the order listed, to a copy of rtl/ and tb/, and its design
# files point into that copy:
#   build/eco/src    park write priority, for cqe_slice_eco and cqe_top_eco
#   build/meco/src   park write priority, then the configuration fields, for
#                    the metal-only top cqe_top_meco
# eco-sources always runs, and replaces a copy and its stamp only when their
# content changes, so that a patch restored from elsewhere with an old date
# still counts and an unchanged copy keeps its date.
ECO_DIR       := build/eco
ECO_SOURCE    := $(ECO_DIR)/src
ECO_STAMP     := $(ECO_DIR)/sources.sha256
ECO_PATCHES   := eco/park_priority_rtl.patch eco/park_priority_tb.patch
ECO_RUNS      := eco/bench_runs.txt

MECO_DIR      := build/meco
MECO_SOURCE   := $(MECO_DIR)/src
MECO_STAMP    := $(MECO_DIR)/sources.sha256
MECO_PATCHES  := $(ECO_PATCHES) eco/config_rule_rtl.patch eco/config_rule_tb.patch
MECO_RUNS     := $(ECO_RUNS)

# eco_design: $(1) base design file, $(2) folder, $(3) runs file, $(4) design file written
eco_design = python3 scripts/eco_design.py --design $(1) --source $(2)/src --runs $(3) --out $(2)/next/$(4)

# eco_patch: $(1) folder, $(2) patches in order; the copy is made in $(1)/next
define eco_patch
rm -rf $(1)/next $(1)/next.sha256
mkdir -p $(1)/next/src
cp -r rtl tb $(1)/next/src/
for patch in $(2); do \
  patch --quiet --no-backup-if-mismatch -d $(1)/next/src -p1 < $$patch || exit 1; done
endef

# eco_keep: $(1) folder, $(2) stamp; the new copy and design files replace
# the old ones only when their content differs
define eco_keep
cd $(1)/next && find src *.json -type f | sort | xargs sha256sum > ../next.sha256
if cmp -s $(1)/next.sha256 $(2); then rm -rf $(1)/next $(1)/next.sha256; else \
  rm -rf $(1)/src && mv $(1)/next/src $(1)/src && mv $(1)/next/*.json $(1)/ && \
  rm -rf $(1)/next && mv $(1)/next.sha256 $(2); fi
endef

.PHONY: eco-sources eco-sources-park eco-sources-meco
eco-sources: eco-sources-park eco-sources-meco

eco-sources-park:
	$(call eco_patch,$(ECO_DIR),$(ECO_PATCHES))
	$(call eco_design,designs/cqe_slice.json,$(ECO_DIR),$(ECO_RUNS),cqe_slice_eco.json)
	$(call eco_design,design.json,$(ECO_DIR),$(ECO_RUNS),cqe_top_eco.json)
	$(call eco_keep,$(ECO_DIR),$(ECO_STAMP))

eco-sources-meco:
	$(call eco_patch,$(MECO_DIR),$(MECO_PATCHES))
	$(call eco_design,design.json,$(MECO_DIR),$(MECO_RUNS),cqe_top_meco.json)
	$(call eco_keep,$(MECO_DIR),$(MECO_STAMP))

# BAD COPIES OF THE METAL-ONLY REVISION
# Cases under tests/cases/assert_* whose revision file says meco start from
# build/meco/src and are judged with the meco bench and configuration.
CASE_SOURCES_meco = $(MECO_SOURCE)/rtl $(MECO_SOURCE)/tb
CASE_DESIGN_meco  := design.json
CASE_CONFIG_meco  := signoff/cqe_top_meco.toml
MECO_CASES := $(foreach case,$(ASSERT_CASES),$(if $(filter meco,$(shell cat tests/cases/$(case)/revision)),$(case)))
$(addprefix case-,$(MECO_CASES)): eco-sources-meco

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

# THE PROJECT'S OWN CHECKS ON THE METAL-ONLY REVISION
# The top's checks on the revision's netlist and layout, over the ECO slices;
# the slices' own are the ECO revision's.
MECO_CHECK_VARS := GLS_NETLIST_cqe_top=build/cqe_top_meco/5_finish.v \
  GLS_BLOCKS_cqe_top=build/cqe_slice_eco/5_finish.v \
  SCAN_OUT_cqe_top=build/cqe_top_meco/scan_shift XCHECK_OUT_cqe_top=build/cqe_top_meco/xcheck \
  FLAT_OUT=build/flat_meco FLAT_TOP_NETLIST=build/cqe_top_meco/5_finish.v \
  FLAT_SLICE_NETLIST=build/cqe_slice_eco/5_finish.v FLAT_SLICE_LEVEL=cqe_slice_eco FLAT_TOP_LEVEL=cqe_top_meco \
  TARGETS_SLICE_DEF=build/cqe_slice_eco/5_finish.def TARGETS_TOP_DEF=build/cqe_top_meco/5_finish.def \
  SIGNOFF_RUN_cqe_slice=full_cqe_slice_eco SIGNOFF_RUN_cqe_top=full_cqe_top_meco

.PHONY: meco-checks
meco-checks:
	$(MAKE) scan-shift-cqe_top xcheck-cqe_top flat-timing targets $(MECO_CHECK_VARS)

