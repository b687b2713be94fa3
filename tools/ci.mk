# CONTINUOUS INTEGRATION
# The README's test command is `make ci`. It runs the function checks of both
# levels, the ECO slice's bench and coverage, the metal-only top's bench, the
# slice's flow through placement with the flow's own checks, the equivalence
# of the placed slice with its RTL, the floorplan check and the early
# sign-off run of each level.

CI_OUT := build/signoff

build/cqe_slice/layout/cqe_slice.v: build/cqe_slice/2_place.odb flow/common/netlist.tcl
	mkdir -p build/cqe_slice/layout
	$(call pnr_run,cqe_slice,PREVIOUS_DB=build/cqe_slice/2_place.odb NETLIST_OUT=$@,netlist,netlist)

.PHONY: ci ci-function ci-eco ci-layout ci-early

ci: ci-function ci-eco ci-layout ci-early

ci-function:
	$(SIGNOFF) run signoff/cqe_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_function_cqe_slice
	$(SIGNOFF) run signoff/cqe_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_function_cqe_top

ci-eco:
	$(MAKE) eco-sources
	$(SIGNOFF) run signoff/cqe_slice_eco.toml --only lock,design,bench,coverage -j $(THREADS) --out $(CI_OUT)/ci_eco_cqe_slice
	$(SIGNOFF) run signoff/cqe_top_meco.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/ci_eco_cqe_top_meco

ci-layout: build/cqe_slice/2_place.odb build/cqe_slice/layout/cqe_slice.v
	$(MAKE) check-floorplan-cqe_slice
	$(MAKE) eqcheck-cqe_slice-placed EQ_NETLIST=build/cqe_slice/layout/cqe_slice.v

# The top's early run takes the placed slice's views, which carry the same
# pins and arcs as the routed slice's, so CI stops the slice at placement.
ci-early: build/cqe_slice/2_place.def build/cqe_top/synth/cqe_top.v placed-views-cqe_slice
	$(SIGNOFF) run signoff/cqe_slice.toml --early build/cqe_slice/2_place.def --out $(CI_OUT)/ci_early_cqe_slice
	$(SIGNOFF) run signoff/cqe_top.toml --early build/cqe_top/synth/cqe_top.v -D slice_views=$(PLACED_VIEWS) \
	  --out $(CI_OUT)/ci_early_cqe_top
