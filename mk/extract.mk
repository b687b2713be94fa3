# SIGN-OFF'S EXTRACTION OF EACH LEVEL
# The sign-off command's own parasitics step, run alone into its own folder:
# the same extraction that its timing checks judge, with a file per corner.
# A run empties its folder first, so a failed run leaves no file behind, and
# the rule also fails on a corner's file that is missing or not a SPEF.
# Inputs are the layout and the abstracts that the configuration names.
EXTRACT_INPUTS_cqe_slice     := build/cqe_slice/5_finish.def
EXTRACT_INPUTS_cqe_top       := build/cqe_top/5_finish.def build/cqe_slice/views/cqe_slice.lef
EXTRACT_INPUTS_cqe_slice_eco := build/cqe_slice_eco/5_finish.def
EXTRACT_INPUTS_cqe_top_eco   := build/cqe_top/5_finish.def build/cqe_slice_eco/views/cqe_slice.lef
EXTRACT_INPUTS_cqe_top_meco  := build/cqe_top_meco/5_finish.def build/cqe_slice_eco/views/cqe_slice.lef

# extract_run: $(1) configuration, $(2) output folder, $(3) log
extract_run = $(SIGNOFF) run $(1) --only parasitics --out $(2) > $(3) 2>&1 \
  || { tail -20 $(3); echo "EXTRACT $(1) FAIL: the sign-off run failed"; exit 1; }; \
  for corner in $(EXTRACT_CORNERS); do \
    head -c 5 $(2)/parasitics/$$corner.spef 2>/dev/null | grep -q '^\*SPEF' \
    || { echo "EXTRACT $(1) FAIL: no SPEF $(2)/parasitics/$$corner.spef"; exit 1; }; done

extract_spefs = $(foreach corner,$(EXTRACT_CORNERS),$(call signoff_spef,$(1),$(corner)))

.PHONY: extract $(addprefix extract-,$(EXTRACT_LEVELS))
extract: $(addprefix extract-,$(EXTRACT_LEVELS))

define extract_level
extract-$(1): $(call extract_spefs,$(1))

$(call extract_spefs,$(1)) &: $(EXTRACT_INPUTS_$(1)) signoff/$(1).toml
	mkdir -p build/$(1)/logs
	$$(call extract_run,signoff/$(1).toml,build/$(1)/extract,build/$(1)/logs/extract.log)
	touch $(call extract_spefs,$(1))
endef

$(foreach level,$(EXTRACT_LEVELS),$(eval $(call extract_level,$(level))))

# BAD RUNS
# The same recipe on another configuration, into EXTRACT_CASE_OUT.
# tests/cases/extract_missing_layout names a layout that does not exist, so
# the sign-off run fails; a sign-off command that succeeds without writing
# parasitics (true) leaves the SPEFs missing. The rule must fail on both.
EXTRACT_CASES      := build/extract_cases
EXTRACT_CASE_OUT   ?= $(EXTRACT_CASES)/run
EXTRACT_CASE_CONFIG ?= signoff/cqe_slice.toml

.PHONY: extract-case case-extract_failures
extract-case:
	mkdir -p $(EXTRACT_CASES)
	$(call extract_run,$(EXTRACT_CASE_CONFIG),$(EXTRACT_CASE_OUT),$(EXTRACT_CASE_OUT).log)

# expect_extract_failure: $(1) case, $(2) make arguments, $(3) expected message
expect_extract_failure = if $(MAKE) --no-print-directory extract-case EXTRACT_CASE_OUT=$(EXTRACT_CASES)/$(1) $(2) \
    > $(EXTRACT_CASES)/$(1).out 2>&1; then echo "$(1): the rule passed"; exit 1; fi; \
  grep -q '$(3)' $(EXTRACT_CASES)/$(1).out \
    || { echo "$(1): failed, but not as expected"; tail -20 $(EXTRACT_CASES)/$(1).out; exit 1; }; \
  echo "$(1): failed as expected"

case-extract_failures:
	rm -rf $(EXTRACT_CASES)
	mkdir -p $(EXTRACT_CASES)
	@$(call expect_extract_failure,extract_missing_layout,\
	  EXTRACT_CASE_CONFIG=tests/cases/extract_missing_layout/cqe_slice.toml,the sign-off run failed)
	@$(call expect_extract_failure,extract_no_spef,SIGNOFF=true,no SPEF)
