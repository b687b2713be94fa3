# Bestla-CQE: continuation queue engine, four cqe_slice partitions under cqe_top

THREADS ?= 4
export THREADS

SIGNOFF ?= signoff
LEVELS  := cqe_slice cqe_top

# SIGN-OFF'S PARASITICS
# The views, the hand-off, the model comparison and flat timing read the
# parasitics that sign-off judges, build/LEVEL/extract/parasitics/CORNER.spef
# (CORNER in SS, TT, FF), made by mk/extract.mk. Named here because the rules
# of the included files take them as inputs.
EXTRACT_LEVELS  := cqe_slice cqe_top cqe_slice_eco cqe_top_eco cqe_top_meco
EXTRACT_CORNERS := SS TT FF
signoff_spef    = build/$(1)/extract/parasitics/$(call upper,$(2)).spef
upper           = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

.PHONY: all bench signoff handoff feed-points feed-points-check clean

all: gds-cqe_top

include $(sort $(wildcard tools/*.mk))
-include $(sort $(wildcard mk/*.mk))

# FUNCTION CHECKS
bench:
	$(SIGNOFF) run signoff/cqe_slice.toml --only lock,design,bench --out build/signoff/bench_cqe_slice
	$(SIGNOFF) run signoff/cqe_top.toml --only lock,design,bench --out build/signoff/bench_cqe_top

# SIGN-OFF OF EVERY LEVEL
# Rebuilds both levels to GDS with their views on sign-off's extraction, runs
# the sign-off command on each level and then the project's own checks, which
# compare the views with the routed levels, and writes the hand-off; every
# step runs, and the target fails at the end if any of them failed.
# The ECO revision follows the base: its slice is the routed base slice with
# the ECO's edit, under the base top. The metal-only revision is the routed
# base top changed from its spares, over the ECO slices, proved equal to its
# patched RTL before its sign-off run.
signoff:
	$(MAKE) gds-cqe_slice views-cqe_slice gds-cqe_top views-cqe_top
	status=0; \
	$(MAKE) feed-points-check || status=1; \
	$(MAKE) pin-order-check || status=1; \
	$(SIGNOFF) run signoff/cqe_slice.toml -j $(THREADS) --out build/signoff/full_cqe_slice || status=1; \
	$(SIGNOFF) run signoff/cqe_top.toml -j $(THREADS) --out build/signoff/full_cqe_top || status=1; \
	$(MAKE) scan-shift xcheck flat-timing targets model-compare || status=1; \
	$(MAKE) eco-sources || status=1; \
	$(MAKE) eco-cqe_slice gds-cqe_slice_eco views-cqe_slice_eco gds-cqe_top_eco views-cqe_top_eco || status=1; \
	$(MAKE) pin-order-check-eco || status=1; \
	$(SIGNOFF) run signoff/cqe_slice_eco.toml -j $(THREADS) --out build/signoff/full_cqe_slice_eco || status=1; \
	$(SIGNOFF) run signoff/cqe_top_eco.toml -j $(THREADS) --out build/signoff/full_cqe_top_eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) gds-cqe_top_meco build/cqe_top_meco/synth/cqe_top.v || status=1; \
	$(MAKE) eqcheck-cqe_top_meco || status=1; \
	$(SIGNOFF) run signoff/cqe_top_meco.toml -j $(THREADS) --out build/signoff/full_cqe_top_meco || status=1; \
	$(MAKE) meco-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# FEED POINTS OF THE TOP
# Where the cluster's M8 rails cross the top's M7 straps (doc/plan.rst, Power
# and IR drop): nine rows 27.7 um apart from 14.04 um, the last over the north
# strip's VDD and VSS straps. feed-points writes them into the top's sign-off configuration from
# the routed layout; feed-points-check fails if the configuration is stale.
FEED_ROWS := --first 14.04 --pitch 27.7 --rows 9
# The revisions of the top share the layout below M6, and so the points.
FEED_CONFIGS := signoff/cqe_top.toml signoff/cqe_top_eco.toml signoff/cqe_top_meco.toml
feed-points: build/cqe_top/5_finish.def
	for config in $(FEED_CONFIGS); do \
	  python3 scripts/feed_points.py --def $< --config $$config $(FEED_ROWS) || exit 1; done
feed-points-check: build/cqe_top/5_finish.def
	status=0; for config in $(FEED_CONFIGS); do \
	  python3 scripts/feed_points.py --def $< --config $$config $(FEED_ROWS) --check || status=1; done; exit $$status

# HAND-OFF VIEWS
# Each level's GDS, abstract, timing views at SS, TT and FF, routed netlist,
# sign-off's extracted parasitics of each corner, the constraints of each mode
# and the pin order file under build/handoff/LEVEL. The timing views and the
# constraints are written on the same extraction that is handed off. The
# constraints are written out per mode from the finished level, so they need
# neither SDC_MODE nor the sign-off command's helper. Each folder gets a
# MANIFEST with every file's checksum and size and the commit it was built
# from; the manifest fails on a file that scripts/handoff.list names and the
# folder lacks.
# The ECO revision's slice comes with its own views; its top differs from the
# base top in the GDS, which holds the ECO slice, and in the timing views and
# constraints, written over the ECO slice's views.
MODES := func shift
HANDOFF_CORNERS := ss tt ff

# handoff_level: $(1) revision, $(2) level, $(3) routed netlist's build, $(4) build of the GDS, views and constraints
handoff_level = out=build/handoff/$(1); rm -rf $$out; mkdir -p $$out; \
  cp build/$(4)/5_finish.gds $$out/$(2).gds && \
  cp build/$(4)/views/$(2).lef $$out/$(2).lef && \
  cp build/$(3)/5_finish.v $$out/$(2).v && \
  cp flow/$(2)/pins.csv $$out/$(2)_pins.csv && \
  $(foreach corner,$(HANDOFF_CORNERS),cp build/$(4)/views/$(2)_$(corner).lib $$out/ && \
    cp $(call signoff_spef,$(1),$(corner)) $$out/$(2)_$(corner).spef && ) \
  $(foreach mode,$(MODES),cp build/$(4)/sdc/$(2)_$(mode).sdc $$out/ && ) true

handoff: gds-cqe_slice views-cqe_slice gds-cqe_top views-cqe_top mode-sdc-cqe_slice mode-sdc-cqe_top \
    gds-cqe_slice_eco views-cqe_slice_eco gds-cqe_top_eco views-cqe_top_eco mode-sdc-cqe_slice_eco \
    mode-sdc-cqe_top_eco gds-cqe_top_meco views-cqe_top_meco mode-sdc-cqe_top_meco extract
	$(call handoff_level,cqe_slice,cqe_slice,cqe_slice,cqe_slice)
	$(call handoff_level,cqe_top,cqe_top,cqe_top,cqe_top)
	$(call handoff_level,cqe_slice_eco,cqe_slice,cqe_slice_eco,cqe_slice_eco)
	$(call handoff_level,cqe_top_eco,cqe_top,cqe_top,cqe_top_eco)
	$(call handoff_level,cqe_top_meco,cqe_top,cqe_top_meco,cqe_top_meco)
	python3 scripts/manifest.py --handoff build/handoff --list scripts/handoff.list

clean:
	rm -rf build/*
