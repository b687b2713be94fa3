# CENSUS BAD CASE
# The cell census must fail on the case's DEF, whose four cells it cannot
# class, and name each of them.
CENSUS_CASE := build/cases/census_unclassified

.PHONY: case-census_unclassified
case-census_unclassified:
	@mkdir -p $(CENSUS_CASE)
	@if python3 scripts/cell_census.py --level cqe_slice --cells-only \
	  --def tests/cases/census_unclassified/cqe_slice.def \
	  --netlist tests/cases/census_unclassified/cqe_slice.v > $(CENSUS_CASE)/check.log 2>&1; then \
	  cat $(CENSUS_CASE)/check.log; echo "census_unclassified: the census classed every cell"; exit 1; fi
	@cat $(CENSUS_CASE)/check.log
	@while read -r pattern; do grep -q -E -e "$$pattern" $(CENSUS_CASE)/check.log \
	  || { echo "census_unclassified: the census failed, but without a line that matches: $$pattern"; exit 1; }; \
	  done < tests/cases/census_unclassified/expected
	@echo "census_unclassified: failed as expected"
