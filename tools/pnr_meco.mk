# METAL-ONLY REVISION OF THE TOP WITH LAYPNR, GDS WITH KLAYOUT
# cqe_top_meco is the routed base top with the configuration-field change
# built from its spare cells (flow/common/meco.tcl, flow/cqe_top/meco.tcl):
# the change is routed in a session of its own with every other net held,
# spliced into the base DEF by scripts/meco_splice.py, and finished as the
# other levels are. Its slices are the ECO slices.
MECO_TOP    := build/cqe_top_meco
MECO_CHANGE := $(MECO_TOP)/change
MECO_SLICE_VIEWS := build/cqe_slice_eco/views

MECO_SCRIPTS := tools/pnr_meco.mk flow/common/platform.tcl flow/common/settings.tcl flow/cqe_top/setup.tcl \
  flow/common/meco.tcl flow/common/meco_hold.tcl flow/cqe_top/meco.tcl

.PHONY: meco-cqe_top gds-cqe_top_meco
meco-cqe_top: $(MECO_TOP)/5_finish.odb

# THE CHANGE, ROUTED ALONE, IN PASSES
# Each pass makes the change on the base DEF (flow/common/meco.tcl), routes
# its nets alone with every other net held, splices the routing into the
# base (scripts/meco_splice.py) and runs the router's check on the spliced
# layout. The spares and taps that the check finds in a violation are
# avoided by the next pass (scripts/meco_avoid.py), up to MECO_PASSES; the
# last pass's layout goes on.
MECO_PASSES ?= 4
meco_pass_env = BLOCK=cqe_top SLICE_VIEWS=$(MECO_SLICE_VIEWS)
$(MECO_CHANGE)/final.def $(MECO_CHANGE)/final_drc.rpt $(MECO_CHANGE)/routed.txt &: \
    build/cqe_top/5_finish.def $(MECO_SCRIPTS) $(MECO_SLICE_VIEWS)/cqe_slice.lef scripts/meco_splice.py \
    scripts/meco_avoid.py flow/common/meco_load.tcl
	rm -rf $(MECO_CHANGE) $(MECO_TOP)/logs/meco_pass*.log $(MECO_TOP)/logs/meco_check_pass*.log
	mkdir -p $(MECO_CHANGE) $(MECO_TOP)/logs
	: > $(MECO_CHANGE)/avoid.txt
	pass=1; while :; do \
	  out=$(MECO_CHANGE)/pass$$pass; mkdir -p $$out; \
	  $(meco_pass_env) BASE_DEF=build/cqe_top/5_finish.def MECO_OUT=$$out MECO_AVOID=$(MECO_CHANGE)/avoid.txt \
	    $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(MECO_TOP)/logs/meco_pass$$pass.log \
	    flow/common/meco.tcl || exit 1; \
	  python3 scripts/meco_splice.py --edited $$out/edited.def --routed $$out/routed_scratch.def \
	    --routed-nets $$out/routed.txt --branches $$out/branches.txt --out $$out/final.def || exit 1; \
	  $(meco_pass_env) MECO_DEF=$$out/final.def OUTPUT=$$out/final \
	    $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(MECO_TOP)/logs/meco_check_pass$$pass.log \
	    flow/common/meco_load.tcl || exit 1; \
	  grep "^MECO router violations" $(MECO_TOP)/logs/meco_check_pass$$pass.log; \
	  status=0; python3 scripts/meco_avoid.py --drc $$out/final_drc.rpt --branches $$out/branches.txt \
	    --taken $$out/taken.txt --avoid $(MECO_CHANGE)/avoid.txt || status=$$?; \
	  if test $$status -eq 0 -o $$status -eq 4 -o $$pass -ge $(MECO_PASSES); then break; fi; \
	  test $$status -eq 3 || exit 1; \
	  pass=$$((pass + 1)); \
	done; \
	cp $$out/edited.def $$out/final.def $$out/final_drc.rpt $$out/routed.txt $$out/branches.txt $$out/taken.txt \
	  $(MECO_CHANGE)/ && echo "MECO the layout of pass $$pass goes on"

# ONE ROUND OF REPAIR
# The change's own nets that the router's check of the last pass names are
# routed again in a session of their own, and spliced in once more.
$(MECO_CHANGE)/repaired.def: $(MECO_CHANGE)/final_drc.rpt flow/common/meco_repair.tcl flow/common/meco_hold.tcl \
    scripts/meco_splice.py
	rm -f $(MECO_CHANGE)/repair_scratch.def
	BLOCK=cqe_top SLICE_VIEWS=$(MECO_SLICE_VIEWS) MECO_DEF=$(MECO_CHANGE)/final.def MECO_DRC=$< \
	  MECO_NEW_NETS=$(MECO_CHANGE)/routed.txt MECO_OUT=$(MECO_CHANGE) \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(MECO_TOP)/logs/meco_repair.log flow/common/meco_repair.tcl
	if test -s $(MECO_CHANGE)/repair_scratch.def; then \
	  : > $(MECO_CHANGE)/repair_branches.txt; \
	  python3 scripts/meco_splice.py --edited $(MECO_CHANGE)/final.def --routed $(MECO_CHANGE)/repair_scratch.def \
	    --routed-nets $(MECO_CHANGE)/repair.txt --branches $(MECO_CHANGE)/repair_branches.txt --out $@; \
	else cp $(MECO_CHANGE)/final.def $@; fi

$(MECO_TOP)/meco.odb: $(MECO_CHANGE)/repaired.def flow/common/meco_load.tcl $(MECO_SCRIPTS)
	BLOCK=cqe_top SLICE_VIEWS=$(MECO_SLICE_VIEWS) MECO_DEF=$(MECO_CHANGE)/repaired.def OUTPUT=$(MECO_TOP)/meco \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(MECO_TOP)/logs/meco_load.log flow/common/meco_load.tcl

# FINISH
# As the base's finish stage: database, DEF, netlist without fill, and timing
# on the flow's extraction.
$(MECO_TOP)/5_finish.odb $(MECO_TOP)/5_finish.def $(MECO_TOP)/5_finish.v $(MECO_TOP)/5_finish.spef &: \
    $(MECO_TOP)/meco.odb $(SDC_cqe_top) $(PNR_BACK_COMMON) flow/common/finish.tcl $(MECO_SLICE_VIEWS)/cqe_slice_ss.lib \
    $(MECO_SLICE_VIEWS)/cqe_slice_ff.lib
	mkdir -p $(MECO_TOP)/reports
	BLOCK=cqe_top SDC=$(SDC_cqe_top) REPORTS=$(MECO_TOP)/reports SLICE_VIEWS=$(MECO_SLICE_VIEWS) \
	  PNR_COMMANDS="$(call pnr_commands,5_finish); $(pnr_block_commands_cqe_top)" \
	  PREVIOUS_DB=$(MECO_TOP)/meco.odb OUTPUT=$(MECO_TOP)/5_finish \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(MECO_TOP)/logs/5_finish.log flow/common/finish.tcl

gds-cqe_top_meco: $(MECO_TOP)/5_finish.gds
$(MECO_TOP)/5_finish.gds: $(MECO_TOP)/5_finish.def scripts/stream_gds.py $(MECO_SLICE_VIEWS)/cqe_slice.lef \
    build/cqe_slice_eco/5_finish.gds
	$(GDS_PYTHON) scripts/stream_gds.py --def $(MECO_TOP)/5_finish.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_CELL_LEFS) $(foreach sram,$(GDS_SRAMS_cqe_top),$(ASAP7_DIR)/lef/$(sram).lef) \
	  $(MECO_SLICE_VIEWS)/cqe_slice.lef) $(addprefix --gds ,$(GDS_CELLS)) --block build/cqe_slice_eco/5_finish.gds \
	  $(addprefix --allow-empty ,$(GDS_EMPTY_cqe_top)) --out $@ > $(MECO_TOP)/logs/gds.log 2>&1 \
	  || (cat $(MECO_TOP)/logs/gds.log; exit 1)

# EQUIVALENCE WITH THE PATCHED RTL
# The routed revision against the RTL of build/meco/src, the slices and SRAMs
# as black boxes, in functional mode; the scan outputs, which the RTL ties
# low, are taken off both, and the unused spare flops off the netlist. Both clocks are listed, so the control rule is off
# and crossings stay with sign-off.
MECO_TOP_RTL = $(subst rtl/,build/meco/src/rtl/,$(SYNTH_SOURCES_cqe_top))
meco_eq_libs = $(subst $(eval) ,$(comma) ,$(foreach lib,$(call synth_libs,cqe_top),'$(lib)'))

.PHONY: eqcheck-cqe_top_meco
eqcheck-cqe_top_meco: $(MECO_TOP)/5_finish.v build/meco/sources.sha256 tools/eqcheck/top_meco.yaml tools/eqcheck/remove_port.tcl \
    tools/eqcheck/remove_spare_flops.tcl
	rm -rf $(MECO_TOP)/eqcheck
	mkdir -p $(MECO_TOP)/eqcheck/in
	$(GATESYN) ref --top cqe_top --blackbox cqe_slice --remove-port scan_out \
	  $(addprefix --lib ,$(call synth_libs,cqe_top)) --findings $(MECO_TOP)/eqcheck/in/ref.findings \
	  -o $(MECO_TOP)/eqcheck/in/ref.v $(MECO_TOP_RTL) > $(MECO_TOP)/eqcheck/ref.log 2>&1
	grep -E '^(Warning|Error)' $(MECO_TOP)/eqcheck/ref.log || true
	tclsh tools/eqcheck/remove_port.tcl scan_out $(MECO_TOP)/5_finish.v $(MECO_TOP)/eqcheck/in/port.v
	tclsh tools/eqcheck/remove_spare_flops.tcl eco_spare_ $(MECO_TOP)/eqcheck/in/port.v $(MECO_TOP)/eqcheck/in/net.v
	rm $(MECO_TOP)/eqcheck/in/port.v
	sed -e "s|@LIBS@|$(meco_eq_libs)|" tools/eqcheck/top_meco.yaml > $(MECO_TOP)/eqcheck/job.yaml
	cd $(MECO_TOP)/eqcheck && cd "$$(pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -20 eqcheck.log; exit $$status

# THE PATCHED RTL, SYNTHESIZED
# Sign-off's reference for the change (files.synth); the layout is not made
# from it.
$(MECO_TOP)/synth/cqe_top.v: build/meco/sources.sha256 $(SYNTH_SDC_cqe_top) tools/synth.tcl tools/pnr_meco.mk
	mkdir -p $(MECO_TOP)/synth
	SYNTH_TOP=cqe_top SYNTH_SOURCES="$(MECO_TOP_RTL)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_cqe_top)" \
	  SYNTH_UNITS="$(call synth_units,cqe_top,$(TOP_RTL))" SYNTH_SDC=$(SYNTH_SDC_cqe_top) \
	  SYNTH_LIBS="$(call synth_libs,cqe_top)" SYNTH_LEFS="$(call synth_lefs,cqe_top)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(MECO_TOP)/synth \
	  $(GATESYN) tools/synth.tcl > $(MECO_TOP)/synth/synth.log 2>&1 || (tail -30 $(MECO_TOP)/synth/synth.log; exit 1)
	cat $(MECO_TOP)/synth/units.txt

# VIEWS AND MODE CONSTRAINTS OF THE REVISION
# As the ECO revision's top: on the ECO slice's views and on sign-off's
# extraction of this revision, one corner or mode a session.
MECO_VIEW_INPUTS := $(MECO_TOP)/5_finish.odb constraints/cqe_top.sdc tools/pnr_meco.mk flow/common/load.tcl \
  flow/common/views.tcl flow/cqe_top/setup.tcl $(MECO_SLICE_VIEWS)/cqe_slice.lef \
  $(MECO_SLICE_VIEWS)/cqe_slice_ss.lib $(MECO_SLICE_VIEWS)/cqe_slice_tt.lib $(MECO_SLICE_VIEWS)/cqe_slice_ff.lib
meco_views = mkdir -p $(MECO_TOP)/views $(MECO_TOP)/logs && \
  BLOCK=cqe_top SDC=$(SDC_cqe_top) REPORTS=$(MECO_TOP)/reports PNR_COMMANDS="$(call pnr_commands,views)" \
  PREVIOUS_DB=$(MECO_TOP)/5_finish.odb SPEF=$(call signoff_spef,cqe_top_meco,$(1)) CORNER=$(1) \
  VIEWS=$(MECO_TOP)/views SLICE_VIEWS=$(MECO_SLICE_VIEWS) \
  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(MECO_TOP)/logs/views_$(1).log flow/common/views.tcl

.PHONY: views-cqe_top_meco mode-sdc-cqe_top_meco
views-cqe_top_meco: $(MECO_TOP)/views/cqe_top.lef $(MECO_TOP)/views/cqe_top_ss.lib $(MECO_TOP)/views/cqe_top_tt.lib \
  $(MECO_TOP)/views/cqe_top_ff.lib

$(MECO_TOP)/views/cqe_top.lef $(MECO_TOP)/views/cqe_top_ss.lib &: $(MECO_VIEW_INPUTS) \
    $(call signoff_spef,cqe_top_meco,ss)
	$(call meco_views,ss)

$(MECO_TOP)/views/cqe_top_tt.lib: $(MECO_VIEW_INPUTS) $(call signoff_spef,cqe_top_meco,tt)
	$(call meco_views,tt)

$(MECO_TOP)/views/cqe_top_ff.lib: $(MECO_VIEW_INPUTS) $(call signoff_spef,cqe_top_meco,ff)
	$(call meco_views,ff)

mode-sdc-cqe_top_meco: $(MECO_TOP)/sdc/cqe_top_func.sdc $(MECO_TOP)/sdc/cqe_top_shift.sdc
$(MECO_TOP)/sdc/cqe_top_%.sdc: $(MECO_VIEW_INPUTS) $(call signoff_spef,cqe_top_meco,ss) flow/common/mode_sdc.tcl
	mkdir -p $(MECO_TOP)/sdc $(MECO_TOP)/logs
	BLOCK=cqe_top SDC=$(SDC_cqe_top) REPORTS=$(MECO_TOP)/reports PNR_COMMANDS="$(call pnr_commands,views)" \
	  PREVIOUS_DB=$(MECO_TOP)/5_finish.odb SPEF=$(call signoff_spef,cqe_top_meco,ss) SLICE_VIEWS=$(MECO_SLICE_VIEWS) \
	  SDC_MODE=$* SDC_OUT=$@ \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(MECO_TOP)/logs/sdc_$*.log flow/common/mode_sdc.tcl
