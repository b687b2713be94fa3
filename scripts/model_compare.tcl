# INPUTS
# One corner a session. PART top reads the routed top over the slice's timing
# model and writes what each slice pin sees there; PART slice times the routed
# slice at those slews and loads. PART routed_top times the routed top alone at
# the conditions of MODEL_PINS, against its own model. Each writes one record
# a line into OUT.
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set part [input PART top]
set corner [input CORNER ss]
set out [input OUT build/model_compare/${corner}_$part.tsv]
set model_lib [input MODEL_LIB build/cqe_slice/views/cqe_slice_$corner.lib]
set model_lef [input MODEL_LEF build/cqe_slice/views/cqe_slice.lef]
set top_netlist [input TOP_NETLIST build/cqe_top/5_finish.v]
set top_spef [input TOP_SPEF build/cqe_top/5_finish.spef]
set top_sdc [input TOP_SDC constraints/cqe_top.sdc]
set slice_netlist [input SLICE_NETLIST build/cqe_slice/5_finish.v]
set slice_spef [input SLICE_SPEF build/cqe_slice/5_finish.spef]
set slice_sdc [input SLICE_SDC constraints/cqe_slice.sdc]
set top_pins [input TOP_PINS build/model_compare/${corner}_top.tsv]
set slice_views [input SLICE_VIEWS build/cqe_slice/views]
set model_pins [input MODEL_PINS build/model_compare/top_${corner}_pins.tsv]
if {[lsearch {ss tt ff} $corner] < 0 || [lsearch {top slice routed_top} $part] < 0} {
  puts "MODEL_COMPARE unknown corner $corner or part $part"
  exit 2
}

# LIBRARIES
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set corner_name [string toupper $corner]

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
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef [file join $lef_dir $sram.lef]
  read_liberty [file join $lib_dir $sram.lib]
}
if {$part eq "top"} {
  read_lef $model_lef
  read_liberty $model_lib
} elseif {$part eq "routed_top"} {
  read_lef [file join $slice_views cqe_slice.lef]
  read_liberty [file join $slice_views cqe_slice_$corner.lib]
}
suppress_message STA 1212

# DESIGN
# Both levels are timed in the flow's own mode, with scan_en free, as the
# views were written. The slice's constraints leave out the input driver, as
# for the views.
set ::clock_tree_built 1
if {$part eq "top"} {
  read_verilog $top_netlist
  link_design cqe_top
  set spef $top_spef
  set sdc $top_sdc
} elseif {$part eq "routed_top"} {
  read_verilog $top_netlist
  link_design cqe_top
  set spef $top_spef
  set sdc $top_sdc
  set ::env(SDC_FOR_VIEWS) 1
} else {
  read_verilog $slice_netlist
  link_design cqe_slice
  set spef $slice_spef
  set sdc $slice_sdc
  set ::env(SDC_FOR_VIEWS) 1
}
read_spef $spef
read_sdc $sdc
read_spef $spef

set records [open $out w]
set ps 1e12

# PINS OF THE SLICES IN THE TOP
# For each slice pin: the slews at its clock and data pins, the capacitance
# of the net that each output drives, and the model as the top times it.
# An input whose driver the top does not time (a tie cell) is listed as
# untimed. A check value is the margin of the worst path into the pin, and an
# output's delay is its arrival less the clock pin's, with the top's derates;
# its raw arc is the largest (late) or smallest (early) delay of the model's
# arcs at the top's own load.
proc slews {pin} {
  set values {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend values [format %.3f [get_property $pin $property]]
  }
  return $values
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc top_margin {pin rf delay} {
  set margin -
  foreach path_end [find_timing_paths -${rf}_to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_check]} {
      set margin [format %.3f [expr {[$path_end margin] * $::ps}]]
    }
  }
  return $margin
}

proc raw_arc {clock pin rf delay} {
  set values {}
  foreach edge [get_timing_edges -from $clock -to $pin] {
    lappend values [get_property $edge delay_${delay}_$rf]
  }
  if {[llength $values] == 0} {
    return -
  }
  return [format %.3f [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]]
}

if {$part eq "top"} {
  set instances {}
  foreach cell [get_cells -filter "ref_name == cqe_slice" *] {
    lappend instances [get_full_name $cell]
  }
  set instances [lsort $instances]
  if {[llength $instances] == 0} {
    puts "MODEL_COMPARE no cqe_slice instance in $top_netlist"
    exit 1
  }
  foreach instance $instances {
    set clock [get_pins $instance/clk]
    puts $records "clock $instance [slews $clock]"
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin name]
      if {$name eq "clk"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "input"} {
        if {![timed [get_property $pin arrival_max_rise]]} {
          set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
          set cell [expr {$driver eq "" ? "none" : [get_property [get_property $driver instance] ref_name]}]
          puts $records "untimed $instance $name $cell"
          continue
        }
        set margins {}
        foreach {rf delay} {rise max fall max rise min fall min} {
          lappend margins [top_margin $pin $rf $delay]
        }
        puts $records "input $instance $name [slews $pin] $margins"
      } else {
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
          puts $records "unloaded $instance $name"
          continue
        }
        set loads {}
        foreach delay {max min} {
          lappend loads [format %.4f [expr {[sta::Net_capacitance $net [sta::cmd_scene] $delay] * 1e15}]]
        }
        set arcs {}
        foreach {rf delay} {rise max fall max rise min fall min} {
          set arrival [get_property $pin arrival_${delay}_$rf]
          set launch [get_property $clock arrival_${delay}_rise]
          if {[timed $arrival]} {
            lappend arcs [format %.3f [expr {$arrival - $launch}]]
          } else {
            lappend arcs -
          }
        }
        foreach {rf delay} {rise max fall max rise min fall min} {
          lappend arcs [raw_arc $clock $pin $rf $delay]
        }
        puts $records "output $instance $name $loads $arcs"
      }
    }
  }

  # The top's own worst slack on paths into and out of the slices
  set inputs [get_pins -filter "direction == input && name != clk" [lmap instance $instances {string cat $instance/*}]]
  set outputs [get_pins -filter "direction == output" [lmap instance $instances {string cat $instance/*}]]
  set slacks {}
  foreach {through delay} [list -to max -to min -through max -through min] {
    set pins [expr {$through eq "-to" ? $inputs : $outputs}]
    set path_end [lindex [find_timing_paths $through $pins -path_delay $delay] 0]
    lappend slacks [expr {$path_end eq "" ? "-" : [format %.3f [expr {[$path_end slack] * $ps}]]}]
  }
  puts $records "boundary top - $slacks"
  close $records
  puts "MODEL_COMPARE $corner top: [llength $instances] slices written to $out"
  exit 0
}

# THE ROUTED SLICE AT THE TOP'S SLEWS AND LOADS
# Every data input counts from the clock pin's edge, as the model's arcs do.
# A setup constraint is the data's arrival less the capturing clock's latency
# plus the setup time, and a hold constraint the latency plus the hold time
# less the arrival, each from the worst path that starts at the port. Only
# checks at registers and clock gates count.

proc constraint {port rf check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst -
  foreach path_end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {![$path_end is_check] && ![$path_end is_gated_clock]} {
      continue
    }
    set arrival [$path_end data_arrival_time]
    set latency [$path_end target_clk_delay]
    set margin [$path_end margin]
    if {$check eq "setup"} {
      set value [expr {($arrival - $latency + $margin) * $::ps}]
    } else {
      set value [expr {($latency + $margin - $arrival) * $::ps}]
    }
    if {$worst eq "-" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq "-"} {
    return -
  }
  return [format %.3f $worst]
}

proc output_delay {port rf delay} {
  set worst -
  foreach path_end [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set value [expr {[$path_end data_arrival_time] * $::ps}]
    if {$worst eq "-" || ($delay eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  if {$worst eq "-"} {
    return -
  }
  return [format %.3f $worst]
}

proc port_named {name} {
  return [get_ports [string map {[ \\[ ] \\]} $name]]
}

proc set_slews {port values} {
  lassign $values max_rise max_fall min_rise min_fall
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -max $max_fall $port
  set_input_transition -rise -min $min_rise $port
  set_input_transition -fall -min $min_fall $port
}

# THE ROUTED TOP AGAINST ITS OWN MODEL
# The top has no parent here, so it is timed at the slews and loads that
# MODEL_PINS gives (one condition a line), with every data input counted from
# the edge at the clock port of its model arcs, as the slice is below.
if {$part eq "routed_top"} {
  set pins [open $model_pins]
  set conditions {}
  set inputs {}
  set outputs {}
  while {[gets $pins line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      condition { lappend conditions [lrange $fields 1 3] }
      input { lappend inputs [lrange $fields 1 2] }
      output { lappend outputs [lrange $fields 1 2] }
      default {
        puts "MODEL_COMPARE unparsed line in $model_pins: $line"
        exit 1
      }
    }
  }
  close $pins
  if {[llength $conditions] == 0 || [llength $inputs] == 0 || [llength $outputs] == 0} {
    puts "MODEL_COMPARE $model_pins gives no condition, input or output"
    exit 1
  }
  # An input with arcs from both clocks (scan_en) is timed once for each,
  # one clock's inputs at a time.
  set clocks [lsort -unique [lmap item $inputs {lindex $item 1}]]
  foreach item $conditions {
    lassign $item condition slew load
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    foreach clock $clocks {
      set names [lmap item $inputs {expr {[lindex $item 1] eq $clock ? [lindex $item 0] : [continue]}}]
      foreach name $names {
        set_input_delay 0 -clock $clock [port_named $name]
      }
      # An asynchronous input whose route the constraints bound with a path
      # delay (the resets) has no setup or hold check to compare with.
      foreach name $names {
        set bounded 0
        foreach path_end [find_timing_paths -from [port_named $name] -path_delay max -group_path_count 1] {
          set bounded [$path_end is_path_delay]
        }
        if {$bounded} {
          puts $records "bounded $condition $name $clock"
          continue
        }
        set values {}
        foreach {rf check} {rise setup fall setup rise hold fall hold} {
          lappend values [constraint [port_named $name] $rf $check]
        }
        puts $records "input $condition $name $clock $values"
      }
    }
    foreach item $outputs {
      lassign $item name clock
      set values {}
      foreach {rf delay} {rise max fall max rise min fall min} {
        lappend values [output_delay [port_named $name] $rf $delay]
      }
      puts $records "output $condition $name $clock $values"
    }
  }
  close $records
  puts "MODEL_COMPARE $corner routed_top: [llength $conditions] conditions written to $out"
  exit 0
}

set clock_port [get_ports clk]
set data_inputs [get_ports -filter "direction == input && name != clk" *]
set_input_delay 0 -clock clk $data_inputs

# Records of the top, one slice instance at a time
set pins [open $top_pins]
set instances {}
while {[gets $pins line] >= 0} {
  set fields [split $line " "]
  set kind [lindex $fields 0]
  set instance [lindex $fields 1]
  if {[lsearch $instances $instance] < 0} {
    lappend instances $instance
  }
  lappend lines($instance) $fields
}
close $pins
if {[llength $instances] == 0} {
  puts "MODEL_COMPARE no slice pins in $top_pins"
  exit 1
}

foreach instance $instances {
  set inputs {}
  set outputs {}
  foreach fields $lines($instance) {
    set kind [lindex $fields 0]
    set name [lindex $fields 2]
    if {$kind eq "clock"} {
      set_slews $clock_port [lrange $fields 2 5]
    } elseif {$kind eq "input"} {
      set_slews [port_named $name] [lrange $fields 3 6]
      lappend inputs $name
    } elseif {$kind eq "output"} {
      set_load -max [lindex $fields 3] [port_named $name]
      set_load -min [lindex $fields 4] [port_named $name]
      lappend outputs $name
    }
  }

  foreach name $inputs {
    set port [port_named $name]
    set values {}
    foreach {rf check} {rise setup fall setup rise hold fall hold} {
      lappend values [constraint $port $rf $check]
    }
    puts $records "input $instance $name $values"
  }
  foreach name $outputs {
    set port [port_named $name]
    set values {}
    foreach {rf delay} {rise max fall max rise min fall min} {
      lappend values [output_delay $port $rf $delay]
    }
    puts $records "output $instance $name $values"
  }
}
close $records
puts "MODEL_COMPARE $corner slice: [llength $instances] slices written to $out"
exit 0
