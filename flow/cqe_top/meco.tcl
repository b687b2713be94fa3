# CONFIGURATION FIELDS, IN METAL
# A CONFIG field of zero leaves its mask (doc/interface.rst, ECO revision:
# configuration fields). The change is built from the spare cells of the
# routed base top: no cell is added, removed, moved or resized.
#
# Dispatch mask: each bit's next state becomes a chain of eight AND-OR muxes,
# core 0 first, so the highest core whose field is nonzero wins. Slice mask:
# the same, over the slice field. A core's select is its CONFIG valid ANDed
# with the OR of its field. The old next-state logic stays placed with its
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

# SELECTS
# Slice: select = valid & (f16 | f17 | f18 | f19), and its complement.
# Dispatch: select = valid & (f8 | ... | f15), and its complement.
for {set core 0} {$core < $cores} {incr core} {
  set low [new_net slice_low_$core]
  set high [new_net slice_high_$core]
  set any [new_net slice_any_$core]
  gate $nor2 $low [list A $field($core,16) B $field($core,17)]
  gate $nor2 $high [list A $field($core,18) B $field($core,19)]
  gate $nand2 $any [list A $low B $high]
  set slice_select_n($core) [new_net slice_select_n_$core]
  set slice_select($core) [new_net slice_select_$core]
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
  set dispatch_select($core) [new_net dispatch_select_$core]
  set dispatch_select_n($core) [new_net dispatch_select_n_$core]
  gate $oa21 $dispatch_select($core) [list A1 $low A2 $high B $valid($core)]
  gate $inv $dispatch_select_n($core) [list A $dispatch_select($core)]
}

# ENGINE RESET AT THE DECODER
set reset_n [new_net reset_n]
set reset_p [new_net reset]
gate $inv $reset_p [list A $reset]
gate $inv $reset_n [list A $reset_p]

# MASK CHAINS
# next = core 7's field if selected, else core 6's, ..., else the mask; the
# register loads 1 in reset: D = !reset | next = NAND(reset_n, !next).
proc mask_chain {name bit field_bit selects selects_n} {
  upvar $selects select
  upvar $selects_n select_n
  set register [mask_register $name $bit]
  set mask_n [[$register findITerm QN] getNet]
  # The mask's value, from the inverter that already drives it to its readers
  set chain ""
  foreach iterm [$mask_n getITerms] {
    set reader [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$reader getMaster] getName]]} {
      set chain [[$reader findITerm Y] getNet]
      break
    }
  }
  if {$chain eq ""} {
    set chain [new_net ${name}_${bit}_mask]
    gate $::inv $chain [list A $mask_n]
  }
  for {set core 0} {$core < $::cores} {incr core} {
    set next [new_net ${name}_${bit}_chain_$core]
    gate $::ao22 $next [list A1 $select($core) A2 $::field($core,$field_bit) B1 $select_n($core) B2 $chain]
    set chain $next
  }
  set chain_n [new_net ${name}_${bit}_next_n]
  gate $::inv $chain_n [list A $chain]
  set d [new_net ${name}_${bit}_d]
  set d_iterm [$register findITerm D]
  set old [$d_iterm getNet]
  $d_iterm disconnect
  lappend ::rerouted [$old getName]
  gate $::nand2 $d [list A $::reset_n B $chain_n]
  $d_iterm connect $d
}

foreach bit {0 1 2 3} {
  mask_chain slice_enable $bit [lindex $slice_bits $bit] slice_select slice_select_n
}
foreach bit {0 1 2 3 4 5 6 7} {
  mask_chain dispatch_enable $bit [lindex $dispatch_bits $bit] dispatch_select dispatch_select_n
}

set rerouted [lsort -unique $rerouted]
set farthest 0
dict for {name distance} $taken {
  set farthest [expr {max($farthest, $distance)}]
}
puts "MECO [dict size $taken] spares taken, the farthest [expr {$farthest / 1000.0}] um from the decoder's centre"
puts "MECO [llength $new_nets] new nets, [llength [lsort -unique [lmap b $branches {lindex $b 0}]]] nets with branches, [llength $rerouted] rerouted"
