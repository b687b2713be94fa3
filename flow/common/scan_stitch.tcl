# ORDER BY LOCATION
# Rows of the given height, west to east and east to west in turn.
proc snake_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $object]
  }
  # lsort is a merge sort, so the second sort keeps the order within a row
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  set objects {}
  foreach entry $sorted {
    lappend objects [lindex $entry 2]
  }
  return $objects
}

# ORDER BY CLOCK GATE
# Links between the branches of two clock gates see the skew between them,
# which parts high in the tree, and took about 2,200 hold cells at the top
# when the chains ran by place alone. The flops of one gate therefore follow
# each other, in rows, and the gates follow the rows by the centre of their
# flops. Flops on the clock's own net are grouped by square tiles.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc gate_order {items band tile} {
  set groups [dict create]
  foreach item $items {
    lassign $item object x y
    set gate [clock_gate_of $object]
    if {$gate eq ""} {
      set gate "tile [expr {int($x / $tile)}] [expr {int($y / $tile)}]"
    }
    dict lappend groups $gate $item
  }
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    lappend centres [list $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set objects {}
  foreach gate [snake_order $centres $band] {
    set objects [concat $objects [snake_order [dict get $groups $gate] $band]]
  }
  puts "SCAN [llength $items] flops in [dict size $groups] clock gate groups"
  return $objects
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# First stage of a synchroniser: its D comes from an asynchronous port,
# straight or through the port's buffers.
proc is_synchroniser_input {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $::async_inputs [$bterm getName]] >= 0} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# PORT BUFFERS OF THE SCAN PORTS
# Ports that synthesis left open or tied got no buffer at placement, so the
# chains' ports get theirs here, beside the pin; one that has a buffer is
# joined behind it.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc add_port_buffer {bterm} {
  set block [ord::get_db_block]
  set outside [$bterm getNet]
  set name "[string map {[ _ ] {}} [$bterm getName]]_port_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
  set inside [odb::dbNet_create $block "${name}_net"]
  foreach term [$outside getITerms] {
    $term disconnect
    $term connect $inside
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm Y] connect $outside
    [$buffer findITerm A] connect $inside
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A net left with no load and no port is removed with its tie cells.
proc remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    $term disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The net on the logic side of a port's buffer, which is added if missing.
proc inner_port_net {bterm} {
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    set buffer [add_port_buffer $bterm]
  }
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
  return [[$buffer findITerm $pin] getNet]
}

# SCAN FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root [concat [list $inst] [inst_center $inst]]
  }
}
foreach root [dict keys $domains] {
  if {![dict exists $scan_chains $root]} {
    error "SCAN [llength [dict get $domains $root]] scan flops on clock '$root', which has no chains"
  }
}

# STITCH
set scan_port_buffer BUFx4_ASAP7_75t_R
set enable_net [inner_port_net [$block findBTerm scan_en]]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
foreach {root count} $scan_chains {
  set flops [gate_order [dict get $domains $root] $band [expr {30 * $dbu}]]
  set first_port [lindex [dict get $scan_ports $root] 0]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set stop [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $start $stop]
    set port [expr {$first_port + $chain}]

    # Each chain runs towards its scan_out pin.
    set out_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
    lassign [inst_center [lindex $members 0]] first_x first_y
    lassign [inst_center [lindex $members end]] last_x last_y
    set first_distance [expr {abs($first_x - [$out_box xMin]) + abs($first_y - [$out_box yMin])}]
    set last_distance [expr {abs($last_x - [$out_box xMin]) + abs($last_y - [$out_box yMin])}]
    if {$first_distance < $last_distance} {
      set members [lreverse $members]
    }
    if {[is_synchroniser_input [lindex $members end]]} {
      set members [concat [list [lindex $members end]] [lrange $members 0 end-1]]
    }

    set previous [inner_port_net [$block findBTerm "scan_in\[$port\]"]]
    foreach inst $members {
      [$inst findITerm SE] connect $enable_net
      set untouchable [$previous isDoNotTouch]
      $previous setDoNotTouch 0
      [$inst findITerm SI] connect $previous
      $previous setDoNotTouch $untouchable
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # The port's tie-off from synthesis gives way to the chain's last flop.
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set buffer [port_buffer $scan_out]
    if {$buffer eq ""} {
      set tie_net [$scan_out getNet]
      $scan_out disconnect
      remove_tie $tie_net
      $scan_out connect [odb::dbNet_create $block "scan_out_${port}_port"]
      set buffer [add_port_buffer $scan_out]
    }
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    remove_tie $tie_net
    set untouchable [$previous isDoNotTouch]
    $previous setDoNotTouch 0
    $buffer_input connect $previous
    $previous setDoNotTouch $untouchable
    puts "SCAN chain $port on $root: [llength $members] flops"
  }
}

# SCAN ENABLE TREE
# Every scan enable pin (scan flops, clock gates, slices) goes back onto the
# net behind the port's buffer, the buffers and inverter pairs that placement
# repair had put there are removed, and the sinks are then grouped by
# location, each group behind one buffer, level by level.
set tree_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set tree_fanout 24
set old_buffers {}
set frontier [list [list $enable_net 0]]
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net inverted
  set frontier [lrange $frontier 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend old_buffers $inst
      lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
    } elseif {$inverted} {
      error "SCAN [$inst getName] takes scan_en inverted"
    } elseif {$net ne $enable_net} {
      $term disconnect
      $term connect $enable_net
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set level 0
while {1} {
  set sinks {}
  foreach term [$enable_net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [concat [list $term] [inst_center [$term getInst]]]
    }
  }
  if {[llength $sinks] <= $tree_fanout} {
    break
  }
  set ordered [snake_order $sinks [expr {($level + 1) * 8 * $dbu}]]
  set groups [expr {([llength $ordered] + $tree_fanout - 1) / $tree_fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $tree_fanout}] [expr {($group + 1) * $tree_fanout - 1}]]
    # Buffer and net need distinct names, or the netlist written from the
    # database declares one name twice.
    set name scan_enable_l${level}_$group
    set buffer [odb::dbInst_create $block $tree_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach term $members {
      lassign [inst_center [$term getInst]] term_x term_y
      incr x $term_x
      incr y $term_y
      $term disconnect
      $term connect $net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
  }
  incr level
}
puts "SCAN scan_en tree of $level levels"
