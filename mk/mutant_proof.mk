# EQUIVALENT MUTANTS
# Each case under tests/cases/mutant_proof_* is a mutant of one slice module.
# Its patch goes onto a copy of rtl/, the original and the mutated module are
# renamed and set side by side in the module's miter, and the model checker
# must end with the verdict in the case's expected file. The miters state the
# rule that the slice keeps on the module's inputs, and the proofs start from
# zeros. A proof that times out fails. They take minutes each, so they run
# outside CI.
PROOF_OUT     := build/cqe_slice/mutant_proof
PROOF_CASES   := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/mutant_proof_*/mutant.patch))))
PROOF_SECONDS ?= 3600

# $(1): case
define mutant_proof_case
.PHONY: case-$(1)
case-$(1): MODULE = $$(shell sed -n 's|^+++ b/rtl/slice/\(.*\)\.sv|\1|p' tests/cases/$(1)/mutant.patch)
case-$(1):
	rm -rf $(PROOF_OUT)/$(1)
	mkdir -p $(PROOF_OUT)/$(1)/copy
	cp -r rtl $(PROOF_OUT)/$(1)/copy/
	patch --quiet --no-backup-if-mismatch -d $(PROOF_OUT)/$(1)/copy -p1 < tests/cases/$(1)/mutant.patch
	sed 's/^module $$(MODULE) /module $$(MODULE)_gold /' rtl/slice/$$(MODULE).sv > $(PROOF_OUT)/$(1)/gold.sv
	sed 's/^module $$(MODULE) /module $$(MODULE)_gate /' $(PROOF_OUT)/$(1)/copy/rtl/slice/$$(MODULE).sv > $(PROOF_OUT)/$(1)/gate.sv
	cp rtl/common/cqe_pkg.sv scripts/mutant_proof/clock_gate.sv scripts/mutant_proof/proof.sby $(PROOF_OUT)/$(1)/
	cp scripts/mutant_proof/$$(MODULE)_miter.sv $(PROOF_OUT)/$(1)/miter.sv
	cd $(PROOF_OUT)/$(1) && timeout $(PROOF_SECONDS) sby -f proof.sby > proof.log 2>&1; \
	  verdict=$$$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' proof.log); \
	  test -n "$$$$verdict" || verdict=UNDECIDED; \
	  echo "$(1): $$$$verdict, expected $$$$(cat $(CURDIR)/tests/cases/$(1)/expected)"; \
	  test "$$$$verdict" = "$$$$(cat $(CURDIR)/tests/cases/$(1)/expected)"
endef

$(foreach case,$(PROOF_CASES),$(eval $(call mutant_proof_case,$(case))))

.PHONY: mutant-proofs
mutant-proofs: $(addprefix case-,$(PROOF_CASES))
