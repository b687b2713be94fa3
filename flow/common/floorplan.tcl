set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common scan.tcl]

# FLOORPLAN, MACROS, TAPS, GRID, PINS
source [file join $flow_dir $::env(BLOCK) floorplan.tcl]

# SCAN FLOPS
source [file join $flow_dir common scan_swap.tcl]
source [file join $flow_dir common checks.tcl]

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
