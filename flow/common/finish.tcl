set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
set ::clock_tree_built 1
set corners {ss ff}
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common summary.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# FINAL DATABASE
global_connect
check_placement -verbose
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# NETLIST
# Fill carries no logic and stays out of the netlist; taps stay in.
write_verilog -remove_cells $fill_masters $::env(OUTPUT).v

# PARASITICS
# The kit has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(OUTPUT).spef

# TIMING ON EXTRACTED WIRES
time_wires read_spef $::env(OUTPUT).spef
stage_reports 5_finish $reports
