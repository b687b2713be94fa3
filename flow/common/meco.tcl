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
write_def [file join $out edited.def]

# NETS TO ROUTE
# A net that gains pins keeps its wires. A branch net joins the new pins to a
# tap, a block pin of the routing session laid along the net's own wire
# nearest to them, on M2 to M5; its wires are later added to the net's. In
# the routing session that wire is the branch's, so that the tap lies in the
# clear and no other net takes its place, and the branch then ends on the
# wire in the layout. New and rerouted nets are
# routed whole.
set branch_nets [dict create]
foreach branch $branches {
  lassign $branch name inst_name pin
  dict lappend branch_nets $name [[$block findInst $inst_name] findITerm $pin]
}

set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer [lindex [split $meco_layers -] 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex [split $meco_layers -] 1]] getRoutingLevel]
set tapped_wires [dict create]
set routed_nets [concat $new_nets $rerouted]
set index 0
set branch_file [open [file join $out branches.txt] w]
dict for {name new_iterms} $branch_nets {
  set net [$block findNet $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $new_iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $new_iterms]}]
  set y [expr {$sum_y / [llength $new_iterms]}]

  set best ""
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    set box [$shape getBox]
    set width [expr {min([$box dx], [$box dy])}]
    set length [expr {max([$box dx], [$box dy])}]
    if {$level < $lowest || $level > $highest || $length < 4 * $width} {
      continue
    }
    # The tap is the wire's middle, all but four widths at either end (a
    # quarter of a short wire), where the net's vias stand; the router may
    # join it anywhere along it.
    set horizontal [expr {[$box dx] > [$box dy]}]
    set end [expr {min(4 * $width, $length / 4)}]
    if {$horizontal} {
      set near_x [expr {max([$box xMin] + $end, min([$box xMax] - $end, $x))}]
      set near_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set near_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set near_y [expr {max([$box yMin] + $end, min([$box yMax] - $end, $y))}]
    }
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $layer $near_x $near_y $end $horizontal \
        [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {$best eq ""} {
    error "MECO net $name has no wire on $meco_layers to tap"
  }
  lassign $best distance layer tap_x tap_y end horizontal wire
  lassign [lrange $wire 1 4] x1 y1 x2 y2
  set low [expr {$horizontal ? $x1 + $end : $y1 + $end}]
  set high [expr {$horizontal ? $x2 - $end : $y2 - $end}]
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
# Every other net becomes special, its wires special wires, so that the
# router leaves it as it is and keeps clear of it.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set tapped {}
    if {[dict exists $tapped_wires [$net getName]]} {
      set tapped [dict get $tapped_wires [$net getName]]
    }
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {![$shape isVia] && [lrange $tapped 0 4] eq [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        # The wire around the tap goes to the branch, which the tap lies on,
        # and the rest stays the net's, a spacing apart. Other nets so keep
        # out of the wire's whole length, which the layout gets back.
        lassign [lrange $tapped 5 end] gap_low gap_high spacing branch_name
        set layer [$shape getTechLayer]
        set branch_wire [odb::dbSWire_create [$block findNet $branch_name] ROUTED]
        set horizontal [expr {[$box dx] > [$box dy]}]
        set low [expr {$horizontal ? [$box xMin] : [$box yMin]}]
        set high [expr {$horizontal ? [$box xMax] : [$box yMax]}]
        foreach {owner from to} [list $special $low [expr {$gap_low - $spacing}] \
            $branch_wire [expr {max($low, $gap_low)}] [expr {min($high, $gap_high)}] \
            $special [expr {$gap_high + $spacing}] $high] {
          if {$to <= $from} {
            continue
          }
          if {$horizontal} {
            odb::dbSBox_create $owner $layer $from [$box yMin] $to [$box yMax] NONE
          } else {
            odb::dbSBox_create $owner $layer [$box xMin] $from [$box xMax] $to NONE
          }
        }
        continue
      }
      if {[$shape isVia]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "MECO $held nets held as special wiring, [llength $routed_nets] to route"

# ROUTING OF THE CHANGE
# Only the nets of the change are regular, so only they are routed, on the
# layers that the change may use.
set_routing_layers -signal $meco_layers
global_route
detailed_route -output_drc [file join $out route_drc.rpt]
write_def [file join $out routed_scratch.def]
