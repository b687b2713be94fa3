set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common load.tcl]

# NETLIST OF THE DATABASE
# Taps and fill carry no logic and are left out, so the equivalence check
# sees the same cells as the timer.
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $::env(NETLIST_OUT)
