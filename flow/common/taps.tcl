# STOCK TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# SHORT ROWS
# The stock command leaves rows shorter than 14 um beside macros without a tap.
# Every row that holds no tap gets one at its start and then one every tap distance.
set tap_db_master [[ord::get_db] findMaster $tap_master]
set tapped_rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_db_master} {
    set box [$inst getBBox]
    dict lappend tapped_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set step [expr {int($tap_distance * [$block getDbUnitsPerMicron])}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set step [expr {$step / $site_step * $site_step}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $tapped_rows [$box yMin]]} {
    foreach span [dict get $tapped_rows [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {$tapped} {
    continue
  }
  for {set x [$box xMin]} {$x + [$tap_db_master getWidth] <= [$box xMax]} {incr x $step} {
    set tap [odb::dbInst_create $block $tap_db_master short_row_tap_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "TAPS added $added in rows without a tap"
