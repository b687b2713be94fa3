# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them far off
# the registers. So the clock pins of SRAMs and hardened blocks are taken off
# the clock before the tree is built, and each is then driven by a buffer of
# its own from the ungated register tree, on the branch whose arrival puts the
# pin a given time ahead of the registers' mean: the SRAMs' hold margin, or a
# block's own tree latency.

# Removes the buffers that drove only the pins just taken off, up to the
# first net that still has loads.
proc prune_buffers {net} {
  while {[$net getBTerms] eq ""} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      } elseif {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc detach_clock_pins {masters pin} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend macros $inst
    }
  }
  set detached {}
  foreach inst $macros {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "CLOCK [$inst getName] has no clock on $pin"
    }
    $term disconnect
    prune_buffers $net
    lappend detached [list $inst $pin]
  }
  puts "CLOCK took [llength $detached] macro clock pins off the clock"
  return $detached
}

# The latest arrival at a clock pin is that of the falling edge, half a
# period after the rising one at every register, so arrivals compare alike.
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max]
}

# A branch's arrival is that of its driver's output pin; the clock port's
# net goes by a pin that it drives.
proc driver_arrival {driver} {
  return [pin_arrival $driver]
}

# Nets of the tree from a clock net down through buffers and inverters,
# without gated branches, each with its driver's output pin. The tree builder
# may put an inverter pair high in the tree (the top's has one under its root
# buffer), so the walk goes on below an inverter, and only nets under an even
# number of them are branches.
proc tree_branches {root_net} {
  set branches {}
  set frontier [list [list $root_net 0]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next_inverted $inverted
      } elseif {[string match INV* $master] || [string match CKINV* $master]} {
        set next_inverted [expr {!$inverted}]
      } else {
        continue
      }
      set out [$inst findITerm Y]
      set next [$out getNet]
      if {$next eq "NULL"} {
        continue
      }
      if {!$next_inverted} {
        lappend branches [list $next "[$inst getName]/Y" $inst]
      }
      lappend frontier [list $next $next_inverted]
    }
  }
  return $branches
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FEEDS
# A macro's clock buffer is fed from its branch by a chain of repeaters, one
# every feed_segment um along an L from the branch's driver, so that a far
# branch brings no slow edge: without them, slice 0's buffer on the top's root
# net took 365 ps of slew on extracted wires from a driver 330 um away.
set ::feed_segment 60.0
set ::feed_master BUFx12f_ASAP7_75t_R
set ::feeds [dict create]

proc clear_feed {buffer} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set name [$buffer getName]
  if {![dict exists $::feeds $name]} {
    return
  }
  foreach repeater [lreverse [dict get $::feeds $name]] {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  dict unset ::feeds $name
}

proc net_driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [inst_location [$term getInst]]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Feeds the buffer from net; returns the feed's length in um.
proc feed_from {buffer net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  clear_feed $buffer
  lassign [net_driver_location $net] x0 y0
  lassign [inst_location $buffer] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {(abs($dx) + abs($dy)) / double($dbu)}]
  set count [expr {max(0, int(ceil($length / $::feed_segment)) - 1)}]
  set master [[ord::get_db] findMaster $::feed_master]
  set repeaters {}
  set previous $net
  for {set index 1} {$index <= $count} {incr index} {
    # along the L: east or west first, then north or south
    set run [expr {$index * ($length * $dbu) / ($count + 1)}]
    if {$run <= abs($dx)} {
      set x [expr {round($x0 + ($dx < 0 ? -$run : $run))}]
      set y $y0
    } else {
      set x $x1
      set y [expr {round($y0 + ($dy < 0 ? -1 : 1) * ($run - abs($dx)))}]
    }
    set repeater [odb::dbInst_create $block $master "[$buffer getName]_feed_$index"]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $previous
    set previous [odb::dbNet_create $block "[$buffer getName]_feed_${index}_clk"]
    $previous setSigType CLOCK
    [$repeater findITerm Y] connect $previous
    lappend repeaters $repeater
  }
  [$buffer findITerm A] connect $previous
  dict set ::feeds [$buffer getName] $repeaters
  estimate_parasitics -placement
  return $length
}

# ROOT DELAY
# Puts buffers between a clock's port and the tree below it, beside the
# tree's root, which moves every register's clock later by their delay. The
# port's own net stays a branch, for macro pins that must lead the registers
# by more than a feed from the root allows.
proc delay_tree_root {clock count master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set port_net [[$block findBTerm $clock] getNet]
  set loads {}
  foreach term [$port_net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  lassign [inst_location [[lindex $loads 0] getInst]] x y
  set previous $port_net
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${clock}_root_delay_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${clock}_root_delay_${index}_net"]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
  }
  foreach term $loads {
    $term disconnect
    $term connect $previous
  }
  estimate_parasitics -placement
  puts [format "CLOCK %s: %d buffers ahead of the tree's root, registers' mean arrival now %.1f ps" \
    $clock $count [mean_register_arrival $clock]]
}

# Hangs each detached pin on the tree of the clock whose port has its name,
# aiming its arrival at the mean of the registers less early_by. The buffer
# stands beside the pin on the side of the logic and is fed from a branch of
# the register tree, chosen by arrival, then once more from the measured
# error. Other macros' buffers and feeds are no branches.
# Largest slew at a macro clock buffer's input, in ps at SS on the estimate.
set ::clock_pin_max_slew 60.0
# Farthest a kept pin may stay off its aim, in ps at SS on the estimate. A
# pin left far early moves every path through its macro against the top's
# registers, as when the top's macros all hung on its root net, 35 to 250 ps
# early, and its slices' outputs took 778 hold cells.
set ::clock_pin_max_error 30.0
# An early pin costs hold cells on every path out of its macro: the slices
# hung 20 to 29 ps early took 485 at the top. A pin kept more than this
# early is trimmed up to its aim.
set ::clock_pin_max_early 8.0

# A pin whose nearest branches fall on both sides of its aim, farther than
# that, hangs on the nearest early one, and small buffers between its feed and
# its buffer bring it up to its aim. The tree's levels lie 50 to 100 ps apart
# at a slice.
set ::trim_master BUFx2_ASAP7_75t_R

proc trim_feed {buffer pin_name target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trim_master]
  set name [$buffer getName]
  lassign [inst_location $buffer] x y
  set error [expr {[pin_arrival $pin_name] - $target}]
  for {set index 1} {$error < -6.0 && $index <= 8} {incr index} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    # a pin trimmed again after the last hang keeps its earlier trims
    set serial $index
    while {[$block findInst "${name}_trim_$serial"] ne "NULL"} {
      incr serial
    }
    set trim [odb::dbInst_create $block $master "${name}_trim_$serial"]
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    [$trim findITerm A] connect $net
    set out [odb::dbNet_create $block "${name}_trim_${serial}_clk"]
    $out setSigType CLOCK
    [$trim findITerm Y] connect $out
    $input connect $out
    dict lappend ::feeds $name $trim
    estimate_parasitics -placement
    set error [expr {[pin_arrival $pin_name] - $target}]
    puts [format "CLOCK %s trimmed by %d buffers, %.1f ps off its aim" $pin_name $index $error]
  }
  return $error
}

proc hang_clock_pins {detached clock early_by buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  estimate_parasitics -placement
  set mean [mean_register_arrival $clock]
  set target [expr {$mean - $early_by}]
  puts [format "CLOCK %s registers' mean arrival %.1f ps, macro clock pins aimed at %.1f ps" $clock $mean $target]
  # The clock port's own net is a branch too, the earliest of all, for a pin
  # that must lead the registers by more than the root buffer allows.
  set port_net [[$block findBTerm $clock] getNet]
  set port_load ""
  foreach term [$port_net getITerms] {
    if {[$term isInputSignal]} {
      set port_load "[[$term getInst] getName]/[[$term getMTerm] getName]"
      break
    }
  }
  set branches [list [list $port_net $port_load ""]]
  foreach branch [tree_branches $port_net] {
    if {![string match {*_clock_buffer*} [[lindex $branch 2] getName]]} {
      lappend branches $branch
    }
  }

  foreach entry $detached {
    lassign $entry inst pin
    set term [$inst findITerm $pin]
    set pin_box [$term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [inst_location $inst] center_x center_y
    set outward [expr {$pin_x >= $center_x ? 1 : -1}]
    set buffer_x [expr {$pin_x + $outward * int(3.0 * $dbu)}]

    set name "[$inst getName]_clock_buffer"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $term connect $net

    # The buffer and its feed come to 25 ps and 0.3 ps an um at SS at
    # first; later rounds take the fixed part from the delay measured
    # behind the branch, and the best round stays.
    set fixed 25.0
    set per_um 0.3
    set tried {}
    set kept ""
    set kept_error 1e30
    set early ""
    set early_error -1e30
    for {set round 0} {$round < 16} {incr round} {
      set best ""
      set best_cost 1e30
      foreach branch $branches {
        lassign $branch branch_net driver driver_inst
        if {[lsearch -exact $tried [$branch_net getName]] >= 0} {
          continue
        }
        set arrival [driver_arrival $driver]
        if {$driver_inst eq ""} {
          lassign [net_driver_location $branch_net] x y
        } else {
          lassign [inst_location $driver_inst] x y
        }
        set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
        # 1 ps off the aim weighs as 4 um of feed
        set cost [expr {4.0 * abs($arrival + $fixed + $per_um * $distance - $target) + $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $branch
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best branch_net driver
      lappend tried [$branch_net getName]
      set length [feed_from $buffer $branch_net]
      set reached [pin_arrival "[$inst getName]/$pin"]
      set error [expr {$reached - $target}]
      set fixed [expr {$reached - [driver_arrival $driver] - $per_um * $length}]
      set slew [get_property [get_pins "$name/A"] slew_max]
      puts [format "CLOCK %s/%s on %s: %.1f ps, %.1f ps off its aim, %.0f um of feed, %.1f ps slew at its buffer" \
        [$inst getName] $pin [$branch_net getName] $reached $error $length $slew]
      if {$slew > $::clock_pin_max_slew} {
        continue
      }
      if {abs($error) < abs($kept_error)} {
        set kept $branch_net
        set kept_error $error
      }
      if {$error < 0.0 && $error > $early_error} {
        set early $branch_net
        set early_error $error
      }
      if {abs($error) < 6.0} {
        break
      }
    }
    if {$kept eq ""} {
      error "CLOCK [$inst getName]/$pin: no branch reaches it within [format %.0f $::clock_pin_max_slew] ps of slew"
    }
    set trim [expr {$kept_error < -$::clock_pin_max_early || (abs($kept_error) > $::clock_pin_max_error && $early ne "")}]
    if {$trim && $kept_error > 0.0} {
      set kept $early
    }
    set length [feed_from $buffer $kept]
    if {$trim} {
      set kept_error [trim_feed $buffer "[$inst getName]/$pin" $target]
    }
    if {abs($kept_error) > $::clock_pin_max_error} {
      error [format "CLOCK %s/%s: the nearest branch leaves it %.1f ps off its aim" [$inst getName] $pin $kept_error]
    }
    puts [format "CLOCK %s/%s kept on %s, %.1f ps off its aim, %.0f um of feed with %d repeaters" \
      [$inst getName] $pin [$kept getName] $kept_error $length [llength [dict get $::feeds $name]]]
  }
}

# Latency from a block's clock pin to its latest register on a rising edge at
# the sharpest input slew, as its timing view's max_clock_tree_path gives it.
proc view_clock_latency {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pattern {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)}
  if {![regexp $pattern $text -> latency] || $latency <= 0.0} {
    error "CLOCK $lib_file gives no clock tree latency: its view was written before the block's tree"
  }
  return $latency
}

# How far the latest register of each block lies from the mean of the
# registers around it, at SS.
proc report_block_alignment {master clock latency} {
  estimate_parasitics -placement
  set mean [mean_register_arrival $clock]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set arrival [pin_arrival "[$inst getName]/$clock"]
    puts [format "CLOCK %s/%s at %.1f ps, its latest register %.1f ps off the registers' mean" \
      [$inst getName] $clock $arrival [expr {$arrival + $latency - $mean}]]
  }
}

proc drives_macro {net} {
  foreach term [$net getITerms] {
    if {[[$term getInst] isBlock]} {
      return 1
    }
  }
  return 0
}

# The net above a clock net's buffers: the clock's own, or a clock gate's output.
proc tree_source {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Port budgets count from the registers' mean arrival, so a port register that
# the tree clocks far from it is moved to a leaf net within 40 um, under the
# same clock gate, whose registers are clocked closest to the mean. Nets into
# macros are left alone, as are the ports of scan and reset.
proc balance_port_registers {clock limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set mean [mean_register_arrival $clock]
  set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en scan_in* rst_n pb_rst_n}]]
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }

  # Leaf nets of the clock with one register's arrival each
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set term [$block findITerm [get_full_name $pin]]
    set net [$term getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]] || [drives_macro $net]} {
      continue
    }
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    dict set leaves [$net getName] [list $net $arrival [$term getInst] [tree_source $net]]
  }

  set moved 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $name] || [get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "INF" || $arrival eq "-INF" || abs($arrival - $mean) <= $limit} {
      continue
    }
    set term [$block findITerm [get_full_name $pin]]
    set inst [$term getInst]
    set old [$term getNet]
    set source [tree_source $old]
    lassign [inst_location $inst] x y
    # 1 ps off the mean weighs as 2 um of wire
    set choices {}
    dict for {leaf entry} $leaves {
      lassign $entry net leaf_arrival sample leaf_source
      if {$leaf_source ne $source} {
        continue
      }
      lassign [inst_location $sample] leaf_x leaf_y
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$distance > 40.0} {
        continue
      }
      lappend choices [list [expr {2.0 * abs($leaf_arrival - $mean) + $distance}] $net]
    }
    set best_net $old
    set best_error [expr {$arrival - $mean}]
    foreach choice [lrange [lsort -real -index 0 $choices] 0 2] {
      set net [lindex $choice 1]
      $term disconnect
      $term connect $net
      estimate_parasitics -placement
      set error [expr {[get_property $pin arrival_max] - $mean}]
      if {abs($error) < abs($best_error)} {
        set best_net $net
        set best_error $error
      }
    }
    $term disconnect
    $term connect $best_net
    puts [format "CLOCK %s/%s %.1f ps off the %s registers' mean, %.1f ps on %s" \
      $name [[$term getMTerm] getName] [expr {$arrival - $mean}] $clock $best_error [$best_net getName]]
    incr moved
  }
  estimate_parasitics -placement
  puts "CLOCK moved $moved port registers of $clock"
}

# A leaf net whose registers see a slow edge is split: the half of its
# registers farthest from the driver moves to a copy of the driver placed
# among them. Nets into macros keep their own buffers.
proc split_slow_leaves {clock limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set slow {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [[$block findITerm [get_full_name $pin]] getNet]
    dict set slow [$net getName] $net
  }
  set split 0
  dict for {name net} $slow {
    set driver ""
    set sinks {}
    set macro 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[[$term getInst] isBlock]} {
        set macro 1
      } else {
        lappend sinks $term
      }
    }
    if {$macro || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
      continue
    }
    lassign [inst_location $driver] driver_x driver_y
    set keyed {}
    foreach term $sinks {
      lassign [inst_location [$term getInst]] x y
      lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term $x $y]
    }
    set far [lrange [lsort -integer -index 0 $keyed] [expr {[llength $keyed] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "${name}_split_buffer"]
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "${name}_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach entry $far {
      set term [lindex $entry 1]
      $term disconnect
      $term connect $copy_net
    }
    incr split
  }
  estimate_parasitics -placement
  puts "CLOCK split $split leaf nets of $clock over [format %.0f $limit] ps"
}

# CLOCK GATE SIZES
# Synthesis gives every gate the smallest cell, which can't drive its
# registers at the leaves' slew, so the tree builder put two buffers behind
# each of them and made the gated branches the longest of the tree. Each gate
# gets the size that drives its registers directly.
proc size_clock_gates {sizes} {
  set db [ord::get_db]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    incr loads -1
    foreach {most master} $sizes {
      if {$loads <= $most} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr resized
    }
  }
  puts "CLOCK resized $resized clock gates"
}

# Hanging the blocks loads the tree and moves the registers' mean, by 36 ps
# at the top. Each pin that the new mean leaves early is trimmed up to it.
proc trim_clock_pins {detached clock early_by} {
  estimate_parasitics -placement
  set target [expr {[mean_register_arrival $clock] - $early_by}]
  foreach entry $detached {
    lassign $entry inst pin
    set pin_name "[$inst getName]/$pin"
    set error [expr {[pin_arrival $pin_name] - $target}]
    if {$error < -$::clock_pin_max_early} {
      set buffer [[ord::get_db_block] findInst "[$inst getName]_clock_buffer"]
      set error [trim_feed $buffer $pin_name $target]
    }
    puts [format "CLOCK %s %.1f ps off its aim after the hang" $pin_name $error]
  }
}
