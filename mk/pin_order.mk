# PIN ORDER
# Every signal pin of a level stands where flow/LEVEL/pins.csv puts it, and
# the floorplan script fails on a port that the file lacks or a row that
# names no port.
PIN_ORDER_LEVELS := cqe_slice cqe_top

$(foreach level,$(PIN_ORDER_LEVELS),$(eval build/$(level)/1_floorplan.odb build/$(level)/1_floorplan.def: \
  flow/$(level)/pins.csv flow/common/pin_order.tcl))
