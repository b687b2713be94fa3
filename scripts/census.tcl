set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
set ::clock_tree_built 1
set corners [list $::env(CORNER)]
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common summary.tcl]
time_wires read_spef $::env(SPEF)

# CLOCK ARRIVALS
# The rising edge's late arrival at every register and macro clock pin, with
# the constraints' derates.
if {$::env(CENSUS) eq "trees"} {
  set out [open $::env(OUT) w]
  puts $out "clock\tpin\tarrival"
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      puts $out [format "%s\t%s\t%s" [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  close $out
  puts "CENSUS clock arrivals at $::env(CORNER) written"
  exit 0
}

# WORKLOAD ACTIVITY
# The activity file sets each pin by two helpers that the timer here may
# lack. They are given on set_power_activity, whose density counts per time
# unit of the libraries, so the unit is measured on an input port first.
set probe [lindex [all_inputs -no_clocks] 0]
set_power_activity -input_ports $probe -density 1.0 -duty 0.5
set per_unit [lindex [get_property $probe activity] 0]
unset_power_activity -input_ports $probe
if {![string is double -strict $per_unit] || $per_unit <= 0.0} {
  error "CENSUS cannot read back an activity: $per_unit"
}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin activity duty} {
    set_power_activity -pins $pin -density [expr {$activity / $::per_unit}] -duty $duty
  }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
  proc ::sta::set_power_input_port_activity {port activity duty} {
    set_power_activity -input_ports $port -density [expr {$activity / $::per_unit}] -duty $duty
  }
}
namespace eval ::so {}
source $::env(ACTIVITY)

# Pins on the clock network take the clock's own activity.
set origins [dict create user 0 clock 0]
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
puts "CENSUS activity origins of the pins: $origins"

# POWER BY INSTANCE
set scene [sta::cmd_scene]
set out [open $::env(OUT) w]
puts $out "instance\tmaster\tinternal\tswitching\tleakage\ttotal"
foreach inst [get_cells *] {
  puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $out
report_power -corner $::env(CORNER) -digits 4 > $::env(POWER_REPORT)
set groups [open $::env(POWER_REPORT) a]
dict for {origin count} $origins {
  puts $groups "Pins $origin $count"
}
close $groups
puts "CENSUS power at $::env(CORNER) written"
