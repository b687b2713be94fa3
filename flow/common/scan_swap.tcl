# SWAP FLOPS FOR SCAN FLOPS
# The scan twin has the same D, CLK and QN, plus SE and SI, so each flop is
# made again under its own name with the twin's master. SE and SI are wired
# when the chains are stitched after global placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop_master $master_name] || [string match SDF* $master_name]} {
    continue
  }
  set scan_name [scan_master_name $master_name]
  if {$scan_name eq ""} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isSpecial] == 0} {
      lappend connections [[$term getMTerm] getName] $net [$net isDoNotTouch]
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
  foreach {pin net untouchable} $connections {
    [$scan_flop findITerm $pin] connect $net
    $net setDoNotTouch $untouchable
  }
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
puts "SCAN swapped $swapped flops"
if {[llength $refused] > 0} {
  error "SCAN no scan twin for [llength $refused] flops: [lrange $refused 0 9]"
}
global_connect
