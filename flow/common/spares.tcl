# Spare cells for metal-only changes. Islands of one fixed mix stand beside
# the units named in the level's setup, spread over each unit's cells as
# global placement left them. Inputs go to the island's own tie cells and
# outputs stay open. Gates and ties are dont_touch. The flops are not, since
# the tree builder stops on a dont_touch sink, and they take the engine clock
# here so that the tree and the scan chains take them in like any other flop.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

# PREFIX UNUSED
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] >= 0} {
    error "SPARE [$inst getName] already holds the prefix $spare_prefix"
  }
}

# KEEP-OUTS
# Each macro of a listed master, widened by its clearance.
set keepouts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_keepouts $master]} {
    continue
  }
  set clearance [expr {round([dict get $spare_keepouts $master] * $dbu)}]
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc in_keepout {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Moves a point out of the keep-outs to the nearest edge that is free of all
# of them; the widened slices at the top overlap across their channels, so an
# edge inside a channel is not free.
proc out_of_keepouts {x y keepouts core} {
  if {![in_keepout $x $y $keepouts]} {
    return [list $x $y]
  }
  set best {}
  set best_distance 1e30
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
        continue
      }
      if {[in_keepout $cx $cy $keepouts]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    error "SPARE no free place near [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  return $best
}

# ANCHORS BY UNIT
# A unit's cells are taken in order along its longer side and cut into equal
# shares, one island at the median of each share, so that dense parts of a
# unit get more islands. A pattern with a group makes one unit of each value,
# such as one island at each park port.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set anchors {}
foreach {label pattern count} $spare_islands {
  set units [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set match [regexp -inline $pattern [$inst getName]]
    set unit [expr {[llength $match] > 1 ? "${label}_[lindex $match 1]" : $label}]
    lassign [$inst getLocation] x y
    dict lappend units $unit [list $x $y]
  }
  if {[dict size $units] == 0} {
    error "SPARE no placed cell matches $pattern"
  }
  dict for {unit points} $units {
    set xs {}
    set ys {}
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set share [expr {double([llength $points]) / $count}]
    for {set island 0} {$island < $count} {incr island} {
      set part [lrange $points [expr {int($island * $share)}] [expr {int(($island + 1) * $share) - 1}]]
      set part_x {}
      set part_y {}
      foreach point $part {
        lappend part_x [lindex $point 0]
        lappend part_y [lindex $point 1]
      }
      lassign [out_of_keepouts [median $part_x] [median $part_y] $keepouts $core] x y
      lappend anchors [list "${unit}_$island" $x $y]
    }
  }
}

# GAPS NEAR THE ANCHORS
# Cell area by square bins of spare_bin um, macros and keep-outs as full. An
# island goes to the emptiest square of two by two bins within
# spare_search_radius of its anchor, 1 um of distance weighing as 0.05 um2 of
# cells, so that it takes a gap beside the unit's logic: on the unit's median
# itself, legalization pushed the slice's merge cells apart and took 23 ps of
# setup at placement.
set bin [expr {round($spare_bin * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $bin + 1}]
set rows [expr {([$core yMax] - [$core yMin]) / $bin + 1}]
set full [expr {$spare_bin * $spare_bin}]
array set used {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} \
      {$column <= min($columns - 1, ([$box xMax] - [$core xMin]) / $bin)} {incr column} {
      for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} \
        {$row <= min($rows - 1, ([$box yMax] - [$core yMin]) / $bin)} {incr row} {
        set used($column,$row) $full
      }
    }
    continue
  }
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  set area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  if {[info exists used($column,$row)]} {
    set used($column,$row) [expr {$used($column,$row) + $area}]
  } else {
    set used($column,$row) $area
  }
}

proc bin_area {column row} {
  upvar #0 used used
  return [expr {[info exists used($column,$row)] ? $used($column,$row) : 0.0}]
}

set island_area 0.0
foreach {master_name count} $spare_island_mix {
  set master [[ord::get_db] findMaster $master_name]
  set island_area [expr {$island_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set reach [expr {int(ceil($spare_search_radius / $spare_bin))}]
set placed_anchors {}
foreach anchor $anchors {
  lassign $anchor name anchor_x anchor_y
  set home_column [expr {($anchor_x - [$core xMin]) / $bin}]
  set home_row [expr {($anchor_y - [$core yMin]) / $bin}]
  set best {}
  set best_cost 1e30
  for {set column [expr {max(0, $home_column - $reach)}]} {$column <= min($columns - 2, $home_column + $reach)} {incr column} {
    for {set row [expr {max(0, $home_row - $reach)}]} {$row <= min($rows - 2, $home_row + $reach)} {incr row} {
      set x [expr {[$core xMin] + $column * $bin}]
      set y [expr {[$core yMin] + $row * $bin}]
      if {[in_keepout [expr {$x + $bin}] [expr {$y + $bin}] $keepouts]} {
        continue
      }
      set cells [expr {[bin_area $column $row] + [bin_area [expr {$column + 1}] $row] + \
        [bin_area $column [expr {$row + 1}]] + [bin_area [expr {$column + 1}] [expr {$row + 1}]]}]
      set distance [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($dbu)}]
      set cost [expr {$cells + 0.05 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $column $row $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "SPARE no free square within $spare_search_radius um of $name"
  }
  lassign $best column row x y
  set used($column,$row) [expr {[bin_area $column $row] + $island_area}]
  lappend placed_anchors [list $name $x $y]
}
set anchors $placed_anchors

# ISLANDS
# Cells stand in rows of about spare_island_width from the anchor, on the
# site grid, and detailed placement settles them among their neighbours.
# Inputs of every other cell go to the high tie, so each tie cell drives
# about twenty pins.
set clock_net [[$block findBTerm $spare_clock] getNet]
set low_master [[ord::get_db] findMaster $spare_tie_low]
set high_master [[ord::get_db] findMaster $spare_tie_high]
set width_dbu [expr {round($spare_island_width * $dbu)}]
set spare_gates 0
set spare_flops 0
set spare_ties 0
foreach anchor $anchors {
  lassign $anchor name anchor_x anchor_y
  set name "${spare_prefix}$name"
  set x0 [expr {[$core xMin] + ($anchor_x - [$core xMin]) / $site_dbu * $site_dbu}]
  set y0 [expr {[$core yMin] + ($anchor_y - [$core yMin]) / $row_dbu * $row_dbu}]
  set x0 [expr {min($x0, [$core xMax] - $width_dbu)}]
  set y0 [expr {min($y0, [$core yMax] - 4 * $row_dbu)}]
  set x $x0
  set y $y0

  set ties {}
  foreach {level master} [list low $low_master high $high_master] {
    set tie [odb::dbInst_create $block $master "${name}_tie_$level"]
    set net [odb::dbNet_create $block "${name}_$level"]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $net
      }
    }
    lappend ties $tie $net
  }
  lassign $ties low_tie low_net high_tie high_net
  foreach tie [list $low_tie $high_tie] {
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    incr spare_ties
  }

  set serial 0
  foreach {master_name count} $spare_island_mix {
    set master [[ord::get_db] findMaster $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set cell [odb::dbInst_create $block $master "${name}_${kind}_$copy"]
      set tie_net [expr {$serial % 2 ? $high_net : $low_net}]
      set flop [is_flop_master $master_name]
      foreach term [$cell getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set pin [[$term getMTerm] getName]
        if {$flop && $pin eq "CLK"} {
          $term connect $clock_net
        } elseif {!$flop || $pin eq "D"} {
          $term connect $tie_net
        }
      }
      if {$x + [$master getWidth] > $x0 + $width_dbu} {
        set x $x0
        set y [expr {$y + $row_dbu}]
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      if {$flop} {
        incr spare_flops
      } else {
        $cell setDoNotTouch 1
        incr spare_gates
      }
      incr serial
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
}
puts [format "SPARE %d islands: %d gates, %d flops on %s, %d tie cells" \
  [llength $anchors] $spare_gates $spare_flops $spare_clock $spare_ties]
