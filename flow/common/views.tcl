set flow_dir [file dirname [file dirname [info script]]]
# The SDC leaves out its driving cells for views, which would count into every arc.
set ::env(SDC_FOR_VIEWS) 1
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common load.tcl]
set views $::env(VIEWS)

# ABSTRACT
# Every layer up to M5 is blocked over the slice except its pins, so the top routes over it on M6 and M7.
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]

# TIMING MODEL AT SS
estimate_parasitics -placement
write_timing_model -library_name ${design}_ss -cell_name $design [file join $views ${design}_ss.lib]
