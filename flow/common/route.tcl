set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
set ::clock_tree_built 1
set corners {ss ff}
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common summary.tcl]
apply_eco_reserve on
apply_port_hold_guard on
set block [ord::get_db_block]
set reports $::env(REPORTS)

proc count_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# GLOBAL ROUTE
# Clocks stay on M4 and above, as from the floorplan. The lower layers lose
# more of their capacity to the cells' pins and the grid's rails.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_layer] getRoutingLevel]
set highest [[$tech findLayer $max_layer] getRoutingLevel]
foreach {layer adjustment} $route_adjustments {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations $route_iterations -verbose \
  -congestion_report_file [file join $reports 4_route_congestion.rpt]

# REPAIR ON GLOBAL ROUTES
time_wires estimate_parasitics -global_routing
stage_summary 4_route_global
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[tool_options SETUP_REPAIR_OPTIONS]
unset_dont_use [get_lib_cells $hold_masters]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options HOLD_REPAIR_OPTIONS]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
time_wires estimate_parasitics -global_routing
stage_summary 4_route_repaired

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so
# the check runs and nothing is repaired.
check_antennas

# FILL
# Every row is filled before detailed routing, so that the router sees the
# fill's rails; taps stay where they are.
filler_placement $fill_masters
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [file join $reports 4_route_drc.rpt] -verbose 1
puts "ROUTE router violations after detailed route: [count_violations [file join $reports 4_route_drc.rpt]]"
check_antennas

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# SETUP AND HOLD ON EXTRACTED WIRES
# Global routes price a few paths at the top met that miss on the extracted
# wires, by up to 15 ps in setup and 2 ps in hold. One round on the routed
# database sizes and pads them; the fill makes way, and only the changed nets
# are routed again.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $reports 4_route_detailed.spef]
time_wires read_spef [file join $reports 4_route_detailed.spef]
stage_summary 4_route_detailed
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}[tool_options SETUP_REPAIR_OPTIONS]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options HOLD_REPAIR_OPTIONS]
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement $fill_masters
check_placement -verbose
detailed_route -output_drc [file join $reports 4_route_drc.rpt] -verbose 1
puts "ROUTE router violations after the hold round: [count_violations [file join $reports 4_route_drc.rpt]]"

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(OUTPUT).spef
time_wires read_spef $::env(OUTPUT).spef
stage_reports 4_route $reports
