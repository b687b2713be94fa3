# PARK WRITE PRIORITY
# The bank arbiter gains a loss count per payload bank (doc/interface.rst, ECO
# revision). The merge and dispatch requests reach the arbiter's old logic
# through masks that clear them when an urgent park write takes their bank, so
# the old logic grants the park write. The turn register between merge and
# dispatch read gets new next-state logic, and its readers in the grant logic
# take the turn after the rule that lets a dispatch read go first.
set arbiter u_arbiter.
set turn_flop {u_arbiter.merge_turn$_SDFFE_PP0P_}
set ::eco_chain_before $turn_flop
set ::eco_flops {}

set flop_master SDFHx1_ASAP7_75t_R
set inv INVx1_ASAP7_75t_R

# ARBITER PORTS
set merge_request [port_net merge_request]
set merge_bank_0  [port_net {merge_bank[0]}]
set merge_bank_1  [port_net {merge_bank[1]}]
set reset         [sink_net rst_n]
for {set bank 0} {$bank < 4} {incr bank} {
  set park_request($bank)     [port_net "park_request\[$bank\]"]
  set park_grant($bank)       [port_net "park_grant\[$bank\]"]
  set dispatch_request($bank) [port_net "dispatch_request\[$bank\]"]
}

# OLD TURN LOGIC
# The turn register's next-state logic is built anew below, so the old one
# goes first; the request readers are taken after that.
set turn [eco_inst $turn_flop]
set turn_n [[$turn findITerm QN] getNet]
set old_next [[$turn findITerm D] getNet]
[$turn findITerm D] disconnect
puts "ECO [sweep_from $old_next] cells of the old turn logic removed"

set turn_readers {}
foreach iterm [$turn_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match $arbiter* [$inst getName]] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend turn_readers $iterm
  }
}
set merge_readers [port_readers merge_request $arbiter]
for {set bank 0} {$bank < 4} {incr bank} {
  set dispatch_readers($bank) [port_readers "dispatch_request\[$bank\]" $arbiter]
}

# LOSS COUNTS
# Three flops a bank. They count while the bank's park write is refused and
# clear otherwise; bit 2 is the urgent state, and a count of 3 the last loss.
# The refusal is taken from the masked requests and the turn, as the old grant
# logic forms it, which keeps that logic out of the counters' paths.
for {set bank 0} {$bank < 4} {incr bank} {
  set name u_arbiter.eco_bank$bank
  for {set bit 0} {$bit < 3} {incr bit} {
    set index [expr {3 * $bank + $bit}]
    lappend ::eco_flops [eco_cell "u_arbiter.park_loss_count\\\[$index\\\]\$_SDFF_PP0_" $flop_master \
      [list D eco_count_next_${bank}_$bit QN eco_count_n_${bank}_$bit]]
  }
  set bank_0 [expr {$bank % 2 ? $merge_bank_0 : "eco_merge_bank_0_n"}]
  set bank_1 [expr {$bank / 2 ? $merge_bank_1 : "eco_merge_bank_1_n"}]
  eco_cell ${name}_merge AND3x1_ASAP7_75t_R [list A eco_merge_live B $bank_0 C $bank_1 Y eco_merge_takes_$bank]
  eco_cell ${name}_dispatch AND2x2_ASAP7_75t_R \
    [list A eco_dispatch_live_$bank B eco_dispatch_granted Y eco_dispatch_takes_$bank]
  eco_cell ${name}_lost OA211x2_ASAP7_75t_R \
    [list A1 eco_merge_takes_$bank A2 eco_dispatch_takes_$bank B $park_request($bank) C $reset Y eco_lost_$bank]
  eco_cell ${name}_next_0 AND2x2_ASAP7_75t_R \
    [list A eco_lost_$bank B eco_count_n_${bank}_0 Y eco_count_next_${bank}_0]
  eco_cell ${name}_carry XOR2x1_ASAP7_75t_R \
    [list A eco_count_n_${bank}_1 B eco_count_n_${bank}_0 Y eco_count_carry_$bank]
  eco_cell ${name}_next_1 AND2x2_ASAP7_75t_R \
    [list A eco_lost_$bank B eco_count_carry_$bank Y eco_count_next_${bank}_1]
  eco_cell ${name}_three NOR2x1_ASAP7_75t_R \
    [list A eco_count_n_${bank}_1 B eco_count_n_${bank}_0 Y eco_count_three_$bank]
  eco_cell ${name}_next_2 AND2x2_ASAP7_75t_R \
    [list A eco_lost_$bank B eco_count_three_$bank Y eco_count_next_${bank}_2]
  eco_cell ${name}_urgent $inv [list A eco_count_n_${bank}_2 Y eco_urgent_$bank]
  eco_cell ${name}_last AND2x2_ASAP7_75t_R \
    [list A eco_count_three_$bank B eco_count_n_${bank}_2 Y eco_last_loss_$bank]
}

# MERGE MASK
eco_cell u_arbiter.eco_bank_0_n $inv [list A $merge_bank_0 Y eco_merge_bank_0_n]
eco_cell u_arbiter.eco_bank_1_n $inv [list A $merge_bank_1 Y eco_merge_bank_1_n]
eco_cell u_arbiter.eco_urgent_low AO22x1_ASAP7_75t_R \
  [list A1 eco_urgent_1 A2 $merge_bank_0 B1 eco_urgent_0 B2 eco_merge_bank_0_n Y eco_urgent_low]
eco_cell u_arbiter.eco_urgent_high AO22x1_ASAP7_75t_R \
  [list A1 eco_urgent_3 A2 $merge_bank_0 B1 eco_urgent_2 B2 eco_merge_bank_0_n Y eco_urgent_high]
eco_cell u_arbiter.eco_merge_clear AOI22x1_ASAP7_75t_R \
  [list A1 eco_urgent_high A2 $merge_bank_1 B1 eco_urgent_low B2 eco_merge_bank_1_n Y eco_merge_clear]
eco_cell u_arbiter.eco_merge_live AND2x4_ASAP7_75t_R \
  [list A $merge_request B eco_merge_clear Y eco_merge_live]

# DISPATCH MASK
# The requests reach the old logic through one gate each, since the dispatch
# read's path to the SRAM address pins has the least slack of the arbiter. The
# same test is made twice, so that the gates before the masks drive them alone.
eco_cell u_arbiter.eco_hit_low AOI22x1_ASAP7_75t_R \
  [list A1 $dispatch_request(0) A2 eco_urgent_0 B1 $dispatch_request(1) B2 eco_urgent_1 Y eco_hit_low_n]
eco_cell u_arbiter.eco_hit_high AOI22x1_ASAP7_75t_R \
  [list A1 $dispatch_request(2) A2 eco_urgent_2 B1 $dispatch_request(3) B2 eco_urgent_3 Y eco_hit_high_n]
eco_cell u_arbiter.eco_clear_low AOI22x1_ASAP7_75t_R \
  [list A1 $dispatch_request(0) A2 eco_urgent_0 B1 $dispatch_request(1) B2 eco_urgent_1 Y eco_clear_low_n]
eco_cell u_arbiter.eco_clear_high AOI22x1_ASAP7_75t_R \
  [list A1 $dispatch_request(2) A2 eco_urgent_2 B1 $dispatch_request(3) B2 eco_urgent_3 Y eco_clear_high_n]
eco_cell u_arbiter.eco_dispatch_clear AND2x2_ASAP7_75t_R \
  [list A eco_clear_low_n B eco_clear_high_n Y eco_dispatch_clear]
for {set bank 0} {$bank < 4} {incr bank} {
  eco_cell u_arbiter.eco_dispatch_live_$bank AND3x4_ASAP7_75t_R \
    [list A $dispatch_request($bank) B eco_hit_low_n C eco_hit_high_n Y eco_dispatch_live_$bank]
}

# DISPATCH FIRST
eco_cell u_arbiter.eco_first_low AOI22x1_ASAP7_75t_R \
  [list A1 $dispatch_request(0) A2 eco_last_loss_0 B1 $dispatch_request(1) B2 eco_last_loss_1 Y eco_first_low_n]
eco_cell u_arbiter.eco_first_high AOI22x1_ASAP7_75t_R \
  [list A1 $dispatch_request(2) A2 eco_last_loss_2 B1 $dispatch_request(3) B2 eco_last_loss_3 Y eco_first_high_n]
eco_cell u_arbiter.eco_first NAND2x1_ASAP7_75t_R \
  [list A eco_first_low_n B eco_first_high_n Y eco_dispatch_first]

# TURN
# The grant logic reads merge_wins in place of the turn, by its complement as
# it read the flop's QN.
eco_cell u_arbiter.eco_wins_n OR2x2_ASAP7_75t_R [list A $turn_n B eco_dispatch_first Y eco_merge_wins_n]
puts "ECO [move_readers $turn_readers [eco_net eco_merge_wins_n]] readers take merge_wins"

eco_cell u_arbiter.eco_turn $inv [list A $turn_n Y eco_turn]
eco_cell u_arbiter.eco_live_low AO22x1_ASAP7_75t_R \
  [list A1 eco_dispatch_live_1 A2 $merge_bank_0 B1 eco_dispatch_live_0 B2 eco_merge_bank_0_n Y eco_live_low]
eco_cell u_arbiter.eco_live_high AO22x1_ASAP7_75t_R \
  [list A1 eco_dispatch_live_3 A2 $merge_bank_0 B1 eco_dispatch_live_2 B2 eco_merge_bank_0_n Y eco_live_high]
eco_cell u_arbiter.eco_live_at_merge AO22x1_ASAP7_75t_R \
  [list A1 eco_live_high A2 $merge_bank_1 B1 eco_live_low B2 eco_merge_bank_1_n Y eco_live_at_merge]
eco_cell u_arbiter.eco_collision AND2x2_ASAP7_75t_R \
  [list A eco_merge_live B eco_live_at_merge Y eco_collision]
eco_cell u_arbiter.eco_collision_n $inv [list A eco_collision Y eco_collision_n]
eco_cell u_arbiter.eco_dispatch_granted OR2x2_ASAP7_75t_R \
  [list A eco_collision_n B eco_merge_wins_n Y eco_dispatch_granted]
eco_cell u_arbiter.eco_turn_next AO22x1_ASAP7_75t_R \
  [list A1 eco_collision A2 eco_merge_wins_n B1 eco_collision_n B2 eco_turn Y eco_turn_next]
eco_cell u_arbiter.eco_turn_d AND3x1_ASAP7_75t_R \
  [list A $reset B eco_dispatch_clear C eco_turn_next Y eco_turn_d]
[$turn findITerm D] connect [eco_net eco_turn_d]

# REQUESTS THROUGH THE MASKS
puts "ECO [move_readers $merge_readers [eco_net eco_merge_live]] readers take merge_live"
for {set bank 0} {$bank < 4} {incr bank} {
  puts "ECO [move_readers $dispatch_readers($bank) [eco_net eco_dispatch_live_$bank]] readers take dispatch_live $bank"
}
