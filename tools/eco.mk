# SLICE ECO ON THE ROUTED BASE
# The ECO revision of the slice is the routed base slice with the edit of
# flow/cqe_slice/eco.tcl, done by laypnr; its synthesized netlist, the
# sign-off reference for the edit, comes from the patched RTL in build/eco/src.
ECO_SLICE := build/cqe_slice_eco
ECO_SLICE_RTL = $(subst rtl/,$(ECO_SOURCE)/rtl/,$(SYNTH_SOURCES_cqe_slice))

# synth_env: $(1) sources, $(2) output folder
synth_env = SYNTH_TOP=cqe_slice SYNTH_SOURCES="$(1)" SYNTH_BLACKBOXES="" \
  SYNTH_UNITS="$(call synth_units,cqe_slice,$(SLICE_RTL))" SYNTH_SDC=$(SYNTH_SDC_cqe_slice) \
  SYNTH_LIBS="$(call synth_libs,cqe_slice)" SYNTH_LEFS="$(call synth_lefs,cqe_slice)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(2)

# THE BASE'S PORT NETS
# The base synthesis is run again with a hierarchical netlist beside the flat
# one, which must equal the base netlist byte for byte.
$(ECO_SLICE)/base/hier.v: build/cqe_slice/synth/cqe_slice.v tools/eco_base.tcl
	mkdir -p $(ECO_SLICE)/base
	$(call synth_env,$(SYNTH_SOURCES_cqe_slice),$(ECO_SLICE)/base) \
	  $(GATESYN) tools/eco_base.tcl > $(ECO_SLICE)/base/synth.log 2>&1 || (tail -30 $(ECO_SLICE)/base/synth.log; exit 1)
	cmp $(ECO_SLICE)/base/cqe_slice.v build/cqe_slice/synth/cqe_slice.v

ECO_PORT_NAMES := merge_request dispatch_request merge_bank park_request park_grant rst_n
$(ECO_SLICE)/arbiter_ports.tcl: $(ECO_SLICE)/base/hier.v scripts/eco_ports.py
	python3 scripts/eco_ports.py --hier $< --flat $(ECO_SLICE)/base/cqe_slice.v \
	  $(addprefix --port ,$(ECO_PORT_NAMES)) --out $@

# THE PATCHED RTL, SYNTHESIZED
$(ECO_SLICE)/synth/cqe_slice.v: build/eco/sources.sha256 $(SYNTH_SDC_cqe_slice) tools/synth.tcl tools/eco.mk
	mkdir -p $(ECO_SLICE)/synth
	$(call synth_env,$(ECO_SLICE_RTL),$(ECO_SLICE)/synth) \
	  $(GATESYN) tools/synth.tcl > $(ECO_SLICE)/synth/synth.log 2>&1 || (tail -30 $(ECO_SLICE)/synth/synth.log; exit 1)
	cat $(ECO_SLICE)/synth/units.txt

# THE EDIT
.PHONY: eco-cqe_slice gds-cqe_slice_eco views-cqe_slice_eco
eco-cqe_slice: $(ECO_SLICE)/5_finish.odb $(ECO_SLICE)/synth/cqe_slice.v

$(ECO_SLICE)/5_finish.odb $(ECO_SLICE)/5_finish.def $(ECO_SLICE)/5_finish.v $(ECO_SLICE)/5_finish.spef &: \
    build/cqe_slice/5_finish.odb $(ECO_SLICE)/arbiter_ports.tcl $(SDC_cqe_slice) $(PNR_BACK_COMMON) \
    flow/common/eco.tcl flow/cqe_slice/eco.tcl flow/cqe_slice/setup.tcl
	mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	BLOCK=cqe_slice SDC=$(SDC_cqe_slice) REPORTS=$(ECO_SLICE)/reports PNR_COMMANDS="$(call pnr_commands,5_finish); $(pnr_block_commands_cqe_slice)" \
	  PREVIOUS_DB=build/cqe_slice/5_finish.odb ECO_PORTS=$(ECO_SLICE)/arbiter_ports.tcl OUTPUT=$(ECO_SLICE)/5_finish \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_SLICE)/logs/eco.log flow/common/eco.tcl

# THE EDIT ON ANOTHER PORT FILE
# For the bad cases in tests/cases: the same edit on the routed base slice,
# with the port file ECO_CASE_PORTS, written under ECO_CASE_OUT.
ECO_CASE_OUT ?= build/eco_cases/run
.PHONY: eco-case
eco-case:
	test -f build/cqe_slice/5_finish.odb
	test -f "$(ECO_CASE_PORTS)"
	mkdir -p $(ECO_CASE_OUT)/logs $(ECO_CASE_OUT)/reports
	BLOCK=cqe_slice SDC=$(SDC_cqe_slice) REPORTS=$(ECO_CASE_OUT)/reports PNR_COMMANDS="$(call pnr_commands,5_finish); $(pnr_block_commands_cqe_slice)" \
	  PREVIOUS_DB=build/cqe_slice/5_finish.odb ECO_PORTS=$(ECO_CASE_PORTS) OUTPUT=$(ECO_CASE_OUT)/5_finish \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_CASE_OUT)/logs/eco.log flow/common/eco.tcl

gds-cqe_slice_eco: $(ECO_SLICE)/5_finish.gds
$(ECO_SLICE)/5_finish.gds: $(ECO_SLICE)/5_finish.def scripts/stream_gds.py $(GDS_LEFS_cqe_slice)
	$(GDS_PYTHON) scripts/stream_gds.py --def $(ECO_SLICE)/5_finish.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_CELL_LEFS) $(GDS_LEFS_cqe_slice)) $(addprefix --gds ,$(GDS_CELLS)) \
	  $(addprefix --allow-empty ,$(GDS_EMPTY_cqe_slice)) --out $@ > $(ECO_SLICE)/logs/gds.log 2>&1 \
	  || (cat $(ECO_SLICE)/logs/gds.log; exit 1)

# VIEWS OF THE ECO SLICE
# As the base slice's, on sign-off's extraction of the ECO slice, one corner
# a session; the top's ECO revision is judged on them.
ECO_SLICE_VIEWS := $(ECO_SLICE)/views/cqe_slice.lef $(ECO_SLICE)/views/cqe_slice_ss.lib \
  $(ECO_SLICE)/views/cqe_slice_tt.lib $(ECO_SLICE)/views/cqe_slice_ff.lib $(ECO_SLICE)/views/cqe_slice.gds
views-cqe_slice_eco: $(ECO_SLICE_VIEWS)

ECO_VIEW_INPUTS := $(ECO_SLICE)/5_finish.odb $(SDC_cqe_slice) $(PNR_COMMON) \
  flow/common/views.tcl flow/cqe_slice/setup.tcl
eco_views = mkdir -p $(ECO_SLICE)/views $(ECO_SLICE)/logs && \
  BLOCK=cqe_slice SDC=$(SDC_cqe_slice) REPORTS=$(ECO_SLICE)/reports PNR_COMMANDS="$(call pnr_commands,views)" \
  PREVIOUS_DB=$(ECO_SLICE)/5_finish.odb SPEF=$(call signoff_spef,cqe_slice_eco,$(1)) CORNER=$(1) \
  VIEWS=$(ECO_SLICE)/views \
  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_SLICE)/logs/views_$(1).log flow/common/views.tcl

$(ECO_SLICE)/views/cqe_slice.lef $(ECO_SLICE)/views/cqe_slice_ss.lib &: $(ECO_VIEW_INPUTS) \
    $(call signoff_spef,cqe_slice_eco,ss)
	$(call eco_views,ss)

$(ECO_SLICE)/views/cqe_slice_tt.lib: $(ECO_VIEW_INPUTS) $(call signoff_spef,cqe_slice_eco,tt)
	$(call eco_views,tt)

$(ECO_SLICE)/views/cqe_slice_ff.lib: $(ECO_VIEW_INPUTS) $(call signoff_spef,cqe_slice_eco,ff)
	$(call eco_views,ff)

# Each mode's constraints, written out as the base slice's are.
.PHONY: mode-sdc-cqe_slice_eco
mode-sdc-cqe_slice_eco: $(ECO_SLICE)/sdc/cqe_slice_func.sdc $(ECO_SLICE)/sdc/cqe_slice_shift.sdc
$(ECO_SLICE)/sdc/cqe_slice_%.sdc: $(ECO_VIEW_INPUTS) $(call signoff_spef,cqe_slice_eco,ss) flow/common/mode_sdc.tcl
	mkdir -p $(ECO_SLICE)/sdc $(ECO_SLICE)/logs
	BLOCK=cqe_slice SDC=$(SDC_cqe_slice) REPORTS=$(ECO_SLICE)/reports PNR_COMMANDS="$(call pnr_commands,views)" \
	  PREVIOUS_DB=$(ECO_SLICE)/5_finish.odb SPEF=$(call signoff_spef,cqe_slice_eco,ss) SDC_MODE=$* SDC_OUT=$@ \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_SLICE)/logs/sdc_$*.log flow/common/mode_sdc.tcl

$(ECO_SLICE)/views/cqe_slice.gds: $(ECO_SLICE)/5_finish.gds
	mkdir -p $(ECO_SLICE)/views
	cp $< $@

# TOP OF THE ECO REVISION
# The top's layout is the base's, unchanged; its GDS takes the ECO slice, and
# its timing views and mode constraints are written again on the ECO slice's
# views and on sign-off's extraction of the ECO revision's top, one corner or
# mode a session.
ECO_TOP := build/cqe_top_eco

# This file is read before pnr.mk, so the inputs are named here.
ECO_TOP_VIEW_INPUTS := build/cqe_top/5_finish.odb constraints/cqe_top.sdc tools/pnr.mk \
  flow/common/load.tcl flow/common/views.tcl flow/cqe_top/setup.tcl $(ECO_SLICE)/views/cqe_slice.lef \
  $(ECO_SLICE)/views/cqe_slice_ss.lib $(ECO_SLICE)/views/cqe_slice_tt.lib $(ECO_SLICE)/views/cqe_slice_ff.lib
eco_top_views = mkdir -p $(ECO_TOP)/views $(ECO_TOP)/logs && \
  BLOCK=cqe_top SDC=$(SDC_cqe_top) REPORTS=$(ECO_TOP)/reports PNR_COMMANDS="$(call pnr_commands,views)" \
  PREVIOUS_DB=build/cqe_top/5_finish.odb SPEF=$(call signoff_spef,cqe_top_eco,$(1)) CORNER=$(1) \
  VIEWS=$(ECO_TOP)/views SLICE_VIEWS=$(ECO_SLICE)/views \
  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_TOP)/logs/views_$(1).log flow/common/views.tcl

.PHONY: views-cqe_top_eco
views-cqe_top_eco: $(ECO_TOP)/views/cqe_top.lef $(ECO_TOP)/views/cqe_top_ss.lib $(ECO_TOP)/views/cqe_top_tt.lib \
  $(ECO_TOP)/views/cqe_top_ff.lib

$(ECO_TOP)/views/cqe_top.lef $(ECO_TOP)/views/cqe_top_ss.lib &: $(ECO_TOP_VIEW_INPUTS) \
    $(call signoff_spef,cqe_top_eco,ss)
	$(call eco_top_views,ss)

$(ECO_TOP)/views/cqe_top_tt.lib: $(ECO_TOP_VIEW_INPUTS) $(call signoff_spef,cqe_top_eco,tt)
	$(call eco_top_views,tt)

$(ECO_TOP)/views/cqe_top_ff.lib: $(ECO_TOP_VIEW_INPUTS) $(call signoff_spef,cqe_top_eco,ff)
	$(call eco_top_views,ff)

.PHONY: mode-sdc-cqe_top_eco
mode-sdc-cqe_top_eco: $(ECO_TOP)/sdc/cqe_top_func.sdc $(ECO_TOP)/sdc/cqe_top_shift.sdc
$(ECO_TOP)/sdc/cqe_top_%.sdc: $(ECO_TOP_VIEW_INPUTS) $(call signoff_spef,cqe_top_eco,ss) flow/common/mode_sdc.tcl
	mkdir -p $(ECO_TOP)/sdc $(ECO_TOP)/logs
	BLOCK=cqe_top SDC=$(SDC_cqe_top) REPORTS=$(ECO_TOP)/reports PNR_COMMANDS="$(call pnr_commands,views)" \
	  PREVIOUS_DB=build/cqe_top/5_finish.odb SPEF=$(call signoff_spef,cqe_top_eco,ss) SLICE_VIEWS=$(ECO_SLICE)/views \
	  SDC_MODE=$* SDC_OUT=$@ \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_TOP)/logs/sdc_$*.log flow/common/mode_sdc.tcl
.PHONY: gds-cqe_top_eco
gds-cqe_top_eco: $(ECO_TOP)/5_finish.gds
$(ECO_TOP)/5_finish.gds: build/cqe_top/5_finish.def scripts/stream_gds.py $(ECO_SLICE)/views/cqe_slice.lef \
    $(ECO_SLICE)/5_finish.gds
	mkdir -p $(ECO_TOP)/logs
	$(GDS_PYTHON) scripts/stream_gds.py --def build/cqe_top/5_finish.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_CELL_LEFS) $(foreach sram,$(GDS_SRAMS_cqe_top),$(ASAP7_DIR)/lef/$(sram).lef) \
	  $(ECO_SLICE)/views/cqe_slice.lef) $(addprefix --gds ,$(GDS_CELLS)) --block $(ECO_SLICE)/5_finish.gds \
	  $(addprefix --allow-empty ,$(GDS_EMPTY_cqe_top)) --out $@ > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || (cat $(ECO_TOP)/logs/gds.log; exit 1)
