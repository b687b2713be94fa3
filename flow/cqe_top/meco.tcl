# CONFIGURATION FIELDS, IN METAL
# A CONFIG field of zero leaves its mask (doc/interface.rst, ECO revision:
# configuration fields). The change is built from the spare cells of the
# routed base top: no cell is added, removed, moved or resized.
#
# Each mask bit's next state becomes a tree of AND-OR muxes over the cores,
# so that the highest core whose field is nonzero wins. A core's select is
# its CONFIG valid ANDed with the OR of its field for that mask. The old next-state logic stays placed with its
# outputs cut at the mask registers' D pins.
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
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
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
    if {[string match INV* [[$inst getMaster] getName]]} {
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
# The nearest free spare of a kind to the decoder's registers. A spare's
# inputs leave their tie nets when it is taken.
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

proc take_spare {kind} {
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {![string match $kind [[$inst getMaster] getName]] || [dict exists $::taken [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $::centre_x) + abs($y - $::centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "MECO no free spare of kind $kind"
  }
  dict set ::taken [$best getName] $best_distance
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

# gate KIND OUTPUT {PIN NET ...}: a spare of KIND drives OUTPUT from the nets given.
proc gate {kind output connections} {
  set inst [take_spare $kind]
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  set out [$inst findITerm Y]
  $out connect $output
  return $inst
}

set nor2 NOR2x1_ASAP7_75t_*
set nand2 NAND2x1_ASAP7_75t_*
set inv INVx1_ASAP7_75t_*
set ao22 AO22x1_ASAP7_75t_*
set oa21 OA21x2_ASAP7_75t_*
set ao21 AO21x1_ASAP7_75t_*

# SELECTS
# Slice: select = valid & (f16 | f17 | f18 | f19), and its complement.
# Dispatch: select = valid & (f8 | ... | f15), and its complement. Their
# nets come first; the spares go first to the masks' "any" gates, whose
# fanouts are the largest, then to the selects, then to the mux trees.
for {set core 0} {$core < $cores} {incr core} {
  set slice_select_n($core) [new_net slice_select_n_$core]
  set slice_select($core) [new_net slice_select_$core]
  set dispatch_select($core) [new_net dispatch_select_$core]
  set dispatch_select_n($core) [new_net dispatch_select_n_$core]
}

# ENGINE RESET AT THE DECODER
# The engine reset is low in reset; in_reset is its complement, running a
# copy of it beside the new logic.
set in_reset [new_net in_reset]
set running [new_net running]
gate $inv $in_reset [list A $reset]
gate $inv $running [list A $in_reset]

# MASK TREES
# Each mask bit is a tree of 2:1 muxes over the cores, the higher core of
# each pair first, then pairs of pairs, then the two halves; a last mux
# passes the tree's value where any core is selected and the register's own
# value otherwise. Both polarities of each level's "any" come from gates of
# their own, so that no inverter lengthens the selects' paths. The reset
# forces both sides of the last mux to 1: D = any ? (tree | !reset) :
# (mask | !reset). The tree has four levels where a chain of eight muxes had
# eight, for the decoder's paths from the park ports' registers.
proc mask_selects {name selects selects_n} {
  upvar $selects select
  upvar $selects_n select_n
  set any {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set high [expr {2 * $pair + 1}]
    set low [expr {2 * $pair}]
    set none [new_net ${name}_none_$pair]
    gate $::nor2 $none [list A $select($high) B $select($low)]
    set some [new_net ${name}_some_$pair]
    gate $::nand2 $some [list A $select_n($high) B $select_n($low)]
    lappend any $none $some
  }
  for {set half 0} {$half < 2} {incr half} {
    set none [new_net ${name}_half_none_$half]
    gate $::nor2 $none [list A [lindex $any [expr {4 * $half + 1}]] B [lindex $any [expr {4 * $half + 3}]]]
    set some [new_net ${name}_half_some_$half]
    gate $::nand2 $some [list A [lindex $any [expr {4 * $half}]] B [lindex $any [expr {4 * $half + 2}]]]
    lappend any $none $some
  }
  set none [new_net ${name}_none]
  gate $::nor2 $none [list A [lindex $any 9] B [lindex $any 11]]
  set some [new_net ${name}_any]
  gate $::nand2 $some [list A [lindex $any 8] B [lindex $any 10]]
  return [concat $any [list $none $some]]
}

proc mask_tree {name bit field_bit selects selects_n any} {
  upvar $selects select
  upvar $selects_n select_n
  set register [mask_register $name $bit]
  set pairs {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set high [expr {2 * $pair + 1}]
    set low [expr {2 * $pair}]
    set out [new_net ${name}_${bit}_pair_$pair]
    gate $::ao22 $out [list A1 $select($high) A2 $::field($high,$field_bit) B1 $select_n($high) B2 $::field($low,$field_bit)]
    lappend pairs $out
  }
  set halves {}
  for {set half 0} {$half < 2} {incr half} {
    set out [new_net ${name}_${bit}_half_$half]
    set upper [expr {2 * $half + 1}]
    gate $::ao22 $out [list A1 [lindex $any [expr {2 * $upper + 1}]] A2 [lindex $pairs $upper] \
      B1 [lindex $any [expr {2 * $upper}]] B2 [lindex $pairs [expr {2 * $half}]]]
    lappend halves $out
  }
  set tree [new_net ${name}_${bit}_tree]
  gate $::ao22 $tree [list A1 [lindex $any 11] A2 [lindex $halves 1] B1 [lindex $any 10] B2 [lindex $halves 0]]
  set loaded [new_net ${name}_${bit}_loaded]
  gate $::ao21 $loaded [list A1 $tree A2 $tree B $::in_reset]

  # The register's value, held at 1 in reset
  set mask_n [[$register findITerm QN] getNet]
  set held [new_net ${name}_${bit}_held]
  gate $::nand2 $held [list A $mask_n B $::running]
  set d [new_net ${name}_${bit}_d]
  set d_iterm [$register findITerm D]
  set old [$d_iterm getNet]
  $d_iterm disconnect
  lappend ::rerouted [$old getName]
  gate $::ao22 $d [list A1 [lindex $any 13] A2 $loaded B1 [lindex $any 12] B2 $held]
  $d_iterm connect $d
}

set slice_any [mask_selects slice_enable slice_select slice_select_n]
set dispatch_any [mask_selects dispatch_enable dispatch_select dispatch_select_n]

# SELECT GATES
for {set core 0} {$core < $cores} {incr core} {
  set low [new_net slice_low_$core]
  set high [new_net slice_high_$core]
  set any [new_net slice_any_$core]
  gate $nor2 $low [list A $field($core,16) B $field($core,17)]
  gate $nor2 $high [list A $field($core,18) B $field($core,19)]
  gate $nand2 $any [list A $low B $high]
  gate $nand2 $slice_select_n($core) [list A $valid($core) B $any]
  gate $inv $slice_select($core) [list A $slice_select_n($core)]

  foreach pair {0 1 2 3} {
    set first [expr {8 + 2 * $pair}]
    set none($pair) [new_net dispatch_none_${core}_$pair]
    gate $nor2 $none($pair) [list A $field($core,$first) B $field($core,[expr {$first + 1}])]
  }
  set low [new_net dispatch_low_$core]
  set high [new_net dispatch_high_$core]
  gate $nand2 $low [list A $none(0) B $none(1)]
  gate $nand2 $high [list A $none(2) B $none(3)]
  gate $oa21 $dispatch_select($core) [list A1 $low A2 $high B $valid($core)]
  gate $inv $dispatch_select_n($core) [list A $dispatch_select($core)]
}

foreach bit {0 1 2 3} {
  mask_tree slice_enable $bit [lindex $slice_bits $bit] slice_select slice_select_n $slice_any
}
foreach bit {0 1 2 3 4 5 6 7} {
  mask_tree dispatch_enable $bit [lindex $dispatch_bits $bit] dispatch_select dispatch_select_n $dispatch_any
}

set rerouted [lsort -unique $rerouted]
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
