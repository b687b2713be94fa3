set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
set ::clock_tree_built 1
set corners {ss ff}
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common summary.tcl]

# WIRES
# Extracted parasitics when SPEF names a file, else the estimate from the
# placement or, with ESTIMATE=global_routing, from a fresh global route.
if {[info exists ::env(SPEF)]} {
  time_wires read_spef $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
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
  global_route -congestion_iterations $route_iterations
  if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
  }
  time_wires estimate_parasitics -global_routing
} else {
  time_wires estimate_parasitics -placement
}
