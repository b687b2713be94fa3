set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
set out $::env(MECO_OUT)
file mkdir $out

# BASE LAYOUT
# Read from the DEF, since the held nets are made special below, which a
# database read from its own file does not survive.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer [lindex [split $meco_layers -] 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex [split $meco_layers -] 1]] getRoutingLevel]

# A tap's cost is its distance from the new pins, plus a penalty for a
# stretch under twelve widths, which gives the router's branch less room: a
# short stretch serves where no long one lies within that penalty.
set short_tap_penalty 5000
proc tap_cost {distance short} {
  return [expr {$distance + ($short ? $::short_tap_penalty : 0)}]
}

# best_tap NET X Y: {DISTANCE LAYER X Y STRETCH HORIZONTAL WIRE SHORT} of
# the net's wire on the change's layers nearest to (X, Y), or an empty list.
# The tap is a stretch of the wire clear of the net's vias, so that the net
# keeps all its other metal in the routing session.
proc best_tap {net x y} {
  set best ""
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  # the net's vias, by layer name, as boxes
  set vias [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict lappend vias [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    set box [$shape getBox]
    set width [expr {min([$box dx], [$box dy])}]
    if {$level < $::lowest || $level > $::highest || [avoided_tap $net $layer $box]} {
      continue
    }
    set horizontal [expr {[$box dx] > [$box dy]}]
    set gap [expr {[$layer getSpacing] + $width}]
    # stretches of the wire clear of the net's vias on its layer by a
    # spacing and a width
    set from [expr {$horizontal ? [$box xMin] : [$box yMin]}]
    set to [expr {$horizontal ? [$box xMax] : [$box yMax]}]
    set cuts {}
    if {[dict exists $vias [$layer getName]]} {
      foreach via_box [dict get $vias [$layer getName]] {
        lassign $via_box vx1 vy1 vx2 vy2
        if {$vx2 < [$box xMin] || $vx1 > [$box xMax] || $vy2 < [$box yMin] || $vy1 > [$box yMax]} {
          continue
        }
        lappend cuts [expr {$horizontal ? $vx1 - $gap : $vy1 - $gap}] [expr {$horizontal ? $vx2 + $gap : $vy2 + $gap}]
      }
    }
    set free [list [list $from $to]]
    foreach {cut_low cut_high} $cuts {
      set next {}
      foreach stretch $free {
        lassign $stretch low high
        if {$cut_high <= $low || $cut_low >= $high} {
          lappend next $stretch
          continue
        }
        if {$cut_low > $low} {
          lappend next [list $low $cut_low]
        }
        if {$cut_high < $high} {
          lappend next [list $cut_high $high]
        }
      }
      set free $next
    }
    foreach stretch $free {
      lassign $stretch low high
      if {$high - $low < 2 * $width} {
        continue
      }
      if {$horizontal} {
        set near_x [expr {max($low, min($high, $x))}]
        set near_y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set near_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set near_y [expr {max($low, min($high, $y))}]
      }
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      set short [expr {$high - $low < 12 * $width}]
      if {$best eq "" || [tap_cost $distance $short] < [tap_cost [lindex $best 0] [lindex $best 7]]} {
        set best [list $distance $layer $near_x $near_y [list $low $high] $horizontal \
          [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $short]
      }
    }
  }
  set landing [landing_tap $net $x $y]
  if {$landing ne "" && ($best eq ""
      || [lindex $landing 0] + $::landing_penalty < [tap_cost [lindex $best 0] [lindex $best 7]])} {
    return $landing
  }
  return $best
}

# LANDING TAPS
# A net that runs on the held layers may come down into the change's layers
# only in stacks of vias at its pins, with no stretch to tap. Its branch
# then starts from a tap laid on the top layer of the change, in line with
# the metal where such a stack lands from above and a landing gap from it,
# clear of every other net's metal on that layer; the splice bridges the gap
# (scripts/meco_splice.py), so that in the layout the branch grows out of
# the landing. The routing session keeps the landing gap between the held
# landing and the tap.
set landing_gap 100
set landing_length 300
set landing_clearance 60
set landing_penalty 2000
set landing_bin 5000
set top_layer [$tech findRoutingLayer $highest]

# Boxes on the top layer of the change, of every net and pin, by bins.
proc index_top_layer {} {
  set ::occupied [dict create]
  set top [$::top_layer getName]
  set add {{name x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $::landing_bin}]} {$bx <= $x2 / $::landing_bin} {incr bx} {
      for {set by [expr {$y1 / $::landing_bin}]} {$by <= $y2 / $::landing_bin} {incr by} {
        dict lappend ::occupied $bx,$by [list $name $x1 $y1 $x2 $y2]
      }
    }
  }}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] ne $top && [[$via getTopLayer] getName] ne $top} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ne $top} {
          continue
        }
        apply $add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne $top && [[$via getTopLayer] getName] ne $top} {
            continue
          }
        } elseif {[[$sbox getTechLayer] getName] ne $top} {
          continue
        }
        apply $add $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top} {
          apply $add [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

# clear_of_others NAME X1 Y1 X2 Y2: whether no other net's box on the top
# layer comes within the landing clearance of the box.
proc clear_of_others {name x1 y1 x2 y2} {
  if {![info exists ::occupied]} {
    index_top_layer
  }
  set c $::landing_clearance
  for {set bx [expr {($x1 - $c) / $::landing_bin}]} {$bx <= ($x2 + $c) / $::landing_bin} {incr bx} {
    for {set by [expr {($y1 - $c) / $::landing_bin}]} {$by <= ($y2 + $c) / $::landing_bin} {incr by} {
      if {![dict exists $::occupied $bx,$by]} {
        continue
      }
      foreach item [dict get $::occupied $bx,$by] {
        lassign $item other ox1 oy1 ox2 oy2
        if {$other ne $name && $ox2 > $x1 - $c && $ox1 < $x2 + $c && $oy2 > $y1 - $c && $oy1 < $y2 + $c} {
          return 0
        }
      }
    }
  }
  return 1
}

# landing_tap NET X Y: a tap in best_tap's form, with a ninth element, the
# bridge {LAYER V|H COLUMN VIA LOW HIGH} (database units): on a vertical or
# horizontal layer, the column of the landing, the via's place along it, and
# the tap's span; or an empty list.
proc landing_tap {net x y} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set top [$::top_layer getName]
  set width [$::top_layer getWidth]
  set vertical [expr {[$::top_layer getDirection] eq "VERTICAL"}]
  set landings {}
  set metal {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] eq $top} {
        lappend landings [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {[[$via getBottomLayer] getName] eq $top || [[$via getTopLayer] getName] eq $top} {
        lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {[[$shape getTechLayer] getName] eq $top} {
      lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  set name [$net getName]
  foreach landing $landings {
    lassign $landing cx cy
    # the net's metal on the top layer in line with the landing
    set low ""
    set high ""
    foreach box $metal {
      lassign $box x1 y1 x2 y2
      if {$vertical ? ($x1 <= $cx && $x2 >= $cx && $y2 >= $cy - 1000 && $y1 <= $cy + 1000)
                    : ($y1 <= $cy && $y2 >= $cy && $x2 >= $cx - 1000 && $x1 <= $cx + 1000)} {
        set from [expr {$vertical ? $y1 : $x1}]
        set to [expr {$vertical ? $y2 : $x2}]
        set low [expr {$low eq "" ? $from : min($low, $from)}]
        set high [expr {$high eq "" ? $to : max($high, $to)}]
      }
    }
    if {$low eq ""} {
      continue
    }
    foreach side {1 -1} {
      if {$side > 0} {
        set tap_low [expr {$high + $::landing_gap}]
        set tap_high [expr {$tap_low + $::landing_length}]
        set bridge [list $high $tap_low]
      } else {
        set tap_high [expr {$low - $::landing_gap}]
        set tap_low [expr {$tap_high - $::landing_length}]
        set bridge [list $tap_high $low]
      }
      set half [expr {$width / 2}]
      if {$vertical} {
        set box [list [expr {$cx - $half}] $tap_low [expr {$cx + $half}] $tap_high]
        set span [list [expr {$cx - $half}] [lindex $bridge 0] [expr {$cx + $half}] [lindex $bridge 1]]
      } else {
        set box [list $tap_low [expr {$cy - $half}] $tap_high [expr {$cy + $half}]]
        set span [list [lindex $bridge 0] [expr {$cy - $half}] [lindex $bridge 1] [expr {$cy + $half}]]
      }
      if {[avoided_landing $net $box] || ![clear_of_others $name {*}$box] || ![clear_of_others $name {*}$span]} {
        continue
      }
      lassign $box x1 y1 x2 y2
      if {$vertical} {
        set near_x $cx
        set near_y [expr {max($tap_low, min($tap_high, $y))}]
      } else {
        set near_x [expr {max($tap_low, min($tap_high, $x))}]
        set near_y $cy
      }
      # The bridge joins points of the wiring: the landing's via and a point
      # of the branch on the tap, which the splice finds.
      set bridge [list $top [expr {$vertical ? "V" : "H"}] [expr {$vertical ? $cx : $cy}] \
        [expr {$vertical ? $cy : $cx}] $tap_low $tap_high]
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $::top_layer $near_x $near_y [list $tap_low $tap_high] [expr {!$vertical}] \
          [list $top $x1 $y1 $x2 $y2] 0 $bridge]
      }
    }
  }
  return $best
}

proc avoided_landing {net box} {
  lassign $box x1 y1 x2 y2
  foreach avoided $::avoid_taps {
    lassign $avoided name layer_name x y
    if {$name eq [$net getName] && $layer_name eq [$::top_layer getName]
        && $x > $x1 - 1000 && $x < $x2 + 1000 && $y > $y1 - 1000 && $y < $y2 + 1000} {
      return 1
    }
  }
  return 0
}

# same_value_nets NET: the nets that carry the net's value through buffers,
# ahead of it and behind it, a few buffers deep.
proc same_value_nets {net} {
  set found {}
  set ahead $net
  for {set step 0} {$step < 4} {incr step} {
    set driver [driver_of $ahead]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set ahead [[$driver findITerm A] getNet]
    lappend found $ahead
  }
  set frontier [list $net]
  for {set step 0} {$step < 3} {incr step} {
    set next {}
    foreach behind $frontier {
      foreach iterm [$behind getITerms] {
        set reader [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$reader getMaster] getName]]} {
          set out [[$reader findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
            lappend found $out
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}


# tap_for NET X Y: {TAP_NET TAP}, the best tap near (X, Y) on the net or on
# a net that carries its value through buffers; TAP is empty where none has
# wire on the change's layers.
proc tap_for {net x y} {
  set choice [list $net [best_tap $net $x $y]]
  foreach other [same_value_nets $net] {
    set tap [best_tap $other $x $y]
    if {$tap eq ""} {
      continue
    }
    set current [lindex $choice 1]
    if {$current eq "" || [tap_cost [lindex $tap 0] [lindex $tap 7]] < [tap_cost [lindex $current 0] [lindex $current 7]]} {
      set choice [list $other $tap]
    }
  }
  return $choice
}

# AVOIDED SPARES AND TAPS
# A file of an earlier pass (MECO_AVOID), lines "spare NAME" and "tap NET
# LAYER X Y" (um): spares and taps that the router's check of that pass's
# spliced layout found in a violation.
set avoid_spares [dict create]
set avoid_taps {}
if {[info exists ::env(MECO_AVOID)] && [file exists $::env(MECO_AVOID)]} {
  set file [open $::env(MECO_AVOID)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "spare"} {
      dict set avoid_spares [lindex $line 1] 1
    } elseif {[lindex $line 0] eq "tap"} {
      lassign $line - net layer x y
      lappend avoid_taps [list $net $layer [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
    } elseif {[string trim $line] ne ""} {
      error "MECO unread line in $::env(MECO_AVOID): $line"
    }
  }
  close $file
  puts "MECO avoiding [dict size $avoid_spares] spares and [llength $avoid_taps] taps of earlier passes"
}

# avoided_tap NET LAYER BOX: whether an avoided tap of the net lies on or
# within a micron of the stretch's box.
proc avoided_tap {net layer box} {
  foreach avoided $::avoid_taps {
    lassign $avoided name layer_name x y
    if {$name eq [$net getName] && $layer_name eq [$layer getName]
        && $x > [$box xMin] - 1000 && $x < [$box xMax] + 1000 && $y > [$box yMin] - 1000 && $y < [$box yMax] + 1000} {
      return 1
    }
  }
  return 0
}

# THE CHANGE
source [file join $flow_dir $::env(BLOCK) meco.tcl]

foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "MECO the cell count changed from $cells_before to [llength [$block getInsts]]"
}
# NETS TO ROUTE
# A net that gains pins keeps its wires. A branch net joins the new pins to a
# tap, a block pin of the routing session laid along the net's own wire
# nearest to them, on M2 to M5; its wires are later added to the net's. In
# the routing session the tap takes that wire's place, so that no other net
# takes it, and the branch then ends on the wire in the layout. New and
# rerouted nets are routed whole.
set branch_nets [dict create]
foreach branch $branches {
  lassign $branch name inst_name pin
  dict lappend branch_nets $name [[$block findInst $inst_name] findITerm $pin]
}

# A net with no long wire on those layers is tapped on a net that carries the
# same value through buffers, and the new pins move there.
set taps [dict create]
dict for {name new_iterms} $branch_nets {
  set sum_x 0
  set sum_y 0
  foreach iterm $new_iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $new_iterms]}]
  set y [expr {$sum_y / [llength $new_iterms]}]
  set net [$block findNet $name]
  lassign [tap_for $net $x $y] tap_net tap
  if {$tap eq ""} {
    error "MECO net $name has no wire on $meco_layers to tap"
  }
  if {[$tap_net getName] ne $name} {
    foreach iterm $new_iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    puts "MECO [llength $new_iterms] new pins of $name join [$tap_net getName], which carries its value"
  }
  dict lappend taps [$tap_net getName] {*}$new_iterms
  dict set tap_of [$tap_net getName] $tap
}

write_def [file join $out edited.def]

set tapped_wires [dict create]
set routed_nets [concat $new_nets $rerouted]
set index 0
set branch_file [open [file join $out branches.txt] w]
dict for {name new_iterms} $taps {
  lassign [dict get $tap_of $name] distance layer tap_x tap_y stretch horizontal wire short bridge
  lassign [lrange $wire 1 4] x1 y1 x2 y2
  lassign $stretch low high
  set spacing [$layer getSpacing]
  dict set tapped_wires $name [concat $wire [list $low $high $spacing meco_branch_$index]]

  set branch [odb::dbNet_create $block meco_branch_$index]
  $branch setSigType SIGNAL
  foreach iterm $new_iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  set tap [odb::dbBTerm_create $branch meco_tap_$index]
  $tap setIoType INPUT
  set pin [odb::dbBPin_create $tap]
  if {$horizontal} {
    odb::dbBox_create $pin $layer $low $y1 $high $y2
  } else {
    odb::dbBox_create $pin $layer $x1 $low $x2 $high
  }
  $pin setPlacementStatus PLACED
  set line "[$branch getName] $name [$layer getName] [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}] [expr {$distance / 1000.0}]"
  if {$bridge ne ""} {
    append line " bridge $bridge"
  }
  puts $branch_file $line
  lappend routed_nets [$branch getName]
  incr index
}
close $branch_file

set list_file [open [file join $out routed.txt] w]
puts $list_file [join $routed_nets \n]
close $list_file

# HELD NETS
source [file join $flow_dir common meco_hold.tcl]

# ROUTING OF THE CHANGE
# Only the nets of the change are regular, so only they are routed, on the
# layers that the change may use.
set_routing_layers -signal $meco_layers
global_route
detailed_route -output_drc [file join $out route_drc.rpt]
write_def [file join $out routed_scratch.def]
