set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir common summary.tcl]
apply_eco_reserve on
set block [ord::get_db_block]
set reports $::env(REPORTS)

# PORT BUFFERS
# Every switching port meets a buffer before any logic, placed with the rest;
# clock inputs and tied ports are left out, and the scan ports get theirs when
# the chains are stitched.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding \
  -keep_resize_below_overflow $place_keep_resize

# SPARE CELLS
# Before the chains, which take the spare flops in by location.
source [file join $flow_dir common spares.tcl]

# SCAN CHAINS AND SCAN ENABLE TREE
source [file join $flow_dir common scan_stitch.tcl]

# FENCES END WITH GLOBAL PLACEMENT
# The detailed placer keeps every cell that is not a fence's member out of the
# fence, inclusive or not: at the top, the routed layout had no such cell in
# any fence, and the tree's leaf buffers of the east column stood 100 um
# west of their registers, in the channel beside slice 3, so that those
# registers were clocked 60 to 79 ps after the mean. Once the members stand
# where global placement put them, the fences are taken away, and the
# buffers of repair and of the tree stand beside their loads.
set fences 0
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
  incr fences
}
puts "PLACE $fences fences removed after global placement"

# HELD PORT BUFFERS
# Setup repair removes buffers that it finds needless, port buffers among
# them, and repairs put inverters and delay cells between port and buffer.
# So each port net that ends on buffers alone, and its buffers, are held
# from here on, the buffers moved to their pins for legalization to settle.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != [llength [$net getITerms]]} {
    continue
  }
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  foreach inst $buffers {
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    incr port_buffers
  }
  $net setDoNotTouch 1
}
puts "PORTS $port_buffers port buffers held"

# REPEATERS ON LONG WIRES
# A level may give repeat_span: a two-pin net whose ends lie farther apart
# north to south gets a repeater half way, which legalization moves beside the
# macro that it would stand on. At the top, the slices' scan outputs ran
# 220 um on neighbouring M7 tracks from the south strip to their ports on the
# north edge; sign-off's extraction put 47 of each one's 55 fF of coupling at
# the far end of the run and read 371 and 392 ps of slew at SS (limit 320),
# where the flow's own read 240. Held nets are left as they are, and the
# port buffers stand at their pins by now.
if {[info exists repeat_span]} {
  set dbu [$block getDbUnitsPerMicron]
  set repeater_master [[ord::get_db] findMaster $repeat_master]
  set repeated 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] != 2} {
      continue
    }
    set driver ""
    set load ""
    foreach term $terms {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        set load $term
      }
    }
    if {$driver eq "" || $load eq ""} {
      continue
    }
    set from [$driver getBBox]
    set to [$load getBBox]
    set from_y [expr {([$from yMin] + [$from yMax]) / 2}]
    set to_y [expr {([$to yMin] + [$to yMax]) / 2}]
    if {abs($to_y - $from_y) < $repeat_span * $dbu} {
      continue
    }
    # The held port buffer keeps its net; the other end moves to the new one.
    set name "[string map {[ _ ] _ . _ \\ {}} [$net getName]]_repeater"
    if {![[$load getInst] isDoNotTouch]} {
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set far [odb::dbNet_create $block "${name}_out"]
      $load disconnect
      $load connect $far
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $far
    } elseif {![[$driver getInst] isDoNotTouch]} {
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set near [odb::dbNet_create $block "${name}_in"]
      $driver disconnect
      $driver connect $near
      [$repeater findITerm A] connect $near
      [$repeater findITerm Y] connect $net
    } else {
      continue
    }
    set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]
    $repeater setLocation $x [expr {($from_y + $to_y) / 2}]
    $repeater setPlacementStatus PLACED
    $repeater setDoNotTouch 1
    incr repeated
  }
  puts "PLACE $repeated long wires repeated half way"
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT AND SETUP REPAIR
# Timing-driven placement leaves strings of small buffers on long nets of high
# fanout; at the top the engine reset to the ready-queue pointers missed by
# 66 ps so. One repair on the legal placement mends them before the tree.
detailed_placement
estimate_parasitics -placement
repair_timing -setup {*}[tool_options SETUP_REPAIR_OPTIONS]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# TIMING AT SS
# The layout SDC leaves scan_en free, so its paths are timed at the functional
# period too; the paths from every other start are reported beside them.
estimate_parasitics -placement
set functional_starts [concat [all_registers -clock_pins] \
  [delete_from_list [all_inputs] [get_ports {scan_en scan_in*}]]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > [file join $reports 2_place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports 2_place_hold.rpt]
report_checks -path_delay max -from $functional_starts -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > [file join $reports 2_place_setup_functional.rpt]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [lindex [find_timing_paths -path_group $name -path_delay max -group_path_count 1] 0]
  set functional [lindex [find_timing_paths -from $functional_starts -path_group $name -path_delay max -group_path_count 1] 0]
  if {$path ne "" && $functional ne ""} {
    puts [format "TIMING %s worst setup slack %.1f ps, %.1f ps without scan inputs" \
      $name [get_property $path slack] [get_property $functional slack]]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 2_place_electrical.rpt]
report_design_area
stage_summary 2_place

# QUICK GLOBAL ROUTE
source [file join $flow_dir common congestion.tcl]
source [file join $flow_dir common checks.tcl]

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
