set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]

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

# About 800 pixels along the longer side, small enough for a document. Cells
# are drawn only where a row is at least a pixel tall, so a placed layout is
# drawn at 0.2 um a pixel.
set resolution [expr {max([lindex $area 2], [lindex $area 3]) / 800.0}]
set placed_resolution [expr {min($resolution, 0.2)}]

# LAYOUT WITHOUT SUPPLY NETS
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set layout_resolution [expr {[info exists ::env(CONGESTION_LAYERS)] ? $placed_resolution : $resolution}]
save_image -area $area -resolution $layout_resolution [file join $pictures $stage.png]

# CONGESTION FROM A QUICK GLOBAL ROUTE
# The same derating as the quick route at placement. The map of all layers
# shows the macros' blocked layers as full, so the horizontal layers that
# the blocks' logic and the long wires share are also drawn one by one.
if {[info exists ::env(CONGESTION_LAYERS)]} {
  set_routing_layers -signal $min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $quick_route_adjustment
  global_route -allow_congestion -congestion_iterations $quick_route_iterations
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing GridX 2.0
  gui::set_heatmap Routing GridY 2.0
  gui::set_heatmap Routing ShowLegend 1
  foreach layer [concat All $::env(CONGESTION_LAYERS)] {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    set suffix [expr {$layer eq "All" ? "" : "_$layer"}]
    save_image -area $area -resolution $resolution [file join $pictures ${stage}_congestion$suffix.png]
  }
}
exit
