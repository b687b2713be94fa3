set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
source [file join $flow_dir common summary.tcl]

# ONE MODE A SESSION
# The constraints are read with SDC_MODE set and the tree built, on the
# level's wires, so that the port budgets take their reference register from
# the finished layout. The file written holds every value resolved, and needs
# neither SDC_MODE nor the sign-off command's helper.
set ::clock_tree_built 1
source [file join $flow_dir common load.tcl]
if {[info exists ::env(SPEF)]} {
  time_wires read_spef $::env(SPEF)
} else {
  time_wires estimate_parasitics -placement
}
write_sdc $::env(SDC_OUT)
