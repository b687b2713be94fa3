# ASSERTIONS ON CHANGED COPIES
# The RTL's assertions run in every bench run. The targets below run the
# bench through the sign-off command on a copy of the sources under
# build/cases/NAME/src, never on rtl/ itself. A copy of the base revision
# takes rtl/ and tb/, one of the ECO revision the patched sources of
# make eco-sources.
CASE_OUT := build/cases

CASE_SOURCES_base = rtl tb
CASE_SOURCES_eco  = $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
CASE_DESIGN_base  := design.json
CASE_DESIGN_eco   := designs/cqe_slice.json
CASE_CONFIG_base  := signoff/cqe_top.toml
CASE_CONFIG_eco   := signoff/cqe_slice_eco.toml

# case_copy: $(1) name, $(2) revision
define case_copy
	rm -rf $(CASE_OUT)/$(1)
	mkdir -p $(CASE_OUT)/$(1)/src
	cp -r $(CASE_SOURCES_$(2)) $(CASE_OUT)/$(1)/src/
endef

# case_bench: $(1) name, $(2) revision; the sign-off command's summary goes to check.log
case_bench = python3 scripts/eco_design.py --design $(CASE_DESIGN_$(2)) --source $(CASE_OUT)/$(1)/src \
	  --runs /dev/null --out $(CASE_OUT)/$(1)/design.json && \
	sed -e 's|^design = .*|design = "$(CASE_OUT)/$(1)/design.json"|' $(CASE_CONFIG_$(2)) > $(CASE_OUT)/$(1)/$(1).toml && \
	$(SIGNOFF) run $(CASE_OUT)/$(1)/$(1).toml --only design,bench -j $(THREADS) --out $(CASE_OUT)/$(1)/signoff \
	  > $(CASE_OUT)/$(1)/check.log 2>&1

# BAD COPIES
# Each case under tests/cases/assert_* changes its copy with mutation.patch,
# after the ECO's patches where its revision file says eco. The bench must
# fail, with a line that matches the case's expected file.
ASSERT_CASES := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/assert_*/mutation.patch))))

define assert_case
.PHONY: case-$(1)
case-$(1): $(if $(filter eco,$(2)),eco-sources)
	$$(call case_copy,$(1),$(2))
	patch --quiet --no-backup-if-mismatch -d $(CASE_OUT)/$(1)/src -p1 < tests/cases/$(1)/mutation.patch
	@if $$(call case_bench,$(1),$(2)); then echo "$(1): the bench passed a bad copy"; exit 1; fi
	@grep -E -m3 -f tests/cases/$(1)/expected $(CASE_OUT)/$(1)/check.log \
	  || { echo "$(1): the bench failed, but not as expected"; tail -20 $(CASE_OUT)/$(1)/check.log; exit 1; }
	@echo "$(1): failed as expected"
endef

$(foreach case,$(ASSERT_CASES),$(eval $(call assert_case,$(case),$(shell cat tests/cases/$(case)/revision))))

.PHONY: assert-cases
assert-cases: $(addprefix case-,$(ASSERT_CASES))

# HEAD TO FIRST BEAT, MEASURED
# The assertion stops a run at the first dispatch over the bound. To see
# every latency, the copy's bound is raised to the counter's ceiling of 31,
# and each run's worst is the last line that the assertion block printed.
# REVISION=eco measures the ECO revision.
REVISION ?= base

.PHONY: head-latency
head-latency: $(if $(filter eco,$(REVISION)),eco-sources)
	$(call case_copy,head_latency_$(REVISION),$(REVISION))
	sed -i -e 's/localparam int HEAD_BOUND = 12;/localparam int HEAD_BOUND = 31;/' \
	  $(CASE_OUT)/head_latency_$(REVISION)/src/rtl/top/cqe_top.sv
	grep -q 'HEAD_BOUND = 31;' $(CASE_OUT)/head_latency_$(REVISION)/src/rtl/top/cqe_top.sv
	$(call case_bench,head_latency_$(REVISION),$(REVISION)) || { tail -20 $(CASE_OUT)/head_latency_$(REVISION)/check.log; exit 1; }
	@for log in $(CASE_OUT)/head_latency_$(REVISION)/signoff/bench/run.*.log; do \
	  run=$${log##*/run.}; \
	  worst=$$(grep -o 'head to first beat [0-9]* cycles' $$log | tail -1 | grep -o '[0-9][0-9]*'); \
	  printf '%-28s worst %s\n' "$${run%.log}" "$${worst:-none}"; done
