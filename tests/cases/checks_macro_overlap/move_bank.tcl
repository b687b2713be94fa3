# Bank 1 moved half onto bank 0
set block [ord::get_db_block]
set lower [$block findInst u_bank0.u_ram]
set upper [$block findInst u_bank1.u_ram]
lassign [$lower getLocation] x y
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {$y + [[$lower getMaster] getHeight] / 2}]
$upper setPlacementStatus FIRM
