set block [ord::get_db_block]

# MACROS BY ROLE
set banks {}
set headers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks [$inst getName] }
    fakeram_256x64 { lappend headers [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $headers] != 1} {
  error "slice needs four payload banks and one header SRAM, found [llength $banks] and [llength $headers]"
}
set header [lindex $headers 0]

# CORE SIZE
# Height from the bank columns (two banks with a gap of four rows) over a
# pocket of rows along the south edge for the port registers; the frozen
# width, checked against the scan netlist's cells and the macros at the
# target utilization.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set header_master [[ord::get_db] findMaster fakeram_256x64]
set dbu [$block getDbUnitsPerMicron]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set header_width [expr {[$header_master getWidth] / double($dbu)}]
set header_height [expr {[$header_master getHeight] / double($dbu)}]
set macro_gap [expr {4 * $row_height}]
set pocket_height [expr {$south_pocket_rows * $row_height}]
set column_height [expr {$pocket_height + 2 * $bank_height + $macro_gap}]
set core_height [expr {ceil($column_height / $row_height - 1e-6) * $row_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * (1.0 + $placed_growth) + $macro_area}]
set core_width $frozen_core_width
set utilization [expr {$placed_area / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.0f um2 (scan), macros %.0f um2, core %.3f x %.3f um, %.1f%% when placed" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error [format "the frozen core width %.3f um gives %.1f%% utilization, not %.0f%%" \
    $core_width [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
}

# The die keeps a margin around the core for the supply ring, which also
# joins the straps over the west column to the rest of the grid.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# MACRO PLACEMENT
# SRAM pins are on the west edge of the unflipped macro, so the west column is
# mirrored and both columns face the central channel. The header SRAM stands
# at the north end of the channel, mid-way between the columns and mirrored,
# so that its pins face the dispatch side. In the middle of the channel it
# split the vertical buses between the bank pairs, and at its south end it
# took the rows of the compaction and write multiplexers (runs/011).
set west_x $margin_x
set east_x [expr {$margin_x + $core_width - $bank_width}]
set lower_y [expr {$margin_y + $pocket_height}]
set upper_y [expr {$lower_y + $bank_height + $macro_gap}]
set header_x [expr {round(($margin_x + ($core_width - $header_width) / 2) / $site_width) * $site_width}]
set header_y [expr {$margin_y + floor(($core_height - $header_height) / $row_height) * $row_height}]
place_macro -macro_name [lindex $banks 0] -location [list $west_x $lower_y] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $east_x $lower_y] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name $header -location [list $header_x $header_y] -orientation MY
foreach name [concat $banks $header] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join $flow_dir common taps.tcl]

# SUPPLY GRID
# M1 and M2 rails, M5 straps over the whole slice as its supply pins, SRAM M4
# pins joined from M5, and an M4/M5 ring in the die margin.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_ring -grid core -layers {M4 M5} -widths 0.12 -spacings 0.072 -core_offset 0.084
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# No halo on the SRAM grid: with one, the straps over the west column lose their vias to the ring.
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram_256x64} -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# PINS
# South edge only, over the pocket, grouped by interface: park beats west,
# dispatch east, responses, ready, clock, reset and scan between them. The
# order file fixes every pin's place; it was written from the pin placer's
# layout in the regions of 42%, 16% and 42% of the edge between the halos.
source [file join $flow_dir common pin_order.tcl]
place_pin_order [file join $flow_dir cqe_slice pins.csv]

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
