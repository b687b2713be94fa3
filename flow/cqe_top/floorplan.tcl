set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY ROLE
set slices {}
set queue_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cqe_slice { lappend slices [$inst getName] }
    fakeram7_256x32 { lappend queue_banks [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
set queue_banks [lsort -dictionary $queue_banks]
if {[llength $slices] != 4 || [llength $queue_banks] != 4} {
  error "top needs four slices and four ready-queue SRAMs, found [llength $slices] and [llength $queue_banks]"
}
set slice_master [[ord::get_db] findMaster cqe_slice]
set queue_master [[ord::get_db] findMaster fakeram7_256x32]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]

# CORE SIZE
# West to east: four slices with channels between them, then the east column.
# South to north: the crossbar strip, the slices, the first pass-through stage.
proc on_grid {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set core_width [on_grid [expr {4 * $slice_width + 3 * $slice_channel + $east_column}] [expr {2 * $site_width}]]
set south_height [on_grid $south_strip $row_height]
set slice_rows [on_grid $slice_height $row_height]
set core_height [expr {$south_height + $slice_rows + $north_rows * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "FLOORPLAN core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# SLICES
# One orientation for all four, so their pins face the crossbar strip alike.
set slice_y [expr {$margin_y + $south_height}]
set index 0
foreach name $slices {
  set x [expr {floor(($margin_x + $index * ($slice_width + $slice_channel)) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# READY QUEUE
# Stacked at the north end of the east column, flush with the core's east edge,
# pins facing west into the column's logic; the south end stays free for the
# response registers and steering next to the response pins.
set queue_x [expr {$margin_x + $core_width - $queue_width}]
set queue_gap [expr {4 * $row_height}]
set queue_top [expr {$margin_y + $core_height}]
set index 0
foreach name $queue_banks {
  set y [on_grid [expr {$queue_top - ($index + 1) * $queue_height - $index * $queue_gap}] $row_height]
  set y [expr {$y - $row_height}]
  place_macro -macro_name $name -location [list $queue_x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join $flow_dir common taps.tcl]

# SUPPLY GRID
# M1 and M2 rails, M6 and M7 straps over the whole die. The M6 straps cross
# every slice and land on its M5 straps. The rails reach M6 through short M5
# straps in the strips, channels and east column, and the ready-queue SRAMs
# get M5 straps of their own.
# The top is fed only at the feed rows, 27.7 um apart, and the drop check
# draws each slice's current at its middle. With M7 every 21.6 um and M6
# every 10.8 um the drop was 11.8% there; with M7 every 2.7 um, also over
# the slices, and wide M6 it is under 2%. No M6 pair may straddle a slice's
# north or south edge, where the via arrays of both grids would meet.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, wider than the default array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -macro -name slices -cells cqe_slice -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 1.0
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -macro -name queue -cells fakeram7_256x32 -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
pdngen

# PINS
# Core groups run west to east in core order along the south edge, each with its
# park and dispatch pins and an eighth of pb_out; responses on the east edge near
# the south-east corner. clk stands in the middle of the south edge, between
# cores 3 and 4, under the channel between slices 1 and 2, so that the tree
# starts at the middle of the die: from the south-east corner, its farthest
# registers lay 650 um away and its mean latency was 724 ps at SS on
# extracted wires. pb_in runs along the north edge in bit order at a fixed
# pitch (1.584 um), with the second clock, resets and scan beside it. The
# order file fixes every pin's place; it was written from the pin placer's
# layout in one region of 54.4 um for each core group, 2 um for clk and the
# south 78 um of the east edge for the responses.
source [file join $flow_dir common pin_order.tcl]
place_pin_order [file join $flow_dir cqe_top pins.csv]

# PASS-THROUGH STAGES
# Fences keep the first stage in the north strip beside pb_in and the second
# in the top rows of the south strip, so the bus crosses the slices once, from
# strip to strip. In the bottom rows the second stage crowded the core pins.
# Each stage has a fence per core group, over the pins of its 36 bits: pb_in
# in the north, the core group's pb_out in the south. With one fence across
# the strip, global placement once put 244 of the 288 second-stage flops over
# 50 um east or west of their first stage, and the longest wires missed setup
# at placement by 178 ps. Each strip's reset synchroniser joins the middle
# group, and each flop takes along the gate in front of its D (the reset
# gating). The rest of the south strip stays free for the crossbars. The
# regions here are inclusive: their members stay inside, and tree and repair
# buffers may stand among them.
proc stage_fence {name west east lower upper members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($lower * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($upper * $dbu)}]
  set count 0
  foreach inst $members {
    $region addInst $inst
    incr count
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL"} {
      continue
    }
    foreach term [[$data_pin getNet] getITerms] {
      set gate [$term getInst]
      if {[$term isOutputSignal] && [llength [$gate getITerms]] <= 5 && [$gate getRegion] eq "NULL"} {
        $region addInst $gate
        incr count
      }
    }
  }
  return $count
}
set north_lower [expr {$slice_y + $slice_rows}]

# The wires from stage to stage stay unbuffered over the slices, where only
# M6 and M7 are free (300 um cost about 60 ps) and buffers could stand only in
# the channels, which made the wires detour. Each first-stage flop drives its
# wire through a strong buffer of its own beside it: driven by the flop's QN
# (SDFHx3), the longest wires, 260 to 300 um, reached 300 to 322 ps of slew
# at SS against 320 ps. The flop's own net, to the buffer and the next flop
# of its scan chain, stays short, so the flop is the smallest.
# In the top of 470 um the longest wires, 231 um on M6 and M7 among their
# neighbours, read 357 ps of slew at SS in sign-off's extraction against 320 ps.
# On those layers they take twice the width and spacing.
create_ndr -name pass_through_wire -width {M6:M7 *2} -spacing {M6:M7 *2}
set stage_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set stage_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set drivers 0
foreach inst [$block getInsts] {
  if {![regexp {pass_through\.north_stage\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  $inst swapMaster $stage_flop
  set output [$inst findITerm QN]
  set wire [$output getNet]
  $wire setDoNotTouch 0
  $output disconnect
  set local [odb::dbNet_create $block "u_pass_through.north_stage_q_$bit"]
  $output connect $local
  set driver [odb::dbInst_create $block $stage_driver "u_pass_through.north_drive_$bit"]
  [$driver findITerm A] connect $local
  [$driver findITerm Y] connect $wire
  $driver setDoNotTouch 1
  $wire setDoNotTouch 1
  assign_ndr -ndr pass_through_wire -net [$wire getName]
  incr drivers
}
puts "FLOORPLAN $drivers pass-through wires driven by $stage_driver"

set north_upper [expr {$margin_y + $core_height}]
set south_upper [expr {floor(($slice_y - $macro_halo) / $row_height) * $row_height}]
set south_lower [expr {$south_upper - 4 * $row_height}]
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set groups 8
set group_bits 36
set middle_group [expr {$groups / 2}]

proc pin_x {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# Each group's span along its edge, from its pins, split halfway to the next.
proc group_bounds {bus groups group_bits die_east} {
  for {set group 0} {$group < $groups} {incr group} {
    set xs {}
    for {set bit [expr {$group * $group_bits}]} {$bit < ($group + 1) * $group_bits} {incr bit} {
      lappend xs [pin_x "$bus\[$bit\]"]
    }
    set xs [lsort -real $xs]
    set low($group) [lindex $xs 0]
    set high($group) [lindex $xs end]
  }
  set bounds {}
  for {set group 0} {$group < $groups} {incr group} {
    set west [expr {$group == 0 ? 0.0 : ($high([expr {$group - 1}]) + $low($group)) / 2}]
    set east [expr {$group == $groups - 1 ? $die_east : ($high($group) + $low([expr {$group + 1}])) / 2}]
    lappend bounds [list $west $east]
  }
  return $bounds
}

for {set group 0} {$group < $groups} {incr group} {
  set north_members($group) {}
  set south_members($group) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {pass_through\.(north_stage|north_drive_|south_stage)\\?\[?([0-9]+)} $name -> stage bit]} {
    set group [expr {$bit / $group_bits}]
    if {$stage eq "south_stage"} {
      lappend south_members($group) $inst
    } else {
      lappend north_members($group) $inst
    }
  } elseif {[string match *u_pb_north_sync* $name]} {
    lappend north_members($middle_group) $inst
  } elseif {[string match *u_pb_south_sync* $name]} {
    lappend south_members($middle_group) $inst
  }
}
set north_bounds [group_bounds pb_in $groups $group_bits $die_east]
set south_bounds [group_bounds pb_out $groups $group_bits $die_east]
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $north_bounds $group] west east
  set north_count [stage_fence pass_north_$group $west $east $north_lower $north_upper $north_members($group)]
  lassign [lindex $south_bounds $group] west east
  set south_count [stage_fence pass_south_$group $west $east $south_lower $south_upper $south_members($group)]
  puts [format "FENCE pass-through group %d holds %d cells in the north and %d in the south" \
    $group $north_count $south_count]
}

# EAST COLUMN
# The ready queue, the dispatcher and the configuration decoder are kept
# together beside the ready-queue SRAMs. The response steering stays free,
# since its queues take each slice's ready signal in the cycle it arrives.
# As an exclusive fence the column kept out the reset tree's buffers, and the
# ready-queue pointers missed setup by 130 ps at placement; inclusive, 66 ps.
set east_region [odb::dbRegion_create $block east_column]
$east_region setRegionType INCLUSIVE
odb::dbBox_create $east_region [expr {round(($margin_x + 4 * $slice_width + 3 * $slice_channel) * $dbu)}] \
  [expr {round($slice_y * $dbu)}] [expr {round(($margin_x + $core_width) * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(ready_queue|dispatcher|config_decoder)\.} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $east_region addInst $inst
    incr members
  }
}
puts "FENCE east_column holds $members cells"

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
