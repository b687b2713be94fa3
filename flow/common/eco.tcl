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
set eco_ports [dict create]
source $::env(ECO_PORTS)

# NAMES
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO no pin $pin on $inst_name"
  }
  return $iterm
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# NEW CELLS AND NETS
# Every cell and net the ECO makes is kept, for placement, routing and the report.
set ::eco_cells {}
set ::eco_nets {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_nets $net
  }
  return $net
}

# eco_cell NAME MASTER {PIN NET ...}: NET is a net object or the name of a new net.
proc eco_cell {name master connections} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $connections {
    if {[string match *_p_odb__dbNet $net]} {
      set object $net
    } else {
      set object [eco_net $net]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO no pin $pin on $master"
    }
    $iterm connect $object
  }
  lappend ::eco_cells $inst
  return $inst
}

# PORT NETS OF A UNIT
# A port bit's net is the net on its driver's output. Its readers inside the
# unit are found on that net and behind the buffers that layout added, and must
# be the cells that synthesis connected; a reader whose like pins were swapped
# is found on its other pin.
proc port_net {bit} {
  lassign [dict get $::eco_ports $bit driver] inst_name pin
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO driver $inst_name/$pin of $bit drives no net"
  }
  if {![reaches_sink $net $bit]} {
    error "ECO $bit's net [$net getName] no longer reaches a reader that synthesis connected"
  }
  return $net
}

# Repair may move a port's readers to a net of the same function behind an
# inverter pair, and give the driver's own net the other polarity. In the
# slice of 101 x 183 um the arbiter's reset pin so read the dispatch reader's
# inverted reset. A port net must still reach one of its readers of synthesis
# through buffers.
proc reaches_sink {net bit} {
  set sinks [dict get $::eco_ports $bit sinks]
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact -index 0 $sinks [$inst getName]] >= 0} {
        return 1
      }
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {[lsearch -exact $seen $next] < 0} {
          lappend pending $next
        }
      }
    }
  }
  return 0
}

# The net on the pin of a port's reader of synthesis, for a port whose only
# readers the edit replaces. Every such pin must lie on one net.
proc sink_net {bit} {
  set nets {}
  foreach reader [dict get $::eco_ports $bit sinks] {
    lassign $reader inst_name pin
    set net [[eco_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
      error "ECO reader $inst_name/$pin of $bit is on no net"
    }
    lappend nets [$net getName]
  }
  if {[llength [lsort -unique $nets]] != 1} {
    error "ECO readers of $bit lie on several nets: [lsort -unique $nets]"
  }
  return [[ord::get_db_block] findNet [lindex $nets 0]]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $nets]
}

# Timing repair may rebuild a port's gate as a copy that reads the same nets
# and give the unit's readers to the copy. Such a copy's net is searched too.
proc port_copies {bit} {
  lassign [dict get $::eco_ports $bit driver] inst_name pin
  set driver [[eco_iterm $inst_name $pin] getInst]
  set inputs [input_nets $driver]
  set copies {}
  foreach reader [dict get $::eco_ports $bit sinks] {
    set inst [[ord::get_db_block] findInst [lindex $reader 0]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $copies $net] >= 0} {
        continue
      }
      foreach other [$net getITerms] {
        set copy [$other getInst]
        if {[$other isOutputSignal] && $copy ne $driver && ![[$copy getMaster] isSequential]
            && [input_nets $copy] eq $inputs} {
          puts "ECO [$copy getName] repeats the gate of $bit for [$inst getName]"
          lappend copies $net
        }
      }
    }
  }
  return $copies
}

proc port_readers {bit prefix} {
  set readers {}
  set pending [concat [list [port_net $bit]] [port_copies $bit]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match $prefix* [$inst getName]]} {
        lappend readers $iterm
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  set found {}
  foreach iterm $readers {
    lappend found [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  set expected {}
  foreach reader [dict get $::eco_ports $bit sinks] {
    lappend expected [list [lindex $reader 0] [lindex $reader 1]]
  }
  foreach reader $expected {
    if {[lsearch -exact $::eco_removed [lindex $reader 0]] >= 0} {
      continue
    }
    if {[lsearch -exact $found $reader] < 0} {
      lassign $reader inst_name pin
      set swapped [lsearch -all -inline -index 0 $found $inst_name]
      if {[llength $swapped] == 0} {
        error "ECO $inst_name/$pin no longer reads $bit"
      }
      puts "ECO $inst_name reads $bit on [lindex $swapped 0 1] in place of $pin"
    }
  }
  foreach reader $found {
    if {[lsearch -exact -index 0 $expected [lindex $reader 0]] < 0} {
      error "ECO [join $reader /] reads $bit but synthesis did not connect it"
    }
  }
  return $readers
}

proc move_readers {readers net} {
  foreach iterm $readers {
    lappend ::eco_moved_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
  return [llength $readers]
}
set ::eco_moved_nets {}

# DEAD LOGIC
# Removes the cells that drive only the given net once it has no reader, and
# then those that drove only them.
proc sweep_from {net} {
  set removed 0
  set pending [list [$net getName]]
  while {[llength $pending] > 0} {
    set net [$::block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    puts "ECO removes [$driver getName] ([[$driver getMaster] getName])"
    lappend ::eco_removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend ::eco_swept_nets {*}$inputs
    lappend pending {*}$inputs
  }
  return $removed
}
set ::eco_swept_nets {}
set ::eco_removed {}

# CLOCK LEAVES
# A leaf of the ungated tree leads back to the clock port through buffers alone.
proc ungated_leaf {net clock_port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver] && ![string match INV* [[$driver getMaster] getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# START
stage_summary eco_start
set start_cells [llength [$block getInsts]]

# THE BLOCK'S EDIT
# It makes its cells with eco_cell, moves readers and lists its new flops in
# ::eco_flops and the flop whose chain position they take in ::eco_chain_before.
source [file join $flow_dir $::env(BLOCK) eco.tcl]

# FIRST PLACES
# Every new cell starts at the flop whose chain place the new flops take, and
# then goes to the mean of the pins it joins, a few times over, so that cells
# joined only to new cells follow those.
lassign [inst_center [eco_inst $::eco_chain_before]] start_x start_y
foreach inst $::eco_cells {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $::eco_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        lassign [inst_center $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# SCAN
# The new flops go into the chain ahead of the given flop, in the order of
# their places, and take its scan enable.
set before [eco_inst $::eco_chain_before]
set chain_in [[$before findITerm SI] getNet]
set enable [[$before findITerm SE] getNet]
set keyed {}
foreach flop $::eco_flops {
  lassign [inst_center $flop] x y
  lappend keyed [list $flop [expr {$x + $y}]]
}
set ordered {}
foreach entry [lsort -integer -index 1 $keyed] {
  lappend ordered [lindex $entry 0]
}
set previous $chain_in
foreach flop $ordered {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $enable
  set previous [[$flop findITerm QN] getNet]
}
[$before findITerm SI] disconnect
[$before findITerm SI] connect $previous
puts "ECO [llength $ordered] flops join the chain ahead of $::eco_chain_before"

# CLOCK
# The new flops join the leaf of the flop whose chain place they take. That
# flop reads their logic and its leaf is ungated; leaves nearby on the SRAMs'
# early branch are clocked up to 90 ps earlier.
set leaf [[$before findITerm CLK] getNet]
if {![ungated_leaf $leaf clk]} {
  error "ECO [$leaf getName] is not a leaf of the ungated tree"
}
foreach flop $::eco_flops {
  [$flop findITerm CLK] connect $leaf
}
puts "ECO [llength $::eco_flops] flops join [$leaf getName]"

# LEGAL PLACES
# Fill gives way around the new cells; every other cell is locked, so that only
# the new cells move, and fill closes the gaps again.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int(1.5 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict lappend fill_by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
  }
}
set freed 0
foreach inst $::eco_cells {
  set box [$inst getBBox]
  set first_row [expr {([$box yMin] - $margin) / $row_height}]
  set last_row [expr {([$box yMax] + $margin) / $row_height}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    if {![dict exists $fill_by_row $row]} {
      continue
    }
    set kept {}
    foreach other [dict get $fill_by_row $row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] - $margin && [$other_box xMin] < [$box xMax] + $margin} {
        odb::dbInst_destroy $other
        incr freed
      } else {
        lappend kept $other
      }
    }
    dict set fill_by_row $row $kept
  }
}
puts "ECO $freed fill cells make way"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
check_placement -verbose
global_connect
stage_summary eco_placed

# ROUTING
# Only the nets whose pins changed are routed again.
set touched {}
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach name [concat $::eco_moved_nets $::eco_swept_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1
puts "ECO [llength $::eco_cells] cells added, [llength $touched] nets routed again"

# REPAIR ON EXTRACTED WIRES
# The new gates are sized on the routed wires, with the ECO's own margin, and
# the old cells then move only where a resized or new cell needs the room.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $reports eco_routed.spef]
time_wires read_spef [file join $reports eco_routed.spef]
stage_summary eco_routed
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options SETUP_REPAIR_OPTIONS]
unset_dont_use [get_lib_cells $hold_masters]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options HOLD_REPAIR_OPTIONS]
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement $fill_masters
check_placement -verbose
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1

# FINAL DATABASE
global_connect
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells $fill_masters $::env(OUTPUT).v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(OUTPUT).spef
time_wires read_spef $::env(OUTPUT).spef
stage_reports eco $reports
