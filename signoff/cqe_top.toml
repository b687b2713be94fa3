include = "signoff/cqe_top.limits.toml"
design = "design.json"

[files]
synth = "build/cqe_top/synth/cqe_top.v"
def = "build/cqe_top/5_finish.def"
gds = "build/cqe_top/5_finish.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cqe_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cqe_top.sdc"]
vars = { SDC_MODE = "shift" }

# SRAMS AND THE HARDENED SLICE
[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "cqe_slice"
lef = "build/cqe_slice/views/cqe_slice.lef"
gds = "build/cqe_slice/views/cqe_slice.gds"
lib = { slow = "build/cqe_slice/views/cqe_slice_ss.lib", typical = "build/cqe_slice/views/cqe_slice_tt.lib", fast = "build/cqe_slice/views/cqe_slice_ff.lib" }

# SCAN PORTS IN FUNCTIONAL MODE
# They carry nothing that is sampled there, since scan_en is held low. They
# get a nominal 10 ps on their chain's clock, as a port budget must be above
# zero. Shift mode gives them the 3 ns of every port.
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "asynchronous engine reset at the pin, taken by the two-stage synchroniser u_reset_control.u_engine_sync"

[[crossing]]
scheme = "synchroniser"
from = ["pb_rst_n"]
reason = "asynchronous pass-through reset at the pin, taken by a two-stage synchroniser in each pass-through strip, u_reset_control.u_pb_north_sync and u_reset_control.u_pb_south_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's ten chains are stitched after placement; the RTL ties the top's scan_out bits low and passes the slices' chains through"
