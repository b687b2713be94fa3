# MODE
# func holds scan_en low and shift holds it high. The layout flow reads the
# file with no mode set and gets the functional clocks with scan_en free, so
# that hold repair also sees the shift paths of the stitched chains.
set sdc_mode layout
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set pb_clk_period 10000
  set clk_setup_uncertainty 300
  set pb_clk_setup_uncertainty 300
} else {
  set clk_period 1000
  set pb_clk_period 833.333
  set clk_setup_uncertainty 30
  set pb_clk_setup_uncertainty 25
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pb_clk -period $pb_clk_period [get_ports pb_clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $pb_clk_setup_uncertainty [get_clocks pb_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk pb_clk}]

# clk and pb_clk are asynchronous, but no path joins them: the pass-through
# has its own reset synchroniser and nothing else runs on pb_clk. So they get
# no clock group, and a path added between them by mistake is timed and shows.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
if {$sdc_mode eq "func"} {
  # Functional mode: the scan multiplexers and clock-gate test enables are off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: chains shift and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
# 5% on-chip variation on every cell and wire
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ready-queue SRAMs have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
# Timing views are written without the driver, which would count into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pb_clk_outside [at_mean_arrival pb_clk]

# Scan chains 40 and 41 run on pb_clk, all others on clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
set pb_clk_scan_inputs {}
set pb_clk_scan_outputs {}
for {set chain 0} {$chain < 42} {incr chain} {
  if {$chain < 40} {
    set clk_scan_inputs [concat $clk_scan_inputs [get_ports "scan_in\[$chain\]"]]
    set clk_scan_outputs [concat $clk_scan_outputs [get_ports "scan_out\[$chain\]"]]
  } else {
    set pb_clk_scan_inputs [concat $pb_clk_scan_inputs [get_ports "scan_in\[$chain\]"]]
    set pb_clk_scan_outputs [concat $pb_clk_scan_outputs [get_ports "scan_out\[$chain\]"]]
  }
}

set core_inputs    [get_ports -filter "direction == input" core_*]
set core_outputs   [get_ports -filter "direction == output" core_*]
set resp_inputs    [get_ports -filter "direction == input" resp_*]
set resp_outputs   [get_ports -filter "direction == output" resp_*]
set pb_inputs      [get_ports pb_in*]
set pb_outputs     [get_ports pb_out*]
set clk_inputs     [concat $core_inputs $resp_inputs $clk_scan_inputs]
set clk_outputs    [concat $core_outputs $resp_outputs $clk_scan_outputs]
set pb_clk_inputs  [concat $pb_inputs $pb_clk_scan_inputs]
set pb_clk_outputs [concat $pb_outputs $pb_clk_scan_outputs]

if {$sdc_mode eq "shift"} {
  # SHIFT PORTS
  # Every port has 3 ns on its own clock.
  set_input_delay {*}$clk_outside -max 3000 $clk_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_inputs
  set_output_delay {*}$clk_outside -max 3000 $clk_outputs
  set_output_delay {*}$clk_outside -min 0 $clk_outputs
  set_input_delay {*}$pb_clk_outside -max 3000 $pb_clk_inputs
  set_input_delay {*}$pb_clk_outside -min 0 $pb_clk_inputs
  set_output_delay {*}$pb_clk_outside -max 3000 $pb_clk_outputs
  set_output_delay {*}$pb_clk_outside -min 0 $pb_clk_outputs
} else {
  # CORE PORTS, SOUTH EDGE
  set_input_delay {*}$clk_outside -max 400 $core_inputs
  set_input_delay {*}$clk_outside -min 0 $core_inputs
  set_output_delay {*}$clk_outside -max 400 $core_outputs
  set_output_delay {*}$clk_outside -min 0 $core_outputs

  # RESPONSE PORTS, EAST EDGE
  set_input_delay {*}$clk_outside -max 550 $resp_inputs
  set_input_delay {*}$clk_outside -min 0 $resp_inputs
  set_output_delay {*}$clk_outside -max 550 $resp_outputs
  set_output_delay {*}$clk_outside -min 0 $resp_outputs

  # PACKET-BUFFER PORTS, NORTH IN AND SOUTH OUT
  set_input_delay {*}$pb_clk_outside -max 350 $pb_inputs
  set_input_delay {*}$pb_clk_outside -min 0 $pb_inputs
  set_output_delay {*}$pb_clk_outside -max 350 $pb_outputs
  set_output_delay {*}$pb_clk_outside -min 0 $pb_outputs

  # SCAN PORTS
  # Nothing is sampled from them in functional mode, where scan_en is held
  # low. They get a nominal 10 ps on their chain's clock, as a port budget
  # must be above zero.
  set_input_delay {*}$clk_outside -max 10 $clk_scan_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
  set_output_delay {*}$clk_outside -max 10 $clk_scan_outputs
  set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
  set_input_delay {*}$pb_clk_outside -max 10 $pb_clk_scan_inputs
  set_input_delay {*}$pb_clk_outside -min 0 $pb_clk_scan_inputs
  set_output_delay {*}$pb_clk_outside -max 10 $pb_clk_scan_outputs
  set_output_delay {*}$pb_clk_outside -min 0 $pb_clk_scan_outputs
}

# SCAN ENABLE
# scan_en reaches the registers of both clocks. It is held high in shift
# mode and low in functional mode, where it takes the scan ports' nominal
# delay.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$clk_outside -max 3000 [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
} elseif {$sdc_mode eq "func"} {
  set_input_delay {*}$clk_outside -max 10 [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
} else {
  # The layout flow leaves scan_en free and times it on each clock against
  # that clock's own registers, with the shift budget of 3 ns in 10 ns.
  set_input_delay {*}$clk_outside -max 3000 [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$pb_clk_outside -add_delay -max 3000 [get_ports scan_en]
  set_input_delay {*}$pb_clk_outside -add_delay -min 0 [get_ports scan_en]
  # scan_en as launched on clk is never sampled by pb_clk registers, which
  # take it on their own clock
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pb_clk]
  # and as launched on pb_clk never by clk registers or the slices
  set_false_path -from [get_clocks pb_clk] -through [get_ports scan_en] -to [get_clocks clk]
  # scan_en changes only between shift and capture, at the 10 ns shift
  # clock: ten clk cycles for setup
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
  # with the hold check on the launching edge
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
  # and twelve pb_clk cycles, 10 ns as well
  set_multicycle_path -setup 12 -from [get_ports scan_en] -to [get_clocks pb_clk]
  # with the hold check on the launching edge
  set_multicycle_path -hold 11 -from [get_ports scan_en] -to [get_clocks pb_clk]
}

# RESETS
# rst_n and pb_rst_n are asynchronous at the pins and go only to two-stage
# synchronisers. Their bound keeps the route from the pin to the first stage
# within one period of that stage's clock, so that the two stages alone set
# the reset's latency.
# Engine reset: bounded to one clk period
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# Engine reset: no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# Pass-through reset: bounded to one pb_clk period
set_max_delay -ignore_clock_latency 833 -from [get_ports pb_rst_n]
# Pass-through reset: no hold check on an asynchronous input
set_false_path -hold -from [get_ports pb_rst_n]
