# CONFIGURATION FIELDS, IN METAL
# A CONFIG field of zero leaves its mask (doc/interface.rst, ECO revision:
# configuration fields). The change is built from the spare cells of the
# routed base top: no cell is added, removed, moved or resized.
#
# Each mask bit's next state becomes a tree of AND-OR muxes over the cores,
# so that the highest core whose field is nonzero wins. A core's select is
# its CONFIG valid ANDed with the OR of its field for that mask. The old
# next-state logic stays placed with its outputs cut at the mask registers'
# D pins. A path from a field to a mask register passes seven gates (see
# THE LOGIC below); the nets that reach every bit of a mask come from two
# gates or from the size-2 OR-AND gates.
#
# New pins join the nets of the fields, the valids, the engine reset and the
# masks' own outputs where those nets already reach the decoder, so that they
# keep their wires and gain a branch near the decoder (flow/common/meco.tcl).

set decoder u_config_decoder.
set cores 8
set slice_bits {16 17 18 19}
set dispatch_bits {8 9 10 11 12 13 14 15}

# NETS AT THE DECODER
# Every net that enters the decoder, with the register it carries and its
# polarity, found through the buffers and inverters that layout added.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [is_inverter $inst] || [string match HB* $master]}]
}

# Repair may take the kit's clock inverters (CKINVDC) for data.
proc is_inverter {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match INV* $master] || [string match CKINV* $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# source_of NET: {INSTANCE POLARITY}, the first cell behind NET that is not a
# buffer or inverter; POLARITY is 1 where NET equals that cell's output.
proc source_of {net} {
  set polarity 1
  while {1} {
    set inst [driver_of $net]
    if {$inst eq "" || ![is_repeater $inst]} {
      return [list $inst $polarity]
    }
    if {[is_inverter $inst]} {
      set polarity [expr {1 - $polarity}]
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
}

proc register_of {inst} {
  if {$inst eq ""} {
    return ""
  }
  return [regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] ""]
}

set inputs {}
foreach inst [$block getInsts] {
  if {![string match $decoder* [$inst getName]]} {
    continue
  }
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver ne "" && ![string match $decoder* [$driver getName]] && [lsearch -exact $inputs $net] < 0} {
      lappend inputs $net
    }
  }
}

# A register's output pin is QN, so a net that carries the register's value
# has polarity 0 behind it.
foreach net $inputs {
  lassign [source_of $net] inst polarity
  set register [register_of $inst]
  if {[regexp {^g_core\[(\d+)\]\.u_park_port\.main_data\[(\d+)\]$} $register -> core bit] && $polarity == 0} {
    set field($core,$bit) $net
  } elseif {$register eq "u_reset_control.engine_reset_n" && $polarity == 0} {
    set reset $net
  } elseif {$inst ne "" && $polarity == 1 && ![string match *DF* [[$inst getMaster] getName]]} {
    set sources {}
    foreach iterm [input_iterms $inst] {
      lassign [source_of [$iterm getNet]] source_inst source_polarity
      lappend sources [register_of $source_inst]
    }
    if {[regexp {^g_core\[(\d+)\]\.u_park_port\.main_valid$} [lsearch -inline $sources *main_valid] -> core]} {
      set valid($core) $net
    }
  }
}

for {set core 0} {$core < $cores} {incr core} {
  if {![info exists valid($core)]} {
    error "MECO no CONFIG valid of core $core reaches the decoder"
  }
  foreach bit [concat $slice_bits $dispatch_bits] {
    if {![info exists field($core,$bit)]} {
      error "MECO bit $bit of core $core reaches the decoder in neither polarity as a field"
    }
  }
}
if {![info exists reset]} {
  error "MECO the engine reset does not reach the decoder"
}
puts "MECO decoder inputs: [llength $inputs] nets, valids, fields and reset found for $cores cores"
for {set core 0} {$core < $cores} {incr core} {
  set names {}
  foreach bit [concat $slice_bits $dispatch_bits] {
    lappend names [$field($core,$bit) getName]
  }
  puts "MECO core $core valid [$valid($core) getName] fields $names"
}

# MASK REGISTERS
proc mask_register {name bit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[register_of $inst] eq "${::decoder}${name}\[$bit\]"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "MECO $name\[$bit\]: [llength $found] registers"
  }
  return [lindex $found 0]
}

# SPARES
# Each gate of the change takes the free spare of its kind nearest to an
# anchor: the mean of the points where its inputs are found (a new net at its
# driving spare, a net of the base at its pin nearest the decoder's centre)
# and, for the gates of a mask bit, the bit's register. The gates are taken
# in order of their paths' depth, the deepest select logic first, so that
# the longest paths get the nearest spares. A spare's inputs leave their tie
# nets when it is taken.
set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    lappend spares $inst
  }
}
set taken {}
set centre_x 0
set centre_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match $decoder* [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr centre_x $x
    incr centre_y $y
    incr count
  }
}
set centre_x [expr {$centre_x / $count}]
set centre_y [expr {$centre_y / $count}]
puts "MECO [llength $spares] spares; decoder centre [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] um"

# net_point NET: {X Y} where a new gate finds the net: at its driving spare
# for a net of the change, else where its branch will leave its wire, the
# tap nearest the decoder's centre (flow/common/meco.tcl), or at its pin
# nearest that centre where it has no tap.
set tap_points [dict create]
proc net_point {net} {
  set name [$net getName]
  if {[dict exists $::driven_at $name]} {
    return [dict get $::driven_at $name]
  }
  if {[dict exists $::tap_points $name]} {
    return [dict get $::tap_points $name]
  }
  set tap [lindex [tap_for $net $::centre_x $::centre_y] 1]
  if {$tap ne ""} {
    set point [lrange $tap 2 3]
  } else {
    set point [list $::centre_x $::centre_y]
    set best_distance ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $::centre_x) + abs($y - $::centre_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set point [list $x $y]
        set best_distance $distance
      }
    }
  }
  dict set ::tap_points $name $point
  return $point
}

# Spares within spare_reach of the decoder's centre serve; those within
# spare_edge of the die's edge do not, since the ports' pins there shut in
# their pins (no access point in a trial). The change takes 114 AO22. With
# 45 um, release 1.3's layout left it 112: one of the 15 islands in reach
# stands at the east edge, and the next lies 48 to 51 um away. KINDS lists the kinds in order of
# preference: the first kind with a free spare in reach gives the nearest to
# the anchor. Spares that an earlier pass of the change found in a router
# violation are avoided (flow/common/meco.tcl).
set spare_reach 52000
set spare_edge 6000
set die [$block getDieArea]
proc usable_spare {inst} {
  lassign [$inst getLocation] x y
  if {abs($x - $::centre_x) + abs($y - $::centre_y) > $::spare_reach} {
    return 0
  }
  if {$x - [$::die xMin] < $::spare_edge || [$::die xMax] - $x < $::spare_edge
      || $y - [$::die yMin] < $::spare_edge || [$::die yMax] - $y < $::spare_edge} {
    return 0
  }
  return [expr {![dict exists $::avoid_spares [$inst getName]]}]
}

proc take_spare {kinds anchor_x anchor_y} {
  set best ""
  foreach kind $kinds {
    set best_distance 0
    foreach inst $::spares {
      if {[dict exists $::taken [$inst getName]] || ![string match $kind [[$inst getMaster] getName]]
          || ![usable_spare $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "MECO no free spare of kind [join $kinds { or }] within reach"
  }
  lassign [$best getLocation] x y
  dict set ::taken [$best getName] [expr {abs($x - $::centre_x) + abs($y - $::centre_y)}]
  foreach iterm [input_iterms $best] {
    lappend ::rerouted [[$iterm getNet] getName]
    $iterm disconnect
  }
  return $best
}

# RECORD OF THE EDIT
# new: nets made here; branch: nets of the base that gain pins and keep their
# wires; rerouted: nets of the base whose wires go, as tie nets that lose
# spare inputs and the old next-state nets, cut from the mask registers.
set new_nets {}
set branches {}
set rerouted {}
set driven_at [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block meco_$name]
  if {$net eq "NULL"} {
    error "MECO net meco_$name exists"
  }
  lappend ::new_nets [$net getName]
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "MECO no pin $pin on [[$inst getMaster] getName]"
  }
  $iterm connect $net
  if {[lsearch -exact $::new_nets [$net getName]] < 0} {
    lappend ::branches [list [$net getName] [$inst getName] $pin]
  }
}

# gate KIND OUTPUT {PIN NET ...} ?{X Y ...}?: a spare of KIND drives OUTPUT
# from the nets given, near the mean of its inputs and of the extra points
# given. KIND may list alternatives, each followed by its own connections:
# {KIND1 {PIN NET ...} KIND2 {PIN NET ...}}, for the nearest of either kind.
proc gate {kind output connections {extra {}}} {
  if {[llength $kind] == 1} {
    set choices [list $kind $connections]
  } else {
    set choices $kind
  }
  set sum_x 0
  set sum_y 0
  set points 0
  foreach {pin net} [lindex $choices 1] {
    lassign [net_point $net] x y
    incr sum_x $x
    incr sum_y $y
    incr points
  }
  foreach {x y} $extra {
    incr sum_x $x
    incr sum_y $y
    incr points
  }
  set inst [take_spare [dict keys $choices] [expr {$sum_x / $points}] [expr {$sum_y / $points}]]
  dict for {choice pins} $choices {
    if {[string match $choice [[$inst getMaster] getName]]} {
      set connections $pins
    }
  }
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  set out [$inst findITerm Y]
  $out connect $output
  dict set ::driven_at [$output getName] [$inst getLocation]
  return $inst
}

set nor2 NOR2x1_ASAP7_75t_*
set nand2 NAND2x1_ASAP7_75t_*
set inv INVx1_ASAP7_75t_*
set ao22 AO22x1_ASAP7_75t_*
set oa21 OA21x2_ASAP7_75t_*
set oa22 OA22x2_ASAP7_75t_*
set ao21 AO21x1_ASAP7_75t_*


# THE LOGIC
# Let sel_n(c) = !(valid(c) & field(c) != 0), the complement of core c's
# select for a mask. Each mask bit is a tree of 2:1 muxes over the cores,
# the higher core of each pair first:
#   pair = valid(h) & f(h) | sel_n(h) & f(l)
# which equals sel(h) ? f(h) : f(l), since a set field bit makes the field
# nonzero; then pairs of pairs and the two halves, muxed on whether any core
# of the upper group is selected. The last mux takes the tree where any
# core is selected and the register's own value otherwise, and the engine
# reset forces both of its sides to 1 through the selects:
#   D = any & running ? tree : (mask | in_reset)
# so that the path from a field to D passes seven gates: three to sel_n,
# then the pair, half, tree and last muxes.

# ENGINE RESET AT THE DECODER
set in_reset [new_net in_reset]
set running [new_net running]
gate $inv $in_reset [list A $reset]
gate $inv $running [list A $in_reset]

# SELECTS OF A CORE
# Slice (4 bits):    sel_n = NOR(f16, f17) & NOR(f18, f19) | !valid
# Dispatch (8 bits): sel_n = (NOR(f8, f9) & NOR(f10, f11)) & (NOR(f12, f13) & NOR(f14, f15)) | !valid
# The upper core of each pair drives the pair gates of every bit of its mask,
# so its sel_n comes from two gates, one for the group gates and the low
# bits and one for the rest, and it has a select of its own for the pairs'
# first term: for dispatch OA21(NAND(n0, n1), NAND(n2, n3), valid), as deep
# as sel_n; for the slice INV(sel_n), whose paths are a level shorter. The
# valid nets, which already fan out far, then gain only a pin or two.
# Two-input ANDs are AND-OR or OR-AND gates with their inputs paired.
# The OR-AND gates go first while more remain in reach than the masks' keep
# terms need, so that the AND-OR gates last for the mask bits.
proc free_spares {kind} {
  set count 0
  foreach inst $::spares {
    if {![dict exists $::taken [$inst getName]] && [string match $kind [[$inst getMaster] getName]]
        && [usable_spare $inst]} {
      incr count
    }
  }
  return $count
}
proc and2 {output a b {extra {}}} {
  set or_and [list $::oa22 [list A1 $a A2 $a B1 $b B2 $b]]
  set and_or [list $::ao22 [list A1 $a A2 $b B1 $a B2 $b]]
  if {[free_spares $::oa22] > 2} {
    gate [concat $or_and $and_or] $output {} $extra
  } else {
    gate [concat $and_or $or_and] $output {} $extra
  }
}
# strong_and2: the OR-AND gate of size 2, for a net of many pins
proc strong_and2 {output a b {extra {}}} {
  gate $::oa21 $output [list A1 $a A2 $a B $b] $extra
}

for {set core 0} {$core < $cores} {incr core} {
  set valid_n($core) [new_net valid_n_$core]
  gate $inv $valid_n($core) [list A $valid($core)]
}
for {set core $cores; incr core -1} {$core >= 0} {incr core -1} {
  set upper [expr {$core % 2 == 1}]
  foreach pair {0 1 2 3} {
    set first [expr {8 + 2 * $pair}]
    set zero($pair) [new_net dispatch_zero_${core}_$pair]
    gate $nor2 $zero($pair) [list A $field($core,$first) B $field($core,[expr {$first + 1}])]
  }
  set low [new_net dispatch_zero_low_$core]
  set high [new_net dispatch_zero_high_$core]
  and2 $low $zero(0) $zero(1)
  and2 $high $zero(2) $zero(3)
  foreach copy [expr {$upper ? {0 1} : {0}}] {
    set dispatch_sel_n($core,$copy) [new_net dispatch_sel_n_${core}_$copy]
    gate $ao21 $dispatch_sel_n($core,$copy) [list A1 $low A2 $high B $valid_n($core)]
  }
  if {$upper} {
    set some_low [new_net dispatch_some_low_$core]
    set some_high [new_net dispatch_some_high_$core]
    gate $nand2 $some_low [list A $zero(0) B $zero(1)]
    gate $nand2 $some_high [list A $zero(2) B $zero(3)]
    set dispatch_sel($core) [new_net dispatch_sel_$core]
    gate $oa21 $dispatch_sel($core) [list A1 $some_low A2 $some_high B $valid($core)]
  } else {
    set dispatch_sel_n($core,1) $dispatch_sel_n($core,0)
  }
}
for {set core $cores; incr core -1} {$core >= 0} {incr core -1} {
  set upper [expr {$core % 2 == 1}]
  set low [new_net slice_zero_low_$core]
  set high [new_net slice_zero_high_$core]
  gate $nor2 $low [list A $field($core,16) B $field($core,17)]
  gate $nor2 $high [list A $field($core,18) B $field($core,19)]
  foreach copy [expr {$upper ? {0 1} : {0}}] {
    set slice_sel_n($core,$copy) [new_net slice_sel_n_${core}_$copy]
    gate [list $ao21 [list A1 $low A2 $high B $valid_n($core)] \
      $ao22 [list A1 $low A2 $high B1 $valid_n($core) B2 $valid_n($core)]] $slice_sel_n($core,$copy) {}
  }
  if {$upper} {
    set slice_sel($core) [new_net slice_sel_$core]
    gate $inv $slice_sel($core) [list A $slice_sel_n($core,0)]
  } else {
    set slice_sel_n($core,1) $slice_sel_n($core,0)
  }
}

# WHETHER A GROUP OF CORES IS SELECTED
# The gates of a bit read only the upper group's terms: some(pair) =
# sel(h) | sel(l) and none(pair) for pairs 1 and 3, and the same of the
# upper half. Those that reach every bit of the dispatch mask come in two
# copies (COPIES), a none as the OR-AND gate of size 2; the lower groups'
# terms feed only the halves' and the mask's. any and keep of the whole mask
# carry the reset into the last mux:
#   any  = (half_some(0) | half_some(1)) & running
#   keep = (half_none(0) | in_reset) & (half_none(1) | in_reset)
proc mask_selects {name selects_n copies} {
  upvar $selects_n sel_n
  set some [dict create]
  set none [dict create]
  for {set pair 0} {$pair < 4} {incr pair} {
    set high [expr {2 * $pair + 1}]
    set low [expr {2 * $pair}]
    set net [new_net ${name}_none_$pair]
    if {$pair % 2 == 1} {
      strong_and2 $net $sel_n($high,0) $sel_n($low,0)
      for {set copy 0} {$copy < $copies} {incr copy} {
        set some_net [new_net ${name}_some_${pair}_$copy]
        gate $::nand2 $some_net [list A $sel_n($high,0) B $sel_n($low,0)]
        dict set some $pair,$copy $some_net
      }
    } else {
      and2 $net $sel_n($high,0) $sel_n($low,0)
    }
    dict set none $pair $net
  }
  foreach half {0 1} {
    set upper [expr {2 * $half + 1}]
    set lower [expr {2 * $half}]
    set net [new_net ${name}_half_none_$half]
    if {$half == 1} {
      strong_and2 $net [dict get $none $upper] [dict get $none $lower]
      for {set copy 0} {$copy < $copies} {incr copy} {
        set some_net [new_net ${name}_half_some_${half}_$copy]
        gate $::nand2 $some_net [list A [dict get $none $upper] B [dict get $none $lower]]
        dict set some half$half,$copy $some_net
      }
    } else {
      and2 $net [dict get $none $upper] [dict get $none $lower]
      set some_net [new_net ${name}_half_some_$half]
      gate $::nand2 $some_net [list A [dict get $none $upper] B [dict get $none $lower]]
      dict set some half$half,0 $some_net
    }
    dict set none half$half $net
  }
  set any [new_net ${name}_any]
  gate $::oa21 $any [list A1 [dict get $some half0,0] A2 [dict get $some half1,0] B $::running]
  set keep [new_net ${name}_keep]
  gate $::oa22 $keep [list A1 [dict get $none half0] A2 $::in_reset B1 [dict get $none half1] B2 $::in_reset]
  return [list $some $none $any $keep]
}

# mask_tree: the gates of one mask bit, near its register. SEL_COPY picks
# the copy of the upper cores' sel_n, GROUP_COPY that of the group terms.
proc mask_tree {name bit field_bit selects selects_n groups sel_copy group_copy} {
  upvar $selects sel
  upvar $selects_n sel_n
  lassign $groups some none any keep
  set register [mask_register $name $bit]
  set at [$register getLocation]
  set pairs {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set high [expr {2 * $pair + 1}]
    set low [expr {2 * $pair}]
    set out [new_net ${name}_${bit}_pair_$pair]
    gate $::ao22 $out [list A1 $sel($high) A2 $::field($high,$field_bit) \
      B1 $sel_n($high,$sel_copy) B2 $::field($low,$field_bit)] $at
    lappend pairs $out
  }
  set halves {}
  foreach half {0 1} {
    set upper [expr {2 * $half + 1}]
    set lower [expr {2 * $half}]
    set out [new_net ${name}_${bit}_half_$half]
    gate $::ao22 $out [list A1 [dict get $some $upper,$group_copy] A2 [lindex $pairs $upper] \
      B1 [dict get $none $upper] B2 [lindex $pairs $lower]] $at
    lappend halves $out
  }
  set tree [new_net ${name}_${bit}_tree]
  gate $::ao22 $tree [list A1 [dict get $some half1,$group_copy] A2 [lindex $halves 1] \
    B1 [dict get $none half1] B2 [lindex $halves 0]] $at
  set mask_n [[$register findITerm QN] getNet]
  set held [new_net ${name}_${bit}_held]
  gate $::nand2 $held [list A $mask_n B $::running] $at
  set d [new_net ${name}_${bit}_d]
  set d_iterm [$register findITerm D]
  set old [$d_iterm getNet]
  $d_iterm disconnect
  lappend ::rerouted [$old getName]
  gate $::ao22 $d [list A1 $any A2 $tree B1 $keep B2 $held] [concat $at $at]
  $d_iterm connect $d
}

set dispatch_groups [mask_selects dispatch_enable dispatch_sel_n 2]
set slice_groups [mask_selects slice_enable slice_sel_n 1]
foreach bit {0 1 2 3 4 5 6 7} {
  mask_tree dispatch_enable $bit [lindex $dispatch_bits $bit] dispatch_sel dispatch_sel_n $dispatch_groups \
    [expr {$bit >= 2 ? 1 : 0}] [expr {$bit >= 4 ? 1 : 0}]
}
foreach bit {0 1 2 3} {
  mask_tree slice_enable $bit [lindex $slice_bits $bit] slice_sel slice_sel_n $slice_groups 1 0
}

set rerouted [lsort -unique $rerouted]
set taken_file [open [file join $out taken.txt] w]
dict for {name distance} $taken {
  set box [[$block findInst $name] getBBox]
  puts $taken_file [format "%s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
close $taken_file
set farthest 0
dict for {name distance} $taken {
  set farthest [expr {max($farthest, $distance)}]
}
set kinds [dict create]
dict for {name distance} $taken {
  dict incr kinds [[[$block findInst $name] getMaster] getName]
}
puts "MECO [dict size $taken] spares taken ([join [lsort [lmap {kind count} $kinds {list "$count $kind"}]] {, }]), the farthest [expr {$farthest / 1000.0}] um from the decoder's centre"
puts "MECO [llength $new_nets] new nets, [llength [lsort -unique [lmap b $branches {lindex $b 0}]]] nets with branches, [llength $rerouted] rerouted"
