include = "signoff/cqe_slice.limits.toml"
design = "build/eco/cqe_slice_eco.json"

[files]
synth = "build/cqe_slice_eco/synth/cqe_slice.v"
def = "build/cqe_slice_eco/5_finish.def"
gds = "build/cqe_slice_eco/5_finish.gds"

# THE ECO ON THE FROZEN LAYOUT
# The ECO's flops join existing clock leaves, so the tree gains sinks and
# nothing else; they are listed by name.
[frozen]
start = "build/cqe_slice/5_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_arbiter.park_loss_count*"]
reason = "the park write priority ECO adds the loss counters to the routed base slice"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cqe_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cqe_slice.sdc"]
vars = { SDC_MODE = "shift" }

# SRAMS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# PORT BUDGETS
# Derived from the top floorplan in constraints/cqe_slice.sdc: every slice port
# is registered on both sides, so the budget is the top register and the wire
# between it and the slice's south edge.
[[timing.port]]
name = ["park_valid", "park_data", "disp_ready", "park_ready", "disp_valid", "disp_data", "disp_last"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["rst_n", "slice_index", "resp_*", "ready_*", "disp_req_*", "park_has_free", "park_done_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Scan ports carry nothing that is sampled in functional mode, where scan_en
# is held low. They get a nominal 10 ps there, as a port budget must be above
# zero. Shift mode gives them the 3 ns of every port.
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the eight chains are stitched after placement; the RTL ties scan_out low and reads no scan_in"
