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

set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer [lindex [split $meco_layers -] 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex [split $meco_layers -] 1]] getRoutingLevel]

# best_tap NET X Y: {DISTANCE LAYER X Y STRETCH HORIZONTAL WIRE SHORT} of
# the net's wire on the change's layers nearest to (X, Y), or an empty list.
# The tap is a stretch of the wire clear of the net's vias, so that the net
# keeps all its other metal in the routing session; a stretch under twelve
# widths serves only where no longer one does.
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
    if {$level < $::lowest || $level > $::highest} {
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
      if {$best eq "" || $short < [lindex $best 7] || ($short == [lindex $best 7] && $distance < [lindex $best 0])} {
        set best [list $distance $layer $near_x $near_y [list $low $high] $horizontal \
          [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $short]
      }
    }
  }
  return $best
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
  set choice [list $net [best_tap $net $x $y]]
  if {[lindex $choice 1] eq "" || [lindex $choice 1 7]} {
    foreach other [same_value_nets $net] {
      set tap [best_tap $other $x $y]
      if {$tap eq ""} {
        continue
      }
      set current [lindex $choice 1]
      if {$current eq "" || [lindex $tap 7] < [lindex $current 7] \
          || ([lindex $tap 7] == [lindex $current 7] && [lindex $tap 0] < [lindex $current 0])} {
        set choice [list $other $tap]
      }
    }
  }
  lassign $choice tap_net tap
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
  lassign [dict get $tap_of $name] distance layer tap_x tap_y stretch horizontal wire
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
  puts $branch_file "[$branch getName] $name [$layer getName] [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}] [expr {$distance / 1000.0}]"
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
