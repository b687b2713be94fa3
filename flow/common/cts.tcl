set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
set corners {ss ff}
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common clock_pins.tcl]
source [file join $flow_dir common summary.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# CLOCK TREES
source [file join $flow_dir $::env(BLOCK) clock.tcl]

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
time_wires estimate_parasitics -placement
stage_summary 3_cts_tree

# TIMING REPAIR
# Setup only. Hold waits for global routes: the placement estimate of the
# tree's wires put hold up to 40 ps off, so that a third of the repairs made
# here were wasted and global routing needed 1,500 more.
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[tool_options SETUP_REPAIR_OPTIONS]
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
time_wires estimate_parasitics -placement
stage_reports 3_cts $reports

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
