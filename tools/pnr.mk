# PLACE AND ROUTE WITH LAYPNR
# Each stage reads the previous stage's database and writes build/BLOCK/N_STAGE.odb and .def.

PNR          ?= laypnr
# Fixed, since placement and routing repeat exactly only at one thread count;
# every recorded layout was made with 8.
PNR_THREADS  ?= 8
PICTURE_TOOL ?= openroad
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

# LAYPNR'S OWN SETTINGS, BY STAGE
# The repairs buffer nets into and over hardened blocks against switching
# neighbours, which no sign-off limit asks for. Up to the clock tree these
# cures keep the top's pass-through wires over the slices fast; on global
# routes they took 15,633 buffers in 14,101 nets, so they are off from the
# routing stage on. The setting is kept in the database, so every stage sets it.
pnr_commands = $(if $(filter 4_route 5_finish,$(1)),set_signoff_parts -noise_cures 0,set_signoff_parts -reset)

# The slice keeps the logic of its synthesized netlist through every repair:
# no pin swaps, no rebuilt cones and no dropped inverters. The ECO stage finds
# the bank arbiter's port readers by their synthesis names, and a repair at the
# tree once dropped the inverter pair on merge_request, which left the stage
# without a reader to move.
pnr_block_commands_cqe_slice := set_opt_config -keep_logic 1

PNR_COMMON := tools/pnr.mk flow/common/platform.tcl flow/common/settings.tcl flow/common/load.tcl flow/common/scan.tcl \
  flow/common/summary.tcl

NETLIST_cqe_slice ?= build/cqe_slice/synth/cqe_slice.v
NETLIST_cqe_top   ?= build/cqe_top/synth/cqe_top.v
SDC_cqe_slice     ?= constraints/cqe_slice.sdc
SDC_cqe_top       ?= constraints/cqe_top.sdc
VIEWS_cqe_slice   :=
VIEWS_cqe_top     := build/cqe_slice/views/cqe_slice.lef build/cqe_slice/views/cqe_slice_ss.lib \
  build/cqe_slice/views/cqe_slice_ff.lib

pnr_run = mkdir -p build/$(1)/logs build/$(1)/reports && \
  BLOCK=$(1) SDC=$(SDC_$(1)) REPORTS=build/$(1)/reports PNR_COMMANDS="$(call pnr_commands,$(3)); $(pnr_block_commands_$(1))" $(2) \
  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log build/$(1)/logs/$(3).log flow/common/$(4).tcl

PICTURE_LAYERS_cqe_slice := M2 M4
PICTURE_LAYERS_cqe_top   := M2 M4 M6
picture_run = mkdir -p build/$(1)/pictures && \
  BLOCK=$(1) DEF=build/$(1)/$(2).def PICTURES=build/$(1)/pictures QT_QPA_PLATFORM=offscreen $(3) \
  $(PICTURE_TOOL) -gui -threads $(PNR_THREADS) -no_splash flow/common/picture.tcl > build/$(1)/logs/pictures_$(2).log 2>&1

define pnr_block
.PHONY: floorplan-$(1) place-$(1) pictures-$(1) check-floorplan-$(1)

floorplan-$(1): build/$(1)/1_floorplan.odb
place-$(1): build/$(1)/2_place.odb
pictures-$(1): build/$(1)/pictures/2_place.png build/$(1)/pictures/5_finish.png

build/$(1)/1_floorplan.odb build/$(1)/1_floorplan.def &: $(NETLIST_$(1)) $(SDC_$(1)) $(VIEWS_$(1)) $(PNR_COMMON) \
    flow/common/floorplan.tcl flow/common/taps.tcl flow/common/scan_swap.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl
	$$(call pnr_run,$(1),NETLIST=$(NETLIST_$(1)) OUTPUT=build/$(1)/1_floorplan,1_floorplan,floorplan)

build/$(1)/2_place.odb build/$(1)/2_place.def &: build/$(1)/1_floorplan.odb $(SDC_$(1)) $(VIEWS_$(1)) $(PNR_COMMON) \
    flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/congestion.tcl flow/$(1)/setup.tcl
	$$(call pnr_run,$(1),PREVIOUS_DB=build/$(1)/1_floorplan.odb OUTPUT=build/$(1)/2_place,2_place,place)

# Placed layout with its congestion, all layers and the horizontal ones apart;
# routed layout alone. The pictures are drawn by OpenROAD, which reads DEF.
build/$(1)/pictures/2_place.png: build/$(1)/2_place.def flow/common/picture.tcl $(PNR_COMMON) flow/$(1)/setup.tcl
	$$(call picture_run,$(1),2_place,CONGESTION_LAYERS="$(PICTURE_LAYERS_$(1))")

build/$(1)/pictures/5_finish.png: build/$(1)/5_finish.def flow/common/picture.tcl $(PNR_COMMON) flow/$(1)/setup.tcl
	$$(call picture_run,$(1),5_finish,)

check-floorplan-$(1): build/$(1)/2_place.def $(VIEWS_$(1))
	python3 scripts/check_floorplan.py --block $(1) --def build/$(1)/2_place.def $(addprefix --lef ,$(filter %.lef,$(VIEWS_$(1))))
endef

$(foreach block,cqe_slice cqe_top,$(eval $(call pnr_block,$(block))))

# DOCUMENT PICTURES
# doc/images/LEVEL.png, drawn by OpenROAD from a finished layout with the
# level's own picture settings (flow/LEVEL/picture.tcl). DOC_PICTURE_DEF_LEVEL
# may name the DEF of another build; the top's also needs the slice's abstract.
DOC_PICTURE_DEF_cqe_slice ?= build/cqe_slice/5_finish.def
DOC_PICTURE_DEF_cqe_top   ?= build/cqe_top/5_finish.def

.PHONY: doc-pictures
doc-pictures: doc/images/cqe_slice.png doc/images/cqe_top.png

define doc_picture
doc/images/$(1).png: $(DOC_PICTURE_DEF_$(1)) flow/common/picture.tcl flow/$(1)/picture.tcl flow/$(1)/setup.tcl
	mkdir -p build/$(1)/logs build/$(1)/pictures
	BLOCK=$(1) DEF=$(DOC_PICTURE_DEF_$(1)) PICTURES=build/$(1)/pictures DOC_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -gui -threads $(PNR_THREADS) -no_splash flow/common/picture.tcl > build/$(1)/logs/doc_picture.log 2>&1
endef

$(foreach block,cqe_slice cqe_top,$(eval $(call doc_picture,$(block))))

# SLICE VIEWS FOR THE TOP
# From the finished slice on sign-off's extraction of it, one corner a
# session, each on that corner's SPEF; the abstract comes with the SS view.
.PHONY: views-cqe_slice
views-cqe_slice: build/cqe_slice/views/cqe_slice.lef build/cqe_slice/views/cqe_slice_ss.lib \
  build/cqe_slice/views/cqe_slice_tt.lib build/cqe_slice/views/cqe_slice_ff.lib build/cqe_slice/views/cqe_slice.gds

SLICE_VIEW_INPUTS := build/cqe_slice/5_finish.odb $(SDC_cqe_slice) $(PNR_COMMON) \
  flow/common/views.tcl flow/cqe_slice/setup.tcl
slice_views = mkdir -p build/cqe_slice/views && \
  $(call pnr_run,cqe_slice,PREVIOUS_DB=build/cqe_slice/5_finish.odb SPEF=$(call signoff_spef,cqe_slice,$(1)) \
  CORNER=$(1) VIEWS=build/cqe_slice/views,views_$(1),views)

build/cqe_slice/views/cqe_slice.lef build/cqe_slice/views/cqe_slice_ss.lib &: $(SLICE_VIEW_INPUTS) \
    $(call signoff_spef,cqe_slice,ss)
	$(call slice_views,ss)

build/cqe_slice/views/cqe_slice_tt.lib: $(SLICE_VIEW_INPUTS) $(call signoff_spef,cqe_slice,tt)
	$(call slice_views,tt)

build/cqe_slice/views/cqe_slice_ff.lib: $(SLICE_VIEW_INPUTS) $(call signoff_spef,cqe_slice,ff)
	$(call slice_views,ff)

# SLICE VIEWS AT PLACEMENT
# For the top's early sign-off run in CI, which judges constraints and not
# slack: the placed slice with ideal clocks and estimated wires, with the same
# pins and arcs as the routed slice's views, so that CI need not route it.
PLACED_VIEWS := build/cqe_slice/placed_views
.PHONY: placed-views-cqe_slice
placed-views-cqe_slice: $(PLACED_VIEWS)/cqe_slice.lef $(PLACED_VIEWS)/cqe_slice_ss.lib \
  $(PLACED_VIEWS)/cqe_slice_tt.lib $(PLACED_VIEWS)/cqe_slice_ff.lib

PLACED_VIEW_INPUTS := build/cqe_slice/2_place.odb $(SDC_cqe_slice) $(PNR_COMMON) flow/common/views.tcl \
  flow/cqe_slice/setup.tcl
placed_views = mkdir -p $(PLACED_VIEWS) && \
  $(call pnr_run,cqe_slice,PREVIOUS_DB=build/cqe_slice/2_place.odb CORNER=$(1) VIEWS=$(PLACED_VIEWS),placed_views_$(1),views)

$(PLACED_VIEWS)/cqe_slice.lef $(PLACED_VIEWS)/cqe_slice_ss.lib &: $(PLACED_VIEW_INPUTS)
	$(call placed_views,ss)

$(PLACED_VIEWS)/cqe_slice_tt.lib: $(PLACED_VIEW_INPUTS)
	$(call placed_views,tt)

$(PLACED_VIEWS)/cqe_slice_ff.lib: $(PLACED_VIEW_INPUTS)
	$(call placed_views,ff)

# TOP VIEWS FOR HAND-OFF
# The same views of the finished top on sign-off's extraction of it, one
# corner a session, over the slice's views of the same corner.
.PHONY: views-cqe_top
views-cqe_top: build/cqe_top/views/cqe_top.lef build/cqe_top/views/cqe_top_ss.lib \
  build/cqe_top/views/cqe_top_tt.lib build/cqe_top/views/cqe_top_ff.lib

TOP_VIEW_INPUTS := build/cqe_top/5_finish.odb $(SDC_cqe_top) $(PNR_COMMON) \
  flow/common/views.tcl flow/cqe_top/setup.tcl $(VIEWS_cqe_top) build/cqe_slice/views/cqe_slice_tt.lib
top_views = mkdir -p build/cqe_top/views && \
  $(call pnr_run,cqe_top,PREVIOUS_DB=build/cqe_top/5_finish.odb SPEF=$(call signoff_spef,cqe_top,$(1)) \
  CORNER=$(1) VIEWS=build/cqe_top/views,views_$(1),views)

build/cqe_top/views/cqe_top.lef build/cqe_top/views/cqe_top_ss.lib &: $(TOP_VIEW_INPUTS) \
    $(call signoff_spef,cqe_top,ss)
	$(call top_views,ss)

build/cqe_top/views/cqe_top_tt.lib: $(TOP_VIEW_INPUTS) $(call signoff_spef,cqe_top,tt)
	$(call top_views,tt)

build/cqe_top/views/cqe_top_ff.lib: $(TOP_VIEW_INPUTS) $(call signoff_spef,cqe_top,ff)
	$(call top_views,ff)

# CONSTRAINTS OF EACH MODE FOR HAND-OFF
# Written out from the finished level on sign-off's SS extraction, one mode a
# session, with every value resolved.
.PHONY: mode-sdc-cqe_slice mode-sdc-cqe_top
define mode_sdc_block
mode-sdc-$(1): build/$(1)/sdc/$(1)_func.sdc build/$(1)/sdc/$(1)_shift.sdc

build/$(1)/sdc/$(1)_%.sdc: build/$(1)/5_finish.odb $(call signoff_spef,$(1),ss) $(SDC_$(1)) $(VIEWS_$(1)) \
    $(PNR_COMMON) flow/common/mode_sdc.tcl flow/$(1)/setup.tcl
	mkdir -p build/$(1)/sdc
	$$(call pnr_run,$(1),PREVIOUS_DB=build/$(1)/5_finish.odb SPEF=$(call signoff_spef,$(1),ss) SDC_MODE=$$* SDC_OUT=$$@,sdc_$$*,mode_sdc)
endef

$(foreach block,cqe_slice cqe_top,$(eval $(call mode_sdc_block,$(block))))
