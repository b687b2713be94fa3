# STAGE SUMMARY
# One line a stage for the run table: slack by corner, area and cell count.
proc stage_summary {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set line [format "SUMMARY %s cells %d cell_area %.0f" $stage $cells $area]
  foreach corner $::corners {
    append line [format " %s_wns %.1f %s_tns %.1f %s_hold %.1f %s_hold_tns %.1f" \
      $corner [worst_slack -max -corner $corner] $corner [total_negative_slack -max -corner $corner] \
      $corner [worst_slack -min -corner $corner] $corner [total_negative_slack -min -corner $corner]]
  }
  puts $line
}

proc stage_reports {stage reports} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner ss \
    -fields {fanout capacitance slew} -digits 1 > [file join $reports ${stage}_setup.rpt]
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ff \
    -digits 1 > [file join $reports ${stage}_hold_ff.rpt]
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ss \
    -digits 1 > [file join $reports ${stage}_hold_ss.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${stage}_electrical.rpt]
  report_clock_skew -digits 1 > [file join $reports ${stage}_skew.rpt]
  report_clock_skew -hold -digits 1 >> [file join $reports ${stage}_skew.rpt]
  report_design_area
  stage_summary $stage
}

# CONSTRAINTS ON THE PRESENT WIRES
# The port budgets count from the registers' mean clock arrival, which the
# constraints find when they are read. So they are read again once the wires
# are priced, as sign-off reads them after extraction, and the wires priced
# again for the loads that the constraints set.
proc time_wires {args} {
  {*}$args
  read_sdc $::env(SDC)
  apply_eco_reserve
  apply_port_hold_guard
  {*}$args
}

# ECO RESERVE
# The stages that place and repair hold the paths of eco_reserve (FROM TO
# DELAY in ps, in the level's setup) to less than the clock, so that a later
# change has room on them; they call apply_eco_reserve with on. Views,
# constraints and reports read the constraints alone.
proc apply_eco_reserve {{switch ""}} {
  if {$switch eq "on"} {
    set ::eco_reserve_on 1
  }
  if {![info exists ::eco_reserve_on] || ![info exists ::eco_reserve]} {
    return
  }
  foreach {from to delay} $::eco_reserve {
    set_max_delay $delay -from [get_cells $from] -to [get_pins $to]
  }
}

# PORT HOLD GUARD
# The constraints count the input ports' budgets from the registers' mean
# clock arrival. Read flat, with the slices' registers among them, that mean
# falls earlier than the top's own at FF, so that the flat hold of the top's
# input ports reads worse than the level's. The stage that repairs hold
# lowers the minimum input delay of the ports of port_hold_guard (CLOCK
# PATTERN GUARD in ps) by the guard, and so keeps that in hand; it calls
# apply_port_hold_guard with on. Views, constraints and reports read the
# constraints alone.
proc apply_port_hold_guard {{switch ""}} {
  if {$switch eq "on"} {
    set ::port_hold_guard_on 1
  }
  if {![info exists ::port_hold_guard_on] || ![info exists ::port_hold_guard]} {
    return
  }
  foreach {clock pattern guard} $::port_hold_guard {
    set ports [get_ports -filter "direction == input" $pattern]
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$guard}] $ports
  }
}
