set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set stage [file rootname [file tail $::env(DEF)]]
set pictures $::env(PICTURES)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {min(0.18, [lindex $area 2] / 1200.0)}]

# LAYOUT WITHOUT SUPPLY NETS
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution $resolution [file join $pictures $stage.png]

# CONGESTION FROM A QUICK GLOBAL ROUTE
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -allow_congestion -congestion_iterations 30
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing GridX 2.0
gui::set_heatmap Routing GridY 2.0
gui::set_heatmap Routing rebuild
save_image -area $area -resolution $resolution [file join $pictures ${stage}_congestion.png]
exit
