# ASSERTIONS ON CHANGED COPIES
# The RTL's assertions run in every bench run and stop it at a miss. The
# targets below run the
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
# The ECO revision's top, for the bound that only the top's bench measures
CASE_SOURCES_top_eco = $(CASE_SOURCES_eco)
CASE_DESIGN_top_eco  := design.json
CASE_CONFIG_top_eco  := signoff/cqe_top_eco.toml

# case_copy: $(1) name, $(2) revision
define case_copy
	rm -rf $(CASE_OUT)/$(1)
	mkdir -p $(CASE_OUT)/$(1)/src
	cp -r $(CASE_SOURCES_$(2)) $(CASE_OUT)/$(1)/src/
endef

# case_runs: $(1) name, $(2) runs that replace the design's, split at |, or empty; $(3) plusargs added to every run
case_runs = python3 -c 'import json, sys; path, runs, extra = sys.argv[1:]; \
	  design = json.load(open(path)); \
	  design["bench"]["plusargs"] = [" ".join((run + " " + extra).split()) for run in (runs.split("|") if runs else design["bench"]["plusargs"])]; \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(CASE_OUT)/$(1)/design.json "$(2)" "$(3)"

# case_bench: $(1) name, $(2) revision, $(3) and $(4) as $(2) and $(3) of case_runs;
# the sign-off command's summary goes to check.log
case_bench = python3 scripts/eco_design.py --design $(CASE_DESIGN_$(2)) --source $(CASE_OUT)/$(1)/src \
	  --runs /dev/null --out $(CASE_OUT)/$(1)/design.json && \
	$(call case_runs,$(1),$(3),$(4)) && \
	sed -e 's|^design = .*|design = "$(CASE_OUT)/$(1)/design.json"|' $(CASE_CONFIG_$(2)) > $(CASE_OUT)/$(1)/$(1).toml && \
	$(SIGNOFF) run $(CASE_OUT)/$(1)/$(1).toml --only design,bench -j $(THREADS) --out $(CASE_OUT)/$(1)/signoff \
	  > $(CASE_OUT)/$(1)/check.log 2>&1

# BAD COPIES
# Each case under tests/cases/assert_* changes its copy with mutation.patch,
# after the ECO's patches where its revision file says eco, and adds the
# plusargs of its optional plusargs file to every run. The bench must fail,
# with a line that matches the case's expected file.
ASSERT_CASES := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/assert_*/mutation.patch))))

define assert_case
.PHONY: case-$(1)
case-$(1): $(if $(filter eco,$(2)),eco-sources)
	$$(call case_copy,$(1),$(2))
	patch --quiet --no-backup-if-mismatch -d $(CASE_OUT)/$(1)/src -p1 < tests/cases/$(1)/mutation.patch
	@if $$(call case_bench,$(1),$(2),,$(3)); then echo "$(1): the bench passed a bad copy"; exit 1; fi
	@grep -E -m3 -f tests/cases/$(1)/expected $(CASE_OUT)/$(1)/check.log \
	  || { echo "$(1): the bench failed, but not as expected"; tail -20 $(CASE_OUT)/$(1)/check.log; exit 1; }
	@echo "$(1): failed as expected"
endef

$(foreach case,$(ASSERT_CASES),$(eval $(call assert_case,$(case),$(shell cat tests/cases/$(case)/revision),$(shell cat tests/cases/$(case)/plusargs 2>/dev/null))))

.PHONY: assert-cases
assert-cases: $(addprefix case-,$(ASSERT_CASES))

# HEAD TO FIRST BEAT, MEASURED
# The workload runs on an unchanged copy and gives the worst latency of the
# run. An assertion stops the run at a miss, and the target fails with it.
# REVISION=eco measures the ECO revision's top.
REVISION ?= base
HEAD_RUNS := +test=workload
HEAD_CASE  = $(CASE_OUT)/head_latency_$(REVISION)
HEAD_KEY   = $(if $(filter eco,$(REVISION)),top_eco,base)

.PHONY: head-latency
head-latency: $(if $(filter eco,$(REVISION)),eco-sources)
	$(call case_copy,head_latency_$(REVISION),$(HEAD_KEY))
	@status=0; $(call case_bench,head_latency_$(REVISION),$(HEAD_KEY),$(HEAD_RUNS)) || status=1; \
	measured=$(HEAD_CASE)/signoff/bench/run.test=workload.log; \
	test -s $$measured || { echo "head-latency: no run log"; tail -20 $(HEAD_CASE)/check.log; exit 1; }; \
	worst=$$(grep -o 'head to first beat [0-9]* cycles' $$measured | tail -1 | grep -o '[0-9][0-9]*'); \
	echo "head-latency $(REVISION): workload worst $${worst:-none} cycles, bound 12"; \
	if [ -z "$$worst" ]; then echo "head-latency $(REVISION): the run measured no dispatch"; exit 1; fi; \
	if grep -E 'Assertion failed in .*a_(head_waits|head_to_beat)' $$measured; then \
	  echo "head-latency $(REVISION): bound missed"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "head-latency $(REVISION): the bench failed"; tail -20 $(HEAD_CASE)/check.log; exit 1; fi; \
	echo "head-latency $(REVISION): bound met"

# HEAD TO FIRST BEAT WITH A HELD CORE
# The dispatch run with +held_core ends with one core holding its header beat
# while the other seven take credits (doc/verification.rst, Runs). The design
# meets the 12-cycle bound only while every core takes its beats, so this
# target fails today; it prints the phase's figures, which the README cites.
HELD_CASE = $(CASE_OUT)/held_core_dispatch

.PHONY: held-core-dispatch
held-core-dispatch:
	$(call case_copy,held_core_dispatch,base)
	@status=0; $(call case_bench,held_core_dispatch,base,+test=dispatch +seed=6 +held_core) || status=1; \
	measured=$$(ls $(HELD_CASE)/signoff/bench/run.*.log 2>/dev/null | head -1); \
	test -n "$$measured" || { echo "held-core-dispatch: no run log"; tail -20 $(HELD_CASE)/check.log; exit 1; }; \
	grep -h 'bench: core 0 holding its header beat' $$measured || { echo "held-core-dispatch: the phase did not run"; exit 1; }; \
	if [ $$status -ne 0 ]; then grep -h -m3 'Ready queue and dispatch' $$measured; echo "held-core-dispatch: bound missed"; exit 1; fi; \
	echo "held-core-dispatch: bound met"
