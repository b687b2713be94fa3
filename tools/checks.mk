# PROJECT CHECKS BEYOND THE SIGN-OFF COMMAND
# PNR and PNR_THREADS come from pnr.mk. The checks read the layouts as they
# stand: their inputs are built only when missing, never because a source is
# newer, so a check never starts a rebuild of a level in mid-work.

# FLAT TIMING
# Both levels' final netlists and parasitics in one session a mode and
# corner: setup at SS and hold at FF. Each session writes
# build/flat/MODE_CORNER/ and fails on a negative slack or on parasitics that
# miss a loaded net.
FLAT_OUT          ?= build/flat
FLAT_SDC          ?= constraints/cqe_top.sdc
FLAT_TOP_SPEF     ?= build/cqe_top/5_finish.spef
FLAT_SLICE_SPEF   ?= build/cqe_slice/5_finish.spef
FLAT_SLICE_NETLIST ?= build/cqe_slice/5_finish.v
FLAT_INPUTS := build/cqe_top/5_finish.v $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
FLAT_RUNS   := func_ss func_ff shift_ss shift_ff

flat_run = mkdir -p $(FLAT_OUT)/$(1)_$(2) && \
  SDC_MODE=$(1) CORNER=$(2) REPORTS=$(FLAT_OUT)/$(1)_$(2) SDC=$(FLAT_SDC) TOP_SPEF=$(FLAT_TOP_SPEF) \
  SLICE_SPEF=$(FLAT_SLICE_SPEF) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(FLAT_OUT)/$(1)_$(2)/flat.log \
  scripts/flat_timing.tcl > /dev/null 2>&1; status=$$?; grep '^FLAT' $(FLAT_OUT)/$(1)_$(2)/flat.log || tail -3 $(FLAT_OUT)/$(1)_$(2)/flat.log; \
  exit $$status

.PHONY: flat-timing $(addprefix flat-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-,$(FLAT_RUNS))

define flat_rule
flat-$(1)_$(2): | $(FLAT_INPUTS)
	@$$(call flat_run,$(1),$(2))
endef

$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call flat_rule,$(mode),$(corner)))))

# TARGETS THAT THE SIGN-OFF COMMAND DOES NOT JUDGE
# Read from the final DEFs, the locked limits and each level's sign-off
# report under build/signoff/SIGNOFF_RUN_LEVEL/.
SIGNOFF_RUN_cqe_slice ?= full_cqe_slice
SIGNOFF_RUN_cqe_top   ?= full_cqe_top

TARGETS_SLICE_DEF    ?= build/cqe_slice/5_finish.def
TARGETS_TOP_DEF      ?= build/cqe_top/5_finish.def
TARGETS_SLICE_REPORT ?= build/signoff/$(SIGNOFF_RUN_cqe_slice)/report.json
TARGETS_TOP_REPORT   ?= build/signoff/$(SIGNOFF_RUN_cqe_top)/report.json

.PHONY: targets
targets: | $(TARGETS_SLICE_DEF) $(TARGETS_TOP_DEF) build/cqe_slice/views/cqe_slice.lef
	python3 scripts/targets.py --slice-def $(TARGETS_SLICE_DEF) --top-def $(TARGETS_TOP_DEF) \
	  --slice-report $(TARGETS_SLICE_REPORT) --top-report $(TARGETS_TOP_REPORT)
