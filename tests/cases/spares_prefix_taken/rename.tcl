# One arbiter register renamed to carry the spare prefix
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_arbiter.*DFF*} [$inst getName]]} {
    $inst rename "u_arbiter.eco_spare_turn"
    break
  }
}
