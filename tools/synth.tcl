# SETTINGS FROM tools/synth.mk
set top          $::env(SYNTH_TOP)
set sources      $::env(SYNTH_SOURCES)
set blackboxes   $::env(SYNTH_BLACKBOXES)
set units        $::env(SYNTH_UNITS)
set sdc          $::env(SYNTH_SDC)
set out          $::env(SYNTH_OUT)
set threads      $::env(SYNTH_THREADS)
set effort       $::env(SYNTH_EFFORT)

set libs         $::env(SYNTH_LIBS)
set lefs         $::env(SYNTH_LEFS)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

set_thread_count $threads

# LIBRARIES
# Slow corner in the order given: RVT first, so that it sets the units (ps, fF)
# and the flops, and the SRAMs last.
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
flow_source [file join $platform_dir setRC.tcl]

# CELLS
# Only flops with a scan twin (DFFHQN to SDFH), so that layout can swap every
# one; no latches, no asynchronous resets, none of the thin x1p/xp variants.
# ICGx1 stays free for inferred clock gates.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L
  *x1p*_ASAP7* *xp*_ASAP7*
}

# SOURCES
set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# HIERARCHY
# Each unit of the level stays a module, so that cells can be counted by unit.
if {[llength $units] > 0} {
  set_keep_hierarchy {*}$units
}

# REGISTERS
# Register names and polarities follow the RTL, for the equivalence check and
# the RTL comparison of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R

# LAYOUT ESTIMATE
# Paths between registers get 5% beyond the constraints' derate, as room for
# what placement and the clock tree take.
set_layout_estimate -figures {derate 0.05}

# CONSTRAINTS
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those that are always enabled.
set instantiated_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $instantiated_gates] > 0} {
  set_dont_touch $instantiated_gates
}

# SYNTHESIS
file mkdir $out
synthesize -effort $effort -stages [file join $out stages]

# REPORTS
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells_by_module.txt]
report_cell_usage -flat > [file join $out cells.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 40 -format end > [file join $out endpoints.txt]
report_checks -path_count 10 > [file join $out paths.txt]
report_check_types > [file join $out design_rules.txt]
report_self_check > [file join $out self_check.txt]

# CELLS BY UNIT AND THRESHOLD VOLTAGE
set by_unit [dict create]
set by_vt [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  set unit "(top module)"
  if {[regexp {^([A-Za-z0-9_]+)(\[[0-9]+\])?[./]} $name -> unit_name]} {
    set unit $unit_name
  }
  dict incr by_unit $unit
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr by_vt $vt
  }
}
set report [open [file join $out units.txt] w]
dict for {unit count} $by_unit {
  puts $report [format "%-24s %7d" $unit $count]
}
close $report
set standard [expr {[dict get $by_vt R] + [dict get $by_vt L] + [dict get $by_vt SL]}]
set report [open [file join $out vt_share.txt] w]
dict for {vt count} $by_vt {
  puts $report [format "%-3s %7d %6.2f%%" $vt $count [expr {100.0 * $count / max(1, $standard)}]]
}
close $report

# OUTPUTS
write_netlist -flat -paths [file join $out $top.v]
write_register_record -flat [file join $out registers.tsv]
write_hints [file join $out hints]
