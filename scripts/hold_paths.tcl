source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

# One line for the worst hold path into each endpoint at FF: its startpoint,
# the launching and capturing clock arrivals and the hold cells on it.
set out [open $::env(OUT) w]
puts $out "endpoint\tstartpoint\tslack\tlaunch\tcapture\thold_cells\tnames"
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 1000000 -endpoint_path_count 1] {
  set points [$path points]
  set start [[lindex $points 0] pin]
  set launch [expr {[[lindex $points 0] arrival] * 1e12}]
  if {![$start is_top_level_port]} {
    foreach clock_pin {CLK clk} {
      set pin [get_pins -quiet "[get_full_name [$start instance]]/$clock_pin"]
      if {$pin ne ""} {
        set launch [get_property $pin arrival_min]
        break
      }
    }
  }
  set cells {}
  foreach point $points {
    set name [get_full_name [[$point pin] instance]]
    if {[string match hold* $name] && $name ni $cells} {
      lappend cells $name
    }
  }
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%s" [get_full_name [$path pin]] [get_full_name $start] \
    [expr {[$path slack] * 1e12}] $launch [expr {[$path target_clk_delay] * 1e12}] [llength $cells] [join $cells ,]]
}
close $out
