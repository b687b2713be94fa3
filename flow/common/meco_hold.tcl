# TAPS
# on_tap BOX TAPPED: whether a shape of the net overlaps its tap.
proc on_tap {box tapped} {
  lassign $tapped layer_name x1 y1 x2 y2 low high
  if {($x2 - $x1) > ($y2 - $y1)} {
    return [expr {[$box xMax] > $low && [$box xMin] < $high && [$box yMax] > $y1 && [$box yMin] < $y2}]
  }
  return [expr {[$box yMax] > $low && [$box yMin] < $high && [$box xMax] > $x1 && [$box xMin] < $x2}]
}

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
        # The tap takes its stretch of the wire; the rest stays the net's, a
        # spacing from the tap.
        lassign [lrange $tapped 5 7] low high spacing
        set layer [$shape getTechLayer]
        set horizontal [expr {[$box dx] > [$box dy]}]
        set from [expr {$horizontal ? [$box xMin] : [$box yMin]}]
        set to [expr {$horizontal ? [$box xMax] : [$box yMax]}]
        foreach {piece_low piece_high} [list $from [expr {$low - $spacing}] [expr {$high + $spacing}] $to] {
          if {$piece_high <= $piece_low} {
            continue
          }
          if {$horizontal} {
            odb::dbSBox_create $special $layer $piece_low [$box yMin] $piece_high [$box yMax] NONE
          } else {
            odb::dbSBox_create $special $layer [$box xMin] $piece_low [$box xMax] $piece_high NONE
          }
        }
        continue
      }
      if {[llength $tapped] > 0 && ![$shape isVia] && [[$shape getTechLayer] getName] eq [lindex $tapped 0]
          && [on_tap $box $tapped]} {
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

