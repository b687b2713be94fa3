# SPARE CELLS' COST
# scripts/spare_cost.py gives the spare cells' count, area, leakage and power
# of a routed level from its DEF, the cell LEFs and sign-off's per-instance
# power table of a whole run of that level.
SPARE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)

.PHONY: spare-cost
spare-cost:
	for level in cqe_slice cqe_top; do \
	  python3 scripts/spare_cost.py --def build/$$level/5_finish.def \
	    --power build/signoff/full_$$level/power/instances.tsv $(addprefix --lef ,$(SPARE_LEFS)) || exit 1; done

# SPARE COST ON A BAD INPUT
# scripts/spare_cost.py must fail on a spare whose cell has no LEF size.
SPARE_CASE := build/cases/spare_cost_unmatched

.PHONY: case-spare_cost_unmatched
case-spare_cost_unmatched:
	@rm -rf $(SPARE_CASE); mkdir -p $(SPARE_CASE)
	@if python3 scripts/spare_cost.py --def tests/cases/spare_cost_unmatched/design.def \
	  --power tests/cases/spare_cost_unmatched/instances.tsv --lef tests/cases/spare_cost_unmatched/cells.lef \
	  > $(SPARE_CASE)/check.log 2>&1; then \
	  cat $(SPARE_CASE)/check.log; echo "spare_cost_unmatched: the cost was written"; exit 1; fi
	@cat $(SPARE_CASE)/check.log
	@grep -q -f tests/cases/spare_cost_unmatched/expected $(SPARE_CASE)/check.log \
	  || { echo "spare_cost_unmatched: failed, but not as expected"; exit 1; }
	@echo "spare_cost_unmatched: failed as expected"
