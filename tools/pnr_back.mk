# CLOCK TREE, ROUTING AND FINISH WITH LAYPNR, GDS WITH KLAYOUT
# Each stage reads the previous stage's database and writes build/BLOCK/N_STAGE.odb and .def;
# pnr_run, SDC_* and VIEWS_* come from pnr.mk.

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
ASAP7_DIR  ?= $(FLOW_HOME)/platforms/asap7

PNR_BACK_COMMON := tools/pnr.mk tools/pnr_back.mk flow/common/platform.tcl flow/common/settings.tcl flow/common/load.tcl \
  flow/common/summary.tcl

# LAYPNR'S OWN OPTIONS
# The tree builder spends skew on data paths unless -max_skew bounds it, and
# hold repair pads every end near its margin unless told to pad only those
# that miss it, which cost the slice about 700 more buffers for a few ps.
# Setup repair may also rebuild cones of logic across the units' boundaries
# (cells named remap*), which leaves the ECO stage no cell of synthesis at a
# port to find: in the slice of 101 x 183 um it rebuilt the merge request's
# gate and gave the copy the bank arbiter's readers. It only sizes and buffers.
CTS_OPTIONS           ?= -max_skew 20
HOLD_REPAIR_OPTIONS   ?= -hold_missed_only
SETUP_REPAIR_OPTIONS  ?= -skip_remap
export CTS_OPTIONS HOLD_REPAIR_OPTIONS SETUP_REPAIR_OPTIONS

# GDS INPUTS
# The kit's cells in every threshold voltage; the SRAMs have no layout and stay black boxes.
GDS_CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS     := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_SRAMS_cqe_slice := fakeram_256x128 fakeram_256x64
GDS_SRAMS_cqe_top   := fakeram7_256x32
GDS_LEFS_cqe_slice  := $(foreach sram,$(GDS_SRAMS_cqe_slice),$(ASAP7_DIR)/lef/$(sram).lef)
GDS_LEFS_cqe_top    := $(foreach sram,$(GDS_SRAMS_cqe_top),$(ASAP7_DIR)/lef/$(sram).lef) build/cqe_slice/views/cqe_slice.lef
GDS_BLOCKS_cqe_slice :=
GDS_BLOCKS_cqe_top   := build/cqe_slice/5_finish.gds
GDS_EMPTY_cqe_slice  := $(GDS_SRAMS_cqe_slice)
GDS_EMPTY_cqe_top    := $(GDS_SRAMS_cqe_top) $(GDS_SRAMS_cqe_slice)

define pnr_back_block
.PHONY: cts-$(1) route-$(1) finish-$(1) gds-$(1)

cts-$(1): build/$(1)/3_cts.odb
route-$(1): build/$(1)/4_route.odb
finish-$(1): build/$(1)/5_finish.odb
gds-$(1): build/$(1)/5_finish.gds

build/$(1)/3_cts.odb build/$(1)/3_cts.def &: build/$(1)/2_place.odb $(SDC_$(1)) $(VIEWS_$(1)) $(PNR_BACK_COMMON) \
    flow/common/cts.tcl flow/common/clock_pins.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl
	$$(call pnr_run,$(1),PREVIOUS_DB=build/$(1)/2_place.odb OUTPUT=build/$(1)/3_cts,3_cts,cts)

build/$(1)/4_route.odb build/$(1)/4_route.def &: build/$(1)/3_cts.odb $(SDC_$(1)) $(VIEWS_$(1)) $(PNR_BACK_COMMON) \
    flow/common/route.tcl flow/$(1)/setup.tcl
	$$(call pnr_run,$(1),PREVIOUS_DB=build/$(1)/3_cts.odb OUTPUT=build/$(1)/4_route,4_route,route)

build/$(1)/5_finish.odb build/$(1)/5_finish.def build/$(1)/5_finish.v build/$(1)/5_finish.spef &: \
    build/$(1)/4_route.odb $(SDC_$(1)) $(VIEWS_$(1)) $(PNR_BACK_COMMON) flow/common/finish.tcl flow/$(1)/setup.tcl
	$$(call pnr_run,$(1),PREVIOUS_DB=build/$(1)/4_route.odb OUTPUT=build/$(1)/5_finish,5_finish,finish)

build/$(1)/5_finish.gds: build/$(1)/5_finish.def scripts/stream_gds.py $(GDS_LEFS_$(1)) $(GDS_BLOCKS_$(1))
	$(GDS_PYTHON) scripts/stream_gds.py --def build/$(1)/5_finish.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$(GDS_CELL_LEFS) $(GDS_LEFS_$(1))) \
	  $$(addprefix --gds ,$(GDS_CELLS)) $$(addprefix --block ,$(GDS_BLOCKS_$(1))) \
	  $$(addprefix --allow-empty ,$(GDS_EMPTY_$(1))) \
	  --out $$@ > build/$(1)/logs/gds.log 2>&1 || (cat build/$(1)/logs/gds.log; exit 1)
endef

$(foreach block,cqe_slice cqe_top,$(eval $(call pnr_back_block,$(block))))

# SLICE LAYOUT FOR THE TOP
build/cqe_slice/views/cqe_slice.gds: build/cqe_slice/5_finish.gds
	mkdir -p build/cqe_slice/views
	cp build/cqe_slice/5_finish.gds $@
