set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
source [file join $flow_dir common summary.tcl]

# ONE CORNER A SESSION
# The constraints leave out their driving cells for views, since the driver
# would count into every arc of the model. A level read at placement has no
# tree yet and is timed with ideal clocks.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built [info exists ::env(SPEF)]
set corners [list $::env(CORNER)]
source [file join $flow_dir common load.tcl]
set views $::env(VIEWS)

# ABSTRACT
# Every layer that the level routes is blocked over it except its pins: up to
# M5 for the slice, so that the top routes over it on M6 and M7. It does not
# depend on the corner and is written with the SS view.
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}

# TIMING MODEL
# On extracted wires once the level is routed, on estimated ones at placement.
if {[info exists ::env(SPEF)]} {
  time_wires read_spef $::env(SPEF)
} else {
  time_wires estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -corner $::env(CORNER) -library_name ${design}_$::env(CORNER) -cell_name $design \
  [file join $views ${design}_$::env(CORNER).lib]
