set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
set corners {ss ff}
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common clock_pins.tcl]
source [file join $flow_dir common summary.tcl]
apply_eco_reserve on
set block [ord::get_db_block]
set reports $::env(REPORTS)

# CLOCK TREES
source [file join $flow_dir $::env(BLOCK) clock.tcl]

# SPARE FLOPS ON THE TREE
# They were put on the clock's root net at placement, so the tree builder
# took them as sinks; one still on a port's net has no tree.
set spare_sinks 0
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}*" [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    error "CLOCK spare flop [$inst getName] is on no leaf of the tree"
  }
  incr spare_sinks
}
puts "CLOCK $spare_sinks spare flops on leaves of the tree"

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
