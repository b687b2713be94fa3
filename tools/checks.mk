# PROJECT CHECKS BEYOND THE SIGN-OFF COMMAND
# PNR and PNR_THREADS come from pnr.mk. The checks read the layouts as they
# stand: their inputs are built only when missing, never because a source is
# newer, so a check never starts a rebuild of a level in mid-work.

# FLAT TIMING
# Both levels' final netlists on sign-off's extraction of each, in one
# session a mode and corner, setup and hold both, at SS, TT and FF. Each
# session writes build/flat/MODE_CORNER/ and fails on a negative slack or on
# parasitics that are missing or miss a loaded net. FLAT_TOP_SPEF and
# FLAT_SLICE_SPEF, if set, name one file for every corner in place of the
# extraction of FLAT_TOP_LEVEL and FLAT_SLICE_LEVEL.
FLAT_OUT           ?= build/flat
FLAT_SDC           ?= constraints/cqe_top.sdc
FLAT_TOP_LEVEL     ?= cqe_top
FLAT_SLICE_LEVEL   ?= cqe_slice
FLAT_SLICE_NETLIST ?= build/cqe_slice/5_finish.v
FLAT_TOP_NETLIST   ?= build/cqe_top/5_finish.v
FLAT_CORNERS       := ss tt ff
FLAT_RUNS          := $(foreach mode,func shift,$(addprefix $(mode)_,$(FLAT_CORNERS)))

flat_top_spef   = $(or $(FLAT_TOP_SPEF),$(call signoff_spef,$(FLAT_TOP_LEVEL),$(1)))
flat_slice_spef = $(or $(FLAT_SLICE_SPEF),$(call signoff_spef,$(FLAT_SLICE_LEVEL),$(1)))

flat_run = mkdir -p $(FLAT_OUT)/$(1)_$(2) && \
  SDC_MODE=$(1) CORNER=$(2) REPORTS=$(FLAT_OUT)/$(1)_$(2) SDC=$(FLAT_SDC) TOP_SPEF=$(call flat_top_spef,$(2)) \
  SLICE_SPEF=$(call flat_slice_spef,$(2)) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(FLAT_OUT)/$(1)_$(2)/flat.log \
  scripts/flat_timing.tcl > /dev/null 2>&1; status=$$?; grep '^FLAT' $(FLAT_OUT)/$(1)_$(2)/flat.log || tail -3 $(FLAT_OUT)/$(1)_$(2)/flat.log; \
  exit $$status

.PHONY: flat-timing $(addprefix flat-,$(FLAT_RUNS))

# Every run goes on after a failed one, so that all of them are reported.
flat-timing:
	status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-$$run || status=1; done; exit $$status

define flat_rule
flat-$(1)_$(2): | $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(call flat_top_spef,$(2)) $(call flat_slice_spef,$(2))
	@$$(call flat_run,$(1),$(2))
endef

$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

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

# LAYOUT ANALYSIS
# Reads a finished layout without changing it, and never builds one, since
# make remakes even an order-only prerequisite whose own inputs are missing
# or newer. hold-paths writes the worst hold path into each endpoint at FF
# and groups the hold cells by the endpoints that they serve. rc-timing gives setup and hold on the extracted
# parasitics that ANALYSIS_SPEF names (the flow's or sign-off's), or with
# ANALYSIS_SPEF empty on the estimate from a fresh global route, with the
# layer values of ANALYSIS_LAYER_RC if it names a file.
ANALYSIS_BLOCK    ?= cqe_top
ANALYSIS_DB       ?= build/$(ANALYSIS_BLOCK)/5_finish.odb
ANALYSIS_SPEF     ?= build/$(ANALYSIS_BLOCK)/5_finish.spef
ANALYSIS_LAYER_RC ?=
ANALYSIS_OUT      ?= build/$(ANALYSIS_BLOCK)/analysis

analysis_env = BLOCK=$(ANALYSIS_BLOCK) SDC=$(SDC_$(ANALYSIS_BLOCK)) PREVIOUS_DB=$(ANALYSIS_DB) \
  $(if $(ANALYSIS_SPEF),SPEF=$(ANALYSIS_SPEF),ESTIMATE=global_routing) \
  $(if $(ANALYSIS_LAYER_RC),LAYER_RC=$(ANALYSIS_LAYER_RC))

.PHONY: hold-paths rc-timing

hold-paths:
	test -f $(ANALYSIS_DB)
	mkdir -p $(ANALYSIS_OUT)
	$(analysis_env) OUT=$(ANALYSIS_OUT)/hold_paths.tsv $(PNR) -threads $(PNR_THREADS) -no_splash -exit \
	  -log $(ANALYSIS_OUT)/hold_paths.log scripts/hold_paths.tcl > /dev/null 2>&1
	python3 scripts/hold_classes.py $(ANALYSIS_OUT)/hold_paths.tsv

rc-timing:
	test -f $(ANALYSIS_DB)
	mkdir -p $(ANALYSIS_OUT)
	$(analysis_env) $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ANALYSIS_OUT)/rc_timing.log \
	  scripts/rc_timing.tcl > /dev/null 2>&1; status=$$?; grep '^RC_TIMING' $(ANALYSIS_OUT)/rc_timing.log || \
	  tail -3 $(ANALYSIS_OUT)/rc_timing.log; exit $$status

# CENSUS
# Cells of a routed level by kind, with the hold cells by the endpoints that
# they serve, its clock trees at SS and FF and its power at TT on sign-off's
# workload activity, each corner in a timer session of its own. Like the
# analyses above it reads the layout as it stands and never builds one.
CENSUS_LEVEL       ?= cqe_slice
CENSUS_BLOCK       ?= $(patsubst %_eco,%,$(CENSUS_LEVEL))
CENSUS_DEF         ?= build/$(CENSUS_LEVEL)/5_finish.def
CENSUS_DB          ?= build/$(CENSUS_LEVEL)/5_finish.odb
CENSUS_SPEF        ?= build/$(CENSUS_LEVEL)/5_finish.spef
CENSUS_NETLIST     ?= build/$(CENSUS_BLOCK)/synth/$(CENSUS_BLOCK).v
CENSUS_SLICE_VIEWS ?= build/cqe_slice/views
CENSUS_ACTIVITY    ?= build/signoff/full_$(CENSUS_LEVEL)/activity/activity.tcl
CENSUS_REPORT      ?= build/signoff/full_$(CENSUS_LEVEL)/report.json
CENSUS_OUT         ?= build/$(CENSUS_LEVEL)/census
CENSUS_THREADS     ?= 4

census_session = BLOCK=$(CENSUS_BLOCK) SDC=$(SDC_$(CENSUS_BLOCK)) PREVIOUS_DB=$(CENSUS_DB) SPEF=$(CENSUS_SPEF) \
  SLICE_VIEWS=$(CENSUS_SLICE_VIEWS) $(1) $(PNR) -threads $(CENSUS_THREADS) -no_splash -exit \
  -log $(CENSUS_OUT)/$(2).log scripts/$(3).tcl > /dev/null 2>&1 || { tail -3 $(CENSUS_OUT)/$(2).log; exit 1; }

.PHONY: census

census:
	for input in $(CENSUS_DEF) $(CENSUS_DB) $(CENSUS_SPEF) $(CENSUS_NETLIST) $(CENSUS_ACTIVITY) $(CENSUS_REPORT); do \
	  test -f $$input || { echo "census: $$input is missing"; exit 1; }; done
	mkdir -p $(CENSUS_OUT)
	$(call census_session,OUT=$(CENSUS_OUT)/hold_paths.tsv,hold_paths,hold_paths)
	$(call census_session,CENSUS=trees CORNER=ss OUT=$(CENSUS_OUT)/arrivals_ss.tsv,arrivals_ss,census)
	$(call census_session,CENSUS=trees CORNER=ff OUT=$(CENSUS_OUT)/arrivals_ff.tsv,arrivals_ff,census)
	$(call census_session,CENSUS=power CORNER=tt ACTIVITY=$(CENSUS_ACTIVITY) OUT=$(CENSUS_OUT)/power_tt.tsv \
	  POWER_REPORT=$(CENSUS_OUT)/power_tt.rpt,power_tt,census)
	python3 scripts/cell_census.py --level $(CENSUS_LEVEL) --def $(CENSUS_DEF) --netlist $(CENSUS_NETLIST) \
	  --hold-paths $(CENSUS_OUT)/hold_paths.tsv --arrivals ss $(CENSUS_OUT)/arrivals_ss.tsv \
	  --arrivals ff $(CENSUS_OUT)/arrivals_ff.tsv --power $(CENSUS_OUT)/power_tt.tsv $(CENSUS_OUT)/power_tt.rpt \
	  --signoff-report $(CENSUS_REPORT) --out $(CENSUS_OUT)
