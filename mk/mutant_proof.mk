# EQUIVALENT MUTANTS
# Each case under tests/cases/mutant_proof_* is a mutant of one module.
# Its patch goes onto a copy of rtl/, the original and the mutated module are
# renamed and set side by side in the module's miter, and the model checker
# must end with the verdict in the case's expected file. The miters state the
# rules that the design keeps on the module's inputs, and the proofs start
# from zeros. A proof that times out fails. They take minutes each, so they
# run outside CI. The checker's front end takes no package import in a module
# header, so such an import moves to the top of both copies.
PROOF_OUT     := build/mutant_proof
PROOF_CASES   := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/mutant_proof_*/mutant.patch))))
PROOF_SECONDS ?= 3600

# $(1): case
define mutant_proof_case
.PHONY: case-$(1)
case-$(1): SOURCE = $$(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$$$|\1|p' tests/cases/$(1)/mutant.patch)
case-$(1): MODULE = $$(basename $$(notdir $$(SOURCE)))
case-$(1):
	rm -rf $(PROOF_OUT)/$(1)
	mkdir -p $(PROOF_OUT)/$(1)/copy
	cp -r rtl $(PROOF_OUT)/$(1)/copy/
	patch --quiet --no-backup-if-mismatch -d $(PROOF_OUT)/$(1)/copy -p1 < tests/cases/$(1)/mutant.patch
	sed -e 's/^module $$(MODULE)\( \|$$$$\)/module $$(MODULE)_gold\1/' -e '/^  import cqe_pkg::\*;$$$$/d' $$(SOURCE) > $(PROOF_OUT)/$(1)/gold.sv
	sed -e 's/^module $$(MODULE)\( \|$$$$\)/module $$(MODULE)_gate\1/' -e '/^  import cqe_pkg::\*;$$$$/d' $(PROOF_OUT)/$(1)/copy/$$(SOURCE) > $(PROOF_OUT)/$(1)/gate.sv
	if grep -q '^  import cqe_pkg::\*;$$$$' $$(SOURCE); then \
	  sed -i '1i import cqe_pkg::*;' $(PROOF_OUT)/$(1)/gold.sv $(PROOF_OUT)/$(1)/gate.sv; fi
	cp rtl/common/cqe_pkg.sv rtl/common/cqe_sync.sv rtl/top/cqe_reset_control.sv $(PROOF_OUT)/$(1)/
	cp scripts/mutant_proof/clock_gate.sv scripts/mutant_proof/proof.sby $(PROOF_OUT)/$(1)/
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
