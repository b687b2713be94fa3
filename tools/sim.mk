# GATE-LEVEL SIMULATION
# The scan shift and the reset check run the routed netlists in poppy, in four
# states, from X, with the kit's cell models and without specify blocks. The
# netlists are not prerequisites, so that a check never starts a layout run.
POPPY         ?= poppy
SIM_THREADS   ?= $(or $(THREADS),4)
POPPY_OPTIONS := -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_PYTHON    ?= python3
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

GLS_NETLIST_cqe_slice ?= build/cqe_slice/5_finish.v
GLS_NETLIST_cqe_top   ?= build/cqe_top/5_finish.v
GLS_BLOCKS_cqe_slice  :=
GLS_BLOCKS_cqe_top    := build/cqe_slice/5_finish.v
GLS_MODELS            := $(sort $(wildcard tb/sram/*.sv))

SCAN_OUT_cqe_slice    ?= build/cqe_slice/scan_shift
SCAN_OUT_cqe_top      ?= build/cqe_top/scan_shift
XCHECK_OUT_cqe_slice  ?= build/cqe_slice/xcheck
XCHECK_OUT_cqe_top    ?= build/cqe_top/xcheck

# Run poppy with a log and show its end. A run passes on exit 0 with the
# bench's closing line.
# $(1): log, $(2): sources, $(3): top, $(4): closing line
define poppy_run
	status=0; /usr/bin/time -f "simulation: %e s" $(POPPY) sim $(2) --top $(3) $(POPPY_OPTIONS) > $(1) 2>&1 || status=$$?; \
	tail -25 $(1); test $$status -eq 0 && grep -q "^$(4)$$" $(1)
endef

define gls_level
.PHONY: scan-shift-$(1) xcheck-$(1)

scan-shift-$(1):
	@for netlist in $$(GLS_NETLIST_$(1)) $$(GLS_BLOCKS_$(1)); do \
	  test -f $$$$netlist || { echo "$$$$netlist is missing: route the level first"; exit 1; }; done
	mkdir -p $$(SCAN_OUT_$(1))
	$$(SIM_PYTHON) scripts/scan_shift/chains.py --netlist $$(GLS_NETLIST_$(1)) $$(addprefix --block ,$$(GLS_BLOCKS_$(1))) \
	  $$(addprefix --model ,$$(GLS_MODELS)) --out $$(SCAN_OUT_$(1))
	$$(SIM_PYTHON) scripts/scan_shift/netlist.py $$(addprefix --netlist ,$$(GLS_NETLIST_$(1)) $$(GLS_BLOCKS_$(1))) \
	  $$(addprefix --model ,$$(GLS_MODELS)) --out $$(SCAN_OUT_$(1))
	$$(call poppy_run,$$(SCAN_OUT_$(1))/simulation.log,-f $$(SCAN_OUT_$(1))/netlist.f $$(SCAN_OUT_$(1))/scan_chains.sv \
	  $$(SCAN_OUT_$(1))/scan_harness.sv scripts/scan_shift/scan_shift_tb.sv,scan_shift_tb,SCAN SHIFT PASS)

xcheck-$(1):
	@for netlist in $$(GLS_NETLIST_$(1)) $$(GLS_BLOCKS_$(1)); do \
	  test -f $$$$netlist || { echo "$$$$netlist is missing: route the level first"; exit 1; }; done
	mkdir -p $$(XCHECK_OUT_$(1))
	$$(SIM_PYTHON) scripts/xcheck/harness.py --netlist $$(GLS_NETLIST_$(1)) --out $$(XCHECK_OUT_$(1))
	$$(SIM_PYTHON) scripts/scan_shift/netlist.py $$(addprefix --netlist ,$$(GLS_NETLIST_$(1)) $$(GLS_BLOCKS_$(1))) \
	  $$(addprefix --model ,$$(GLS_MODELS)) --out $$(XCHECK_OUT_$(1))
	$$(call poppy_run,$$(XCHECK_OUT_$(1))/simulation.log,-f $$(XCHECK_OUT_$(1))/netlist.f $$(XCHECK_OUT_$(1))/xcheck_ports.sv \
	  $$(XCHECK_OUT_$(1))/xcheck_harness.sv scripts/xcheck/xcheck_tb.sv,xcheck_tb,RESET CHECK PASS)
endef

$(foreach level,cqe_slice cqe_top,$(eval $(call gls_level,$(level))))

.PHONY: scan-shift xcheck
scan-shift: scan-shift-cqe_slice scan-shift-cqe_top
xcheck: xcheck-cqe_slice xcheck-cqe_top

# BAD INPUTS
# Each case under tests/cases/scan_* and tests/cases/xcheck_* rewires one pin
# of a copy of the routed slice (rewire.args). Its check must fail, with a
# line that matches the case's expected file.
GLS_CASE_OUT := build/cqe_slice/cases
SCAN_CASES   := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/scan_*/rewire.args))))
XCHECK_CASES := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/xcheck_*/rewire.args))))

# $(1): case, $(2): check
define gls_case
.PHONY: case-$(1)
case-$(1):
	rm -rf $(GLS_CASE_OUT)/$(1)
	mkdir -p $(GLS_CASE_OUT)/$(1)
	$$(SIM_PYTHON) scripts/scan_shift/rewire.py --netlist $$(GLS_NETLIST_cqe_slice) --output $(GLS_CASE_OUT)/$(1)/cqe_slice.v \
	  $$$$(cat tests/cases/$(1)/rewire.args)
	@if $$(MAKE) --no-print-directory $(2)-cqe_slice GLS_NETLIST_cqe_slice=$(GLS_CASE_OUT)/$(1)/cqe_slice.v \
	    SCAN_OUT_cqe_slice=$(GLS_CASE_OUT)/$(1) XCHECK_OUT_cqe_slice=$(GLS_CASE_OUT)/$(1) > $(GLS_CASE_OUT)/$(1)/check.log 2>&1; then \
	  echo "$(1): the check passed a bad netlist"; exit 1; fi
	@grep -E -m3 -f tests/cases/$(1)/expected $(GLS_CASE_OUT)/$(1)/check.log \
	  || { echo "$(1): the check failed, but not as expected"; tail -20 $(GLS_CASE_OUT)/$(1)/check.log; exit 1; }
	@echo "$(1): failed as expected"
endef

$(foreach case,$(SCAN_CASES),$(eval $(call gls_case,$(case),scan-shift)))
$(foreach case,$(XCHECK_CASES),$(eval $(call gls_case,$(case),xcheck)))

.PHONY: scan-shift-cases xcheck-cases
scan-shift-cases: $(addprefix case-,$(SCAN_CASES))
xcheck-cases: $(addprefix case-,$(XCHECK_CASES))

# SLICE BENCH ON MUTATED RTL
# Each case under tests/cases/slice_bench_* is a mutant of the slice that only
# the slice's own bench can see. Its patch goes onto a copy of rtl/ and tb/,
# and the bench run named in its run file must fail with a line that matches
# its expected file. The same run on an unpatched copy must pass.
SLICE_BENCH_CASES := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/slice_bench_*/mutant.patch))))
SLICE_BENCH_FILES  = $(shell $(SIM_PYTHON) -c 'import json; d = json.load(open("designs/cqe_slice.json")); \
                       print(" ".join(d["files"] + d["bench"]["files"]))')
SLICE_BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1): case, $(2): copy (clean or mutant), written to $(2).log beside it
define slice_bench_run
(cd $(GLS_CASE_OUT)/$(1)/$(2) && $(POPPY) sim -nospecify --threads 1 --timescale 1ns/1ps $(SLICE_BENCH_CELLS) \
  $(SLICE_BENCH_FILES) --top cqe_slice_tb $$$$(cat $(CURDIR)/tests/cases/$(1)/run) +period_ns=1 > ../$(2).log 2>&1)
endef

define slice_bench_case
.PHONY: case-$(1)
case-$(1):
	rm -rf $(GLS_CASE_OUT)/$(1)
	mkdir -p $(GLS_CASE_OUT)/$(1)/clean $(GLS_CASE_OUT)/$(1)/mutant
	cp -r rtl tb $(GLS_CASE_OUT)/$(1)/clean/
	cp -r rtl tb $(GLS_CASE_OUT)/$(1)/mutant/
	patch --quiet --no-backup-if-mismatch -d $(GLS_CASE_OUT)/$(1)/mutant -p1 < tests/cases/$(1)/mutant.patch
	@$(call slice_bench_run,$(1),clean) && grep -q "^BENCH PASS$$$$" $(GLS_CASE_OUT)/$(1)/clean.log \
	  || { echo "$(1): the bench fails on the unpatched RTL"; tail -20 $(GLS_CASE_OUT)/$(1)/clean.log; exit 1; }
	@if $(call slice_bench_run,$(1),mutant) && grep -q "^BENCH PASS$$$$" $(GLS_CASE_OUT)/$(1)/mutant.log; then \
	  echo "$(1): the bench passed the mutant"; exit 1; fi
	@grep -m3 -f tests/cases/$(1)/expected $(GLS_CASE_OUT)/$(1)/mutant.log \
	  || { echo "$(1): the bench failed, but not as expected"; tail -20 $(GLS_CASE_OUT)/$(1)/mutant.log; exit 1; }
	@echo "$(1): failed as expected"
endef

$(foreach case,$(SLICE_BENCH_CASES),$(eval $(call slice_bench_case,$(case))))

.PHONY: slice-bench-cases
slice-bench-cases: $(addprefix case-,$(SLICE_BENCH_CASES))
