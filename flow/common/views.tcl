set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
source [file join $flow_dir common summary.tcl]

# ONE CORNER A SESSION
# The constraints leave out their driving cells for views, since the driver
# would count into every arc of the model.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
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

# TIMING MODEL ON EXTRACTED WIRES
time_wires read_spef $::env(SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -corner $::env(CORNER) -library_name ${design}_$::env(CORNER) -cell_name $design \
  [file join $views ${design}_$::env(CORNER).lib]
