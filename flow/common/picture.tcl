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

# DOCUMENT PICTURE
# Supply wires, the macros' supply pins and blockages and the fill are left
# out, so the units show as coloured cells beside the macros, under the
# signal layers that the level's own picture settings name. The highlight
# groups are the viewer's: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red,
# 5 dark green, 6 dark magenta, 7 blue.
proc document_picture {area path} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible [expr {$layer in $::picture_layers}]
  }
  foreach {group patterns} $::picture_units {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
  }
  save_image -area $area -resolution $::picture_resolution $path
}

# LAYOUT WITHOUT SUPPLY NETS
gui::fit
if {[info exists ::env(DOC_PICTURE)]} {
  source [file join $flow_dir $::env(BLOCK) picture.tcl]
  document_picture $area $::env(DOC_PICTURE)
  exit
}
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
