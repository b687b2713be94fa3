include = "signoff/cqe_top.limits.toml"
design = "build/meco/cqe_top_meco.json"

# THE METAL-ONLY REVISION OF THE TOP
# The configuration field rule changes the top's decoder on top of the park
# write priority revision, whose slices it uses. Only its function is judged
# here so far.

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
lef = "build/cqe_slice_eco/views/cqe_slice.lef"
gds = "build/cqe_slice_eco/views/cqe_slice.gds"
report = "build/signoff/full_cqe_slice_eco/report.json"
lib = { slow = "build/cqe_slice_eco/views/cqe_slice_ss.lib", typical = "build/cqe_slice_eco/views/cqe_slice_tt.lib", fast = "build/cqe_slice_eco/views/cqe_slice_ff.lib" }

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
