# PIN ORDER
# Every signal pin of a level stands where flow/LEVEL/pins.csv puts it, and
# the floorplan script fails on a port that the file lacks or a row that
# names no port. pin-order-check holds each routed layout to its file: edge,
# order along the edge, layer, position, size and status of every pin. It
# reads the layouts as they stand and builds nothing, so a missing DEF fails.
# pin-order-check-eco does the same for the ECO revision's slice.
PIN_ORDER_LEVELS := cqe_slice cqe_top
PIN_ORDER_EDGES_cqe_slice := south
PIN_ORDER_EDGES_cqe_top   := south,east,north,west

$(foreach level,$(PIN_ORDER_LEVELS),$(eval build/$(level)/1_floorplan.odb build/$(level)/1_floorplan.def: \
  flow/$(level)/pins.csv flow/common/pin_order.tcl))

.PHONY: pin-order-check $(addprefix pin-order-check-,$(PIN_ORDER_LEVELS))

pin-order-check: $(addprefix pin-order-check-,$(PIN_ORDER_LEVELS))

$(addprefix pin-order-check-,$(PIN_ORDER_LEVELS)): pin-order-check-%:
	python3 scripts/pin_order.py --def build/$*/5_finish.def --check flow/$*/pins.csv --edges $(PIN_ORDER_EDGES_$*)

# The ECO revision's slice keeps the base slice's pins, and so its file.
.PHONY: pin-order-check-eco
pin-order-check-eco:
	python3 scripts/pin_order.py --def build/cqe_slice_eco/5_finish.def --check flow/cqe_slice/pins.csv \
	  --edges $(PIN_ORDER_EDGES_cqe_slice)

# SWAPPED PAIR
# The check must fail on the case's DEF excerpt, in which two pins have
# changed places, and name both pins.
PIN_ORDER_CASE := build/cases/pin_order_swapped

.PHONY: case-pin_order_swapped
case-pin_order_swapped:
	@mkdir -p $(PIN_ORDER_CASE)
	@if python3 scripts/pin_order.py --def tests/cases/pin_order_swapped/5_finish.def \
	  --check tests/cases/pin_order_swapped/pins.csv --edges south > $(PIN_ORDER_CASE)/check.log 2>&1; then \
	  cat $(PIN_ORDER_CASE)/check.log; echo "pin_order_swapped: the check passed a swapped pair"; exit 1; fi
	@cat $(PIN_ORDER_CASE)/check.log
	@while read -r pattern; do grep -q -E -e "$$pattern" $(PIN_ORDER_CASE)/check.log \
	  || { echo "pin_order_swapped: the check failed, but without a line that matches: $$pattern"; exit 1; }; \
	  done < tests/cases/pin_order_swapped/expected
	@echo "pin_order_swapped: failed as expected"

# CROWDED SPREAD
# Writing an order file must fail when a spread run would put neighbours on
# adjacent tracks, and write no file.
SPREAD_CASE := build/cases/pin_order_spread_crowded

.PHONY: case-pin_order_spread_crowded
case-pin_order_spread_crowded:
	@mkdir -p $(SPREAD_CASE)
	@rm -f $(SPREAD_CASE)/pins.csv
	@if python3 scripts/pin_order.py --def tests/cases/pin_order_spread_crowded/1_floorplan.def \
	  --out $(SPREAD_CASE)/pins.csv --edges south --spread park_valid 'park_done_record[4]' 32.88 33.2 \
	  > $(SPREAD_CASE)/write.log 2>&1; then \
	  cat $(SPREAD_CASE)/write.log; echo "pin_order_spread_crowded: the spread was written"; exit 1; fi
	@cat $(SPREAD_CASE)/write.log
	@if [ -e $(SPREAD_CASE)/pins.csv ]; then echo "pin_order_spread_crowded: a file was written"; exit 1; fi
	@while read -r pattern; do grep -q -F -e "$$pattern" $(SPREAD_CASE)/write.log \
	  || { echo "pin_order_spread_crowded: the write failed, but without the line: $$pattern"; exit 1; }; \
	  done < tests/cases/pin_order_spread_crowded/expected
	@echo "pin_order_spread_crowded: failed as expected"
