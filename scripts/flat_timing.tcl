# INPUTS
# One mode and one corner a session, setup and hold both: SDC_MODE is func or
# shift, CORNER is ss, tt or ff. The defaults are the finished layouts of both
# levels on sign-off's extraction.
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [input SDC_MODE func]
set corner [input CORNER ss]
set reports [input REPORTS build/flat/${mode}_$corner]
set top_netlist [input TOP_NETLIST build/cqe_top/5_finish.v]
set corner_name [string toupper $corner]
set top_spef [input TOP_SPEF build/cqe_top/extract/parasitics/$corner_name.spef]
set slice_netlist [input SLICE_NETLIST build/cqe_slice/5_finish.v]
set slice_spef [input SLICE_SPEF build/cqe_slice/extract/parasitics/$corner_name.spef]
set sdc [input SDC constraints/cqe_top.sdc]
file mkdir $reports

if {[lsearch {ss tt ff} $corner] < 0} {
  puts "FLAT unknown corner $corner"
  exit 2
}
foreach spef [list $top_spef $slice_spef] {
  if {![file readable $spef]} {
    puts "FLAT FAIL: no parasitics $spef"
    exit 1
  }
}

# LIBRARIES
# The slice's abstract and timing views are left out, so that the slice's
# netlist takes their place.
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set srams {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt $corner_name]]
  }
}
# The SRAMs have one typical view for every corner
foreach sram $srams {
  read_lef [file join $lef_dir $sram.lef]
  read_liberty [file join $lib_dir $sram.lib]
}
suppress_message STA 1212

# DESIGN
# Linked with its hierarchy kept, because each slice's parasitics are read
# under its instance path.
read_verilog $top_netlist
read_verilog $slice_netlist
link_design -hier cqe_top

# The link gives each copy of the slice a module name of its own
# (cqe_slice_u_slice1 and so on).
set slices {}
foreach instance [get_cells -quiet -filter "is_hierarchical == 1 && ref_name =~ cqe_slice*" *] {
  lappend slices [get_full_name $instance]
}
set slices [lsort $slices]
if {[llength $slices] == 0} {
  puts "FLAT no cqe_slice instance in $top_netlist"
  exit 1
}

# PARASITICS AND CONSTRAINTS
# The top's file in this mode, with propagated clocks and its port budgets
# against the registers' mean arrival, slices' registers included. The
# parasitics are read again after the constraints, since loads set later are
# timed wrongly until then.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach slice $::slices {
    read_spef -path $slice $::slice_spef
  }
}

read_parasitics
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics

# The slice's SRAMs lie inside the abstract at the top, so the top's file
# does not name them. Their typical-only views take the 10% that the slice's
# own constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ANNOTATION
# A driver with no parasitics passes only if its net has no load (unused SRAM
# outputs, spare tie cells); any other, or one that can't be looked up, means
# a SPEF that does not fit.
proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}

set failures {}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [pin_or_port $name]
  set loads {}
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
  }
  if {$pin eq "" || [llength $loads] > 0} {
    incr unannotated
    if {$unannotated <= 20} {
      puts "FLAT unannotated driver $name with [expr {$pin eq "" ? "unknown" : [llength $loads]}] loads"
    }
  }
}
if {$unannotated > 0} {
  lappend failures "$unannotated loaded drivers without parasitics"
}

# PATHS BY LEVEL
# Each endpoint's worst path, sorted by the level of its start and end: one
# slice alone, slice to top, top to slice, or the top alone. The slices'
# ports are registered on both sides, so a path that crosses the boundary
# starts or ends at a port register.
proc level_of {pin} {
  if {[regexp {^u_slice[0-9]+/} [get_full_name $pin]]} {
    return slice
  }
  return top
}

set classes {slice_to_slice slice_to_top top_to_slice top_to_top}
set checks {setup max hold min}
foreach {check delay} $checks {
  set path_ends($check) [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $path_ends($check)] == 0} {
    puts "FLAT no timed $check paths in mode $mode at $corner"
    exit 1
  }
  foreach class $classes {
    set count($check,$class) 0
    set worst($check,$class) {}
    set failing($check,$class) 0
  }
  foreach path_end $path_ends($check) {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class [level_of $start]_to_[level_of $end]
    set slack [get_property $path_end slack]
    incr count($check,$class)
    if {$slack < 0} {
      incr failing($check,$class)
    }
    if {[llength $worst($check,$class)] < 3} {
      lappend worst($check,$class) [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  set worst_slack($check) [worst_slack -$delay]
  set total($check) [total_negative_slack -$delay]
}

# REPORTS
set summary [open [file join $reports summary.txt] w]
puts $summary [format "%-16s %s" mode $mode]
puts $summary [format "%-16s %s" corner $corner]
puts $summary [format "%-16s %s" top_spef $top_spef]
puts $summary [format "%-16s %s" slice_spef $slice_spef]
puts $summary [format "%-16s %s" slices [join $slices " "]]
foreach {check delay} $checks {
  puts $summary ""
  puts $summary [format "%-16s %s" check $check]
  puts $summary [format "%-16s %.1f ps" worst_slack $worst_slack($check)]
  puts $summary [format "%-16s %.1f ps" total_negative $total($check)]
  puts $summary [format "%-16s %9s %9s %12s" paths endpoints failing worst_ps]
  foreach class $classes {
    set slack [expr {$count($check,$class) ? [format %.1f [lindex $worst($check,$class) 0 0]] : "-"}]
    puts $summary [format "%-16s %9d %9d %12s" $class $count($check,$class) $failing($check,$class) $slack]
  }
  foreach class $classes {
    foreach path $worst($check,$class) {
      lassign $path slack start end
      puts $summary [format "%-16s %8.1f  %s -> %s" $class $slack $start $end]
    }
  }
}
close $summary

foreach {check delay} $checks {
  report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > [file join $reports worst_$check.rpt]
  file delete [file join $reports crossing_$check.rpt]
  foreach class {slice_to_top top_to_slice} {
    foreach path $worst($check,$class) {
      lassign $path slack start end
      report_checks -path_delay $delay -from [pin_or_port $start] -to [pin_or_port $end] \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> [file join $reports crossing_$check.rpt]
    }
  }
}

foreach {check delay} $checks {
  if {$worst_slack($check) < 0} {
    lappend failures [format "%s slack %.1f ps" $check $worst_slack($check)]
  }
  puts [format "FLAT %s %s %s worst %.1f ps tns %.1f ps, %d endpoints" $mode $corner $check $worst_slack($check) \
    $total($check) [llength $path_ends($check)]]
  foreach class $classes {
    if {$count($check,$class)} {
      puts [format "FLAT   %-14s %6d endpoints, %d failing, worst %.1f ps" $class $count($check,$class) \
        $failing($check,$class) [lindex $worst($check,$class) 0 0]]
    }
  }
}
if {[llength $failures] > 0} {
  puts "FLAT FAIL: [join $failures {; }]"
  exit 1
}
puts "FLAT PASS"
exit 0
