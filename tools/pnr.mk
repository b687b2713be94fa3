# PLACE AND ROUTE WITH LAYPNR
# Each stage reads the previous stage's database and writes build/BLOCK/N_STAGE.odb and .def.

PNR          ?= laypnr
PNR_THREADS  ?= $(or $(THREADS),4)
PICTURE_TOOL ?= openroad
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

PNR_COMMON := flow/common/platform.tcl flow/common/load.tcl flow/common/scan.tcl

NETLIST_cqe_slice ?= build/cqe_slice/synth/cqe_slice.v
NETLIST_cqe_top   ?= build/cqe_top/synth/cqe_top.v
SDC_cqe_slice     ?= constraints/cqe_slice.sdc
SDC_cqe_top       ?= constraints/cqe_top.sdc
VIEWS_cqe_slice   :=
VIEWS_cqe_top     := build/cqe_slice/views/cqe_slice.lef build/cqe_slice/views/cqe_slice_ss.lib

pnr_run = mkdir -p build/$(1)/logs build/$(1)/reports && \
  BLOCK=$(1) SDC=$(SDC_$(1)) REPORTS=build/$(1)/reports $(2) \
  $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log build/$(1)/logs/$(3).log flow/common/$(4).tcl

define pnr_block
.PHONY: floorplan-$(1) place-$(1) pictures-$(1) check-floorplan-$(1)

floorplan-$(1): build/$(1)/1_floorplan.odb
place-$(1): build/$(1)/2_place.odb
pictures-$(1): build/$(1)/pictures/2_place.png

build/$(1)/1_floorplan.odb build/$(1)/1_floorplan.def &: $(NETLIST_$(1)) $(SDC_$(1)) $(VIEWS_$(1)) $(PNR_COMMON) \
    flow/common/floorplan.tcl flow/common/taps.tcl flow/common/scan_swap.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl
	$$(call pnr_run,$(1),NETLIST=$(NETLIST_$(1)) OUTPUT=build/$(1)/1_floorplan,1_floorplan,floorplan)

build/$(1)/2_place.odb build/$(1)/2_place.def &: build/$(1)/1_floorplan.odb $(SDC_$(1)) $(VIEWS_$(1)) $(PNR_COMMON) \
    flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/congestion.tcl flow/$(1)/setup.tcl
	$$(call pnr_run,$(1),PREVIOUS_DB=build/$(1)/1_floorplan.odb OUTPUT=build/$(1)/2_place,2_place,place)

build/$(1)/pictures/2_place.png: build/$(1)/2_place.def flow/common/picture.tcl $(PNR_COMMON) flow/$(1)/setup.tcl
	mkdir -p build/$(1)/pictures
	BLOCK=$(1) SDC=$(SDC_$(1)) DEF=build/$(1)/2_place.def PICTURES=build/$(1)/pictures QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -gui -threads $(PNR_THREADS) -no_splash flow/common/picture.tcl \
	  > build/$(1)/logs/pictures.log 2>&1

check-floorplan-$(1): build/$(1)/2_place.def $(VIEWS_$(1))
	python3 scripts/check_floorplan.py --block $(1) --def build/$(1)/2_place.def $(addprefix --lef ,$(filter %.lef,$(VIEWS_$(1))))
endef

$(foreach block,cqe_slice cqe_top,$(eval $(call pnr_block,$(block))))

# SLICE VIEWS FOR THE TOP
build/cqe_slice/views/cqe_slice.lef build/cqe_slice/views/cqe_slice_ss.lib &: build/cqe_slice/2_place.odb \
    $(SDC_cqe_slice) $(PNR_COMMON) flow/common/views.tcl flow/cqe_slice/setup.tcl
	mkdir -p build/cqe_slice/views
	$(call pnr_run,cqe_slice,PREVIOUS_DB=build/cqe_slice/2_place.odb VIEWS=build/cqe_slice/views,views,views)
