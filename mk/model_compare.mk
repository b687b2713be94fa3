# SLICE TIMING MODEL AGAINST THE ROUTED SLICE
# For each corner, one session reads the routed top over the slice's model
# and writes the slew at every slice input and clock pin and the load on
# every output, and a second times the routed slice, with the constraints of
# its views, at those slews and loads. scripts/model_compare.py then compares
# the model's setup and hold constraints and clock-to-output delays with the
# routed slice's and writes build/reports/model_compare_CORNER.txt. Both
# levels are read on sign-off's extraction of that corner, the one that the
# model was written from and that sign-off judges. Like the other checks it
# reads the layouts as they stand and fails on a missing input rather than
# build it.
#
# An optimistic error of at most 5 ps is allowed at every corner. The top's
# slimmest margin is its hold slack of +6.5 ps at FF (full_cqe_top), so an
# error within that bound leaves every path into or out of a slice with
# positive slack, wherever the top's worst path lies.
MODEL_COMPARE_OUT       ?= build/model_compare
MODEL_COMPARE_REPORTS   ?= build/reports
MODEL_COMPARE_VIEWS     ?= build/cqe_slice/views
MODEL_COMPARE_TOLERANCE ?= 5.0
MODEL_COMPARE_THREADS   ?= $(or $(THREADS),4)
MODEL_COMPARE_CORNERS   := ss tt ff

# The ECO revision: its slice's model against the ECO slice, within the same
# top, whose extraction is the ECO revision's.
MODEL_COMPARE_ECO_OUT   ?= build/model_compare/eco
MODEL_COMPARE_ECO_VIEWS ?= build/cqe_slice_eco/views

# model_compare_session: $(1) corner, $(2) part (top or slice), $(3) output folder, $(4) slice views,
# $(5) slice netlist, $(6) slice level, $(7) top level
model_compare_session = PART=$(2) CORNER=$(1) OUT=$(3)/$(1)_$(2).tsv \
  TOP_PINS=$(3)/$(1)_top.tsv MODEL_LIB=$(4)/cqe_slice_$(1).lib MODEL_LEF=$(4)/cqe_slice.lef \
  SLICE_NETLIST=$(5) SLICE_SPEF=$(call signoff_spef,$(6),$(1)) TOP_SPEF=$(call signoff_spef,$(7),$(1)) \
  $(PNR) -threads $(MODEL_COMPARE_THREADS) -no_splash -exit -log $(3)/$(1)_$(2).log \
  scripts/model_compare.tcl > /dev/null 2>&1 || { tail -3 $(3)/$(1)_$(2).log; exit 1; }

# model_compare_slice: $(1) corner, $(2) output folder, $(3) slice views, $(4) slice netlist, $(5) slice level,
# $(6) top level, $(7) report
define model_compare_slice
	@for file in build/cqe_top/5_finish.v $(4) $(3)/cqe_slice.lef $(3)/cqe_slice_$(1).lib \
	    $(call signoff_spef,$(5),$(1)) $(call signoff_spef,$(6),$(1)); do \
	  test -f $$$$file || { echo "MODEL_COMPARE $(1) FAIL: no $$$$file"; exit 1; }; done
	mkdir -p $(2) $(dir $(7))
	rm -f $(7) $(2)/$(1)_*.tsv
	$$(call model_compare_session,$(1),top,$(2),$(3),$(4),$(5),$(6))
	$$(call model_compare_session,$(1),slice,$(2),$(3),$(4),$(5),$(6))
	python3 scripts/model_compare.py --corner $(1) --lib $(3)/cqe_slice_$(1).lib \
	  --top $(2)/$(1)_top.tsv --slice $(2)/$(1)_slice.tsv \
	  --tolerance $(MODEL_COMPARE_TOLERANCE) --out $(7)
endef

# TOP TIMING MODEL AGAINST THE ROUTED TOP
# The top's model of each corner against the routed top, timed alone on
# sign-off's extraction over the slice's views of that corner, at the
# conditions that scripts/model_compare.py sets (the constraints' own and
# one with 40 ps slews and 20 fF loads), with the same tolerance. The ECO
# revision's top model is compared over the ECO slice's views.
MODEL_COMPARE_TOP_OUT       ?= build/model_compare/top
MODEL_COMPARE_TOP_VIEWS     ?= build/cqe_top/views
MODEL_COMPARE_TOP_ECO_OUT   ?= build/model_compare/top_eco
MODEL_COMPARE_TOP_ECO_VIEWS ?= build/cqe_top_eco/views

# model_compare_top: $(1) corner, $(2) output folder, $(3) top views, $(4) slice views, $(5) top level,
# $(6) report
define model_compare_top
	@for file in build/cqe_top/5_finish.v $(3)/cqe_top_$(1).lib $(4)/cqe_slice.lef $(4)/cqe_slice_$(1).lib \
	    $(call signoff_spef,$(5),$(1)); do \
	  test -f $$$$file || { echo "MODEL_COMPARE_TOP $(1) FAIL: no $$$$file"; exit 1; }; done
	mkdir -p $(2) $(dir $(6))
	rm -f $(6) $(2)/$(1)_*.tsv
	python3 scripts/model_compare.py --lib $(3)/cqe_top_$(1).lib --pins $(2)/$(1)_pins.tsv
	PART=routed_top CORNER=$(1) OUT=$(2)/$(1)_routed.tsv MODEL_PINS=$(2)/$(1)_pins.tsv SLICE_VIEWS=$(4) \
	  TOP_SPEF=$(call signoff_spef,$(5),$(1)) \
	  $(PNR) -threads $(MODEL_COMPARE_THREADS) -no_splash -exit -log $(2)/$(1)_routed.log \
	  scripts/model_compare.tcl > /dev/null 2>&1 || { tail -3 $(2)/$(1)_routed.log; exit 1; }
	python3 scripts/model_compare.py --corner $(1) --lib $(3)/cqe_top_$(1).lib --routed $(2)/$(1)_routed.tsv \
	  --tolerance $(MODEL_COMPARE_TOLERANCE) --out $(6)
endef

MODEL_COMPARE_SETS := slice eco top top_eco
model_compare_report_slice   = $(MODEL_COMPARE_REPORTS)/model_compare_$(1).txt
model_compare_report_eco     = $(MODEL_COMPARE_REPORTS)/model_compare_eco_$(1).txt
model_compare_report_top     = $(MODEL_COMPARE_REPORTS)/model_compare_top_$(1).txt
model_compare_report_top_eco = $(MODEL_COMPARE_REPORTS)/model_compare_top_eco_$(1).txt

.PHONY: model-compare model-compare-eco $(foreach set,slice eco top top_eco,model-compare-set-$(set)) \
  $(addprefix model-compare-,$(MODEL_COMPARE_CORNERS)) \
  $(foreach set,eco top top_eco,$(addprefix model-compare-$(set)-,$(MODEL_COMPARE_CORNERS)))

# Every corner runs, and the reports are then read back together, so that a
# corner that failed early shows as missing. model-compare judges the base
# revision's models and model-compare-eco the ECO revision's.
model-compare:
	status=0; for set in slice top; do $(MAKE) --no-print-directory model-compare-set-$$set || status=1; done; \
	exit $$status

model-compare-eco:
	status=0; for set in eco top_eco; do $(MAKE) --no-print-directory model-compare-set-$$set || status=1; done; \
	exit $$status

define model_compare_set
model-compare-set-$(1):
	status=0; for corner in $(MODEL_COMPARE_CORNERS); do \
	  $(MAKE) --no-print-directory model-compare-$(2)$$$$corner || status=1; done; \
	python3 scripts/model_compare.py --check \
	  $(foreach corner,$(MODEL_COMPARE_CORNERS),$(call model_compare_report_$(1),$(corner))) || status=1; \
	exit $$$$status
endef

$(eval $(call model_compare_set,slice,))
$(eval $(call model_compare_set,eco,eco-))
$(eval $(call model_compare_set,top,top-))
$(eval $(call model_compare_set,top_eco,top_eco-))

define model_compare_corner
model-compare-$(1):
$(call model_compare_slice,$(1),$(MODEL_COMPARE_OUT),$(MODEL_COMPARE_VIEWS),build/cqe_slice/5_finish.v,cqe_slice,cqe_top,$(call model_compare_report_slice,$(1)))

model-compare-eco-$(1):
$(call model_compare_slice,$(1),$(MODEL_COMPARE_ECO_OUT),$(MODEL_COMPARE_ECO_VIEWS),build/cqe_slice_eco/5_finish.v,cqe_slice_eco,cqe_top_eco,$(call model_compare_report_eco,$(1)))

model-compare-top-$(1):
$(call model_compare_top,$(1),$(MODEL_COMPARE_TOP_OUT),$(MODEL_COMPARE_TOP_VIEWS),build/cqe_slice/views,cqe_top,$(call model_compare_report_top,$(1)))

model-compare-top_eco-$(1):
$(call model_compare_top,$(1),$(MODEL_COMPARE_TOP_ECO_OUT),$(MODEL_COMPARE_TOP_ECO_VIEWS),build/cqe_slice_eco/views,cqe_top_eco,$(call model_compare_report_top_eco,$(1)))
endef

$(foreach corner,$(MODEL_COMPARE_CORNERS),$(eval $(call model_compare_corner,$(corner))))

# BAD MODEL
# tests/cases/model_compare_shifted_arcs moves every arc of the built SS
# model 30 ps to the optimistic side, with the abstract alongside, and the
# comparison at SS must then fail on its tolerance.
SHIFTED_CASE := build/model_compare_cases/shifted_arcs

.PHONY: case-model_compare_shifted_arcs
case-model_compare_shifted_arcs:
	test -f $(MODEL_COMPARE_VIEWS)/cqe_slice_ss.lib
	rm -rf $(SHIFTED_CASE)
	mkdir -p $(SHIFTED_CASE)/views
	cp $(MODEL_COMPARE_VIEWS)/cqe_slice.lef $(SHIFTED_CASE)/views/
	awk -f tests/cases/model_compare_shifted_arcs/shift.awk $(MODEL_COMPARE_VIEWS)/cqe_slice_ss.lib \
	  > $(SHIFTED_CASE)/views/cqe_slice_ss.lib
	@if $(MAKE) --no-print-directory model-compare-ss MODEL_COMPARE_VIEWS=$(SHIFTED_CASE)/views \
	    MODEL_COMPARE_OUT=$(SHIFTED_CASE) MODEL_COMPARE_REPORTS=$(SHIFTED_CASE) > $(SHIFTED_CASE)/check.log 2>&1; then \
	  echo "model_compare_shifted_arcs: the comparison passed a shifted model"; exit 1; fi
	@grep -E -m3 -f tests/cases/model_compare_shifted_arcs/expected $(SHIFTED_CASE)/check.log \
	  || { echo "model_compare_shifted_arcs: the comparison failed, but not as expected"; \
	       tail -20 $(SHIFTED_CASE)/check.log; exit 1; }
	@echo "model_compare_shifted_arcs: failed as expected"

# tests/cases/model_compare_top_shifted_arcs does the same to the top's SS
# model, with the slice's shift.awk, and the top's comparison at SS must fail.
TOP_SHIFTED_CASE := build/model_compare_cases/top_shifted_arcs

.PHONY: case-model_compare_top_shifted_arcs
case-model_compare_top_shifted_arcs:
	test -f $(MODEL_COMPARE_TOP_VIEWS)/cqe_top_ss.lib
	rm -rf $(TOP_SHIFTED_CASE)
	mkdir -p $(TOP_SHIFTED_CASE)/views
	awk -f tests/cases/model_compare_shifted_arcs/shift.awk $(MODEL_COMPARE_TOP_VIEWS)/cqe_top_ss.lib \
	  > $(TOP_SHIFTED_CASE)/views/cqe_top_ss.lib
	@if $(MAKE) --no-print-directory model-compare-top-ss MODEL_COMPARE_TOP_VIEWS=$(TOP_SHIFTED_CASE)/views \
	    MODEL_COMPARE_TOP_OUT=$(TOP_SHIFTED_CASE) MODEL_COMPARE_REPORTS=$(TOP_SHIFTED_CASE) \
	    > $(TOP_SHIFTED_CASE)/check.log 2>&1; then \
	  echo "model_compare_top_shifted_arcs: the comparison passed a shifted model"; exit 1; fi
	@grep -E -m3 -f tests/cases/model_compare_top_shifted_arcs/expected $(TOP_SHIFTED_CASE)/check.log \
	  || { echo "model_compare_top_shifted_arcs: the comparison failed, but not as expected"; \
	       tail -20 $(TOP_SHIFTED_CASE)/check.log; exit 1; }
	@echo "model_compare_top_shifted_arcs: failed as expected"
