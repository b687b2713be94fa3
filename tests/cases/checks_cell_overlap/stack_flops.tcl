# One scan flop moved onto another
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
lassign [[lindex $flops 0] getLocation] x y
[lindex $flops 1] setLocation $x $y
