# SIGN-OFF EXCERPTS
# runs/excerpts/RUN.txt holds the status and items of every check of a whole
# sign-off run, written from build/signoff/RUN/report.json. Paths in the
# excerpt are relative to the project or start with build/, and a path under
# neither stops the excerpt. EXCERPT_BUILD names the build folder of another
# checkout and EXCERPT_COMMIT the commit whose layouts the runs read.
EXCERPT_RUNS   := full_cqe_slice full_cqe_top full_cqe_slice_eco full_cqe_top_eco full_cqe_top_meco
EXCERPT_BUILD  ?= build
EXCERPT_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: excerpts
excerpts:
	for run in $(EXCERPT_RUNS); do \
	  python3 scripts/signoff_excerpt.py $(EXCERPT_BUILD)/signoff/$$run/report.json --build $(EXCERPT_BUILD) \
	    --run $$run --commit $(EXCERPT_COMMIT) --out runs/excerpts/$$run.txt || exit 1; done

# FOREIGN PATH
# The excerpt must fail, and write nothing, on a report that names a file
# outside the project and the build folder.
EXCERPT_CASE := build/cases/excerpt_foreign_path

.PHONY: case-excerpt_foreign_path
case-excerpt_foreign_path:
	@rm -rf $(EXCERPT_CASE); mkdir -p $(EXCERPT_CASE)
	@if python3 scripts/signoff_excerpt.py tests/cases/excerpt_foreign_path/report.json \
	  --build tests/cases/excerpt_foreign_path/build --run full_cqe_slice --commit 0000000 \
	  --out $(EXCERPT_CASE)/excerpt.txt > $(EXCERPT_CASE)/check.log 2>&1; then \
	  cat $(EXCERPT_CASE)/check.log; echo "excerpt_foreign_path: the excerpt passed a foreign path"; exit 1; fi
	@cat $(EXCERPT_CASE)/check.log
	@test ! -e $(EXCERPT_CASE)/excerpt.txt || { echo "excerpt_foreign_path: an excerpt was written"; exit 1; }
	@while read -r pattern; do grep -q -E -e "$$pattern" $(EXCERPT_CASE)/check.log \
	  || { echo "excerpt_foreign_path: the excerpt failed, but without a line that matches: $$pattern"; exit 1; }; \
	  done < tests/cases/excerpt_foreign_path/expected
	@echo "excerpt_foreign_path: failed as expected"
