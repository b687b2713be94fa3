# SLICE TIMING MODEL AGAINST THE ROUTED SLICE
# For each corner, one session reads the routed top over the slice's model
# and writes the slew at every slice input and clock pin and the load on
# every output, and a second times the routed slice, with the constraints of
# its views, at those slews and loads. scripts/model_compare.py then compares
# the model's setup and hold constraints and clock-to-output delays with the
# routed slice's and writes build/reports/model_compare_CORNER.txt. Like the
# other checks it reads the layouts as they stand and fails on a missing
# input rather than build it.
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

# The flow extracts one set of parasitics for every corner; a corner's own
# file may be given as MODEL_COMPARE_SLICE_SPEF_CORNER.
$(foreach corner,$(MODEL_COMPARE_CORNERS),$(eval MODEL_COMPARE_SLICE_SPEF_$(corner) ?= build/cqe_slice/5_finish.spef))

MODEL_COMPARE_INPUTS := build/cqe_top/5_finish.v build/cqe_top/5_finish.spef build/cqe_slice/5_finish.v \
  $(MODEL_COMPARE_VIEWS)/cqe_slice.lef

# model_compare_session: $(1) corner, $(2) part (top or slice)
model_compare_session = PART=$(2) CORNER=$(1) OUT=$(MODEL_COMPARE_OUT)/$(1)_$(2).tsv \
  TOP_PINS=$(MODEL_COMPARE_OUT)/$(1)_top.tsv MODEL_LIB=$(MODEL_COMPARE_VIEWS)/cqe_slice_$(1).lib \
  MODEL_LEF=$(MODEL_COMPARE_VIEWS)/cqe_slice.lef SLICE_SPEF=$(MODEL_COMPARE_SLICE_SPEF_$(1)) \
  $(PNR) -threads $(MODEL_COMPARE_THREADS) -no_splash -exit -log $(MODEL_COMPARE_OUT)/$(1)_$(2).log \
  scripts/model_compare.tcl > /dev/null 2>&1 || { tail -3 $(MODEL_COMPARE_OUT)/$(1)_$(2).log; exit 1; }

.PHONY: model-compare $(addprefix model-compare-,$(MODEL_COMPARE_CORNERS))

# Every corner runs, and the reports are then read back together, so that a
# corner that failed early shows as missing.
model-compare:
	status=0; for corner in $(MODEL_COMPARE_CORNERS); do \
	  $(MAKE) --no-print-directory model-compare-$$corner || status=1; done; \
	python3 scripts/model_compare.py --check \
	  $(foreach corner,$(MODEL_COMPARE_CORNERS),$(MODEL_COMPARE_REPORTS)/model_compare_$(corner).txt) || status=1; \
	exit $$status

define model_compare_corner
model-compare-$(1):
	@for file in $(MODEL_COMPARE_INPUTS) $(MODEL_COMPARE_VIEWS)/cqe_slice_$(1).lib $(MODEL_COMPARE_SLICE_SPEF_$(1)); do \
	  test -f $$$$file || { echo "MODEL_COMPARE $(1) FAIL: no $$$$file"; exit 1; }; done
	mkdir -p $(MODEL_COMPARE_OUT) $(MODEL_COMPARE_REPORTS)
	rm -f $(MODEL_COMPARE_REPORTS)/model_compare_$(1).txt $(MODEL_COMPARE_OUT)/$(1)_*.tsv
	$$(call model_compare_session,$(1),top)
	$$(call model_compare_session,$(1),slice)
	python3 scripts/model_compare.py --corner $(1) --lib $(MODEL_COMPARE_VIEWS)/cqe_slice_$(1).lib \
	  --top $(MODEL_COMPARE_OUT)/$(1)_top.tsv --slice $(MODEL_COMPARE_OUT)/$(1)_slice.tsv \
	  --tolerance $(MODEL_COMPARE_TOLERANCE) --out $(MODEL_COMPARE_REPORTS)/model_compare_$(1).txt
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
