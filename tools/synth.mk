# TOOLS
GATESYN       ?= gatesyn
EQCHECK       ?= eqcheck
SYNTH_THREADS ?= $(or $(THREADS),4)
SYNTH_EFFORT  ?= high
SYNTH_VTS     ?= RVT LVT
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

# ASAP7 VIEWS, READ WHERE THE KIT LIES
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef
ASAP7_SS_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                   SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_SS_GROUPS))))
SYNTH_CELL_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(foreach tag,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
synth_libs = $(SYNTH_CELL_LIBS) $(foreach macro,$(SYNTH_MACROS_$(1)),$(ASAP7_LIB_DIR)/$(macro).lib)
synth_lefs = $(SYNTH_CELL_LEFS) $(foreach macro,$(SYNTH_MACROS_$(1)),$(ASAP7_LEF_DIR)/$(macro).lef)

COMMON_RTL := rtl/common/cqe_pkg.sv $(filter-out rtl/common/cqe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL  := $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))

# The slice is synthesized alone. The top reads only the slice's own module
# file and keeps it as a black box, whose views come from the slice's layout.
SYNTH_SOURCES_cqe_slice    := $(COMMON_RTL) $(SLICE_RTL)
SYNTH_SOURCES_cqe_top      := $(COMMON_RTL) $(TOP_RTL) rtl/slice/cqe_slice.sv
SYNTH_BLACKBOXES_cqe_slice :=
SYNTH_BLACKBOXES_cqe_top   := cqe_slice
SYNTH_MACROS_cqe_slice     := fakeram_256x128 fakeram_256x64
SYNTH_MACROS_cqe_top       := fakeram7_256x32
SYNTH_SDC_cqe_slice        := constraints/cqe_slice.sdc
SYNTH_SDC_cqe_top          := constraints/cqe_top.sdc

# Every module of a level's own folder but its top is a unit that is counted apart.
synth_units = $(filter-out $(1),$(basename $(notdir $(2))))

# SYNTHESIS
# build/LEVEL/synth/ gets the netlist LEVEL.v and its reports (tools/README.rst).
define synth_level
.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: $$(SYNTH_SOURCES_$(1)) $$(SYNTH_SDC_$(1)) tools/synth.tcl tools/synth.mk
	mkdir -p build/$(1)/synth
	SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$$(SYNTH_SOURCES_$(1))" \
	SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_UNITS="$$(call synth_units,$(1),$(2))" \
	SYNTH_SDC=$$(SYNTH_SDC_$(1)) \
	SYNTH_LIBS="$$(call synth_libs,$(1))" \
	SYNTH_LEFS="$$(call synth_lefs,$(1))" \
	SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_OUT=build/$(1)/synth \
	$$(GATESYN) tools/synth.tcl > build/$(1)/synth/synth.log 2>&1 \
	  || (tail -30 build/$(1)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' build/$(1)/synth/synth.log
	cat build/$(1)/synth/units.txt build/$(1)/synth/vt_share.txt
endef

$(eval $(call synth_level,cqe_slice,$(SLICE_RTL)))
$(eval $(call synth_level,cqe_top,$(TOP_RTL)))

# EQUIVALENCE OF A SLICE NETLIST WITH ITS RTL
# The scan outputs, tied low in the RTL and driven by the chains after layout,
# are taken off both sides, and scan_en is held low. eqcheck refuses inputs in
# its working folder and paths through links, so each job runs in the real
# build folder with its inputs one folder below.
# An x of the RTL, such as a read past the end of a vector, has no one value
# in hardware, so any value of the netlist passes there (golden_x: dont_care);
# the reference's warnings, shown before each run, name these places.
# eqcheck-cqe_slice proves the synthesized netlist with synthesis's hints;
# eqcheck-cqe_slice-layout proves EQ_NETLIST, such as the placed netlist with
# its chains stitched, without them.
EQ_NETLIST ?= build/cqe_slice/layout/cqe_slice.v
comma := ,
eq_libs = $(subst $(eval) ,$(comma) ,$(foreach lib,$(call synth_libs,cqe_slice),'$(lib)'))

define eqcheck_slice
.PHONY: $(1)
$(1): $(2) tools/eqcheck/$(3).yaml tools/eqcheck/remove_port.tcl tools/eqcheck/remove_spare_flops.tcl
	rm -rf build/cqe_slice/$(3)
	mkdir -p build/cqe_slice/$(3)/in
	$$(GATESYN) ref --top cqe_slice --remove-port scan_out \
	  $$(addprefix --lib ,$$(call synth_libs,cqe_slice)) \
	  --findings build/cqe_slice/$(3)/in/ref.findings \
	  -o build/cqe_slice/$(3)/in/ref.v $$(SYNTH_SOURCES_cqe_slice) > build/cqe_slice/$(3)/ref.log 2>&1
	grep -E '^(Warning|Error)' build/cqe_slice/$(3)/ref.log || true
	tclsh tools/eqcheck/remove_port.tcl scan_out $(2) build/cqe_slice/$(3)/in/port.v
	tclsh tools/eqcheck/remove_spare_flops.tcl eco_spare_ build/cqe_slice/$(3)/in/port.v build/cqe_slice/$(3)/in/net.v
	rm build/cqe_slice/$(3)/in/port.v
	$(4)
	sed -e "s|@LIBS@|$$(eq_libs)|" tools/eqcheck/$(3).yaml > build/cqe_slice/$(3)/job.yaml
	cd build/cqe_slice/$(3) && cd "$$$$(pwd -P)" && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -20 eqcheck.log; exit $$$$status
endef

$(eval $(call eqcheck_slice,eqcheck-cqe_slice,build/cqe_slice/synth/cqe_slice.v,slice_synth,cp -r build/cqe_slice/synth/hints build/cqe_slice/slice_synth/in/hints))
$(eval $(call eqcheck_slice,eqcheck-cqe_slice-layout,$(EQ_NETLIST),slice_layout,))

# EQUIVALENCE OF THE PLACED SLICE WITH ITS SYNTHESIZED NETLIST
# Register by register: layout swaps flops for scan flops, stitches the
# chains and adds buffers and taps, and keeps every register's name. With
# eqcheck-cqe_slice, which proves the synthesized netlist equal to the RTL,
# this proves the placed slice equal to the RTL. The chains give registers
# readers that the synthesized netlist lacks, so the control rule is off;
# the slice has a single clock. The boxes are those of eqcheck-cqe_slice.
.PHONY: eqcheck-cqe_slice-placed
eqcheck-cqe_slice-placed: eqcheck-cqe_slice $(EQ_NETLIST) tools/eqcheck/slice_placed.yaml tools/eqcheck/remove_port.tcl \
    tools/eqcheck/remove_spare_flops.tcl
	rm -rf build/cqe_slice/slice_placed
	mkdir -p build/cqe_slice/slice_placed/in
	cp build/cqe_slice/slice_synth/in/ref.v.boxes build/cqe_slice/slice_placed/in/
	tclsh tools/eqcheck/remove_port.tcl scan_out build/cqe_slice/synth/cqe_slice.v build/cqe_slice/slice_placed/in/golden.v
	tclsh tools/eqcheck/remove_port.tcl scan_out $(EQ_NETLIST) build/cqe_slice/slice_placed/in/port.v
	tclsh tools/eqcheck/remove_spare_flops.tcl eco_spare_ build/cqe_slice/slice_placed/in/port.v \
	  build/cqe_slice/slice_placed/in/net.v
	rm build/cqe_slice/slice_placed/in/port.v
	sed -e "s|@LIBS@|$(eq_libs)|" tools/eqcheck/slice_placed.yaml > build/cqe_slice/slice_placed/job.yaml
	cd build/cqe_slice/slice_placed && cd "$$(pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
