# MODE
# func holds scan_en low and shift holds it high. The layout flow reads the
# file with no mode set and gets the functional clocks with scan_en free, so
# that hold repair also sees the shift paths of the stitched chains.
set sdc_mode layout
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}

# CLOCK
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set clk_setup_uncertainty 300
} else {
  set clk_period 1000
  set clk_setup_uncertainty 30
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAMs have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
# Timing views are written without the driver, which would count into every arc.
set data_inputs [get_ports -filter "direction == input" {rst_n scan_en scan_in* slice_index* park_* resp_* ready_* disp_*}]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every slice port is registered inside the slice and again by the top, so the
# delay outside is the top register's clock-to-output or setup plus the wire
# between it and the slice's south edge, plus clock skew between the levels.
# Estimates at SS with derates: 80 ps for the top register, 60 ps of skew,
# 50 ps per 100 um of M6 repeated by BUFx8 to BUFx12f every 150 to 200 um.
#   near: park and dispatch beats, whose top registers sit in the strip under
#         the slice, at most about 110 um away: 80 + 55 + 60 = 195, so 250 ps
#   far:  responses, ready records, dispatch requests, park status, reset and
#         slice index, whose top registers may stand as far as the east column,
#         about 400 um from slice 0: 80 + 200 + 60 = 340, so 400 ps
# Scan ports carry nothing that is sampled in functional mode, where scan_en
# is held low. They get a nominal 10 ps there, as a port budget must be above
# zero. In shift every port has 3 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set near_inputs  [get_ports -filter "direction == input" {park_valid park_data* disp_ready}]
set near_outputs [get_ports -filter "direction == output" {park_ready disp_valid disp_data* disp_last}]
set far_inputs   [get_ports -filter "direction == input" {rst_n slice_index* resp_* ready_* disp_req_*}]
set far_outputs  [get_ports -filter "direction == output" {park_has_free park_done_* resp_* ready_* disp_req_*}]
set scan_inputs  [get_ports -filter "direction == input" {scan_in*}]
set scan_outputs [get_ports -filter "direction == output" {scan_out*}]

if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  set_input_delay {*}$outside -max 250 $near_inputs
  set_input_delay {*}$outside -max 400 $far_inputs
  set_input_delay {*}$outside -max 10 $scan_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 250 $near_outputs
  set_output_delay {*}$outside -max 400 $far_outputs
  set_output_delay {*}$outside -max 10 $scan_outputs
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# SCAN ENABLE
# Held low in functional mode, with the nominal delay of the scan ports. The
# layout flow leaves it free and gives it the shift budget, 3 ns of a 10 ns
# cycle.
if {$sdc_mode eq "layout"} {
  set_input_delay {*}$outside -max 3000 [get_ports scan_en]
  # scan_en changes only between shift and capture, at the 10 ns shift
  # clock, so its setup is checked ten clk cycles on
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # and its hold check stays on the launching edge
  set_multicycle_path -hold 9 -from [get_ports scan_en]
} elseif {$sdc_mode eq "func"} {
  set_input_delay {*}$outside -max 10 [get_ports scan_en]
}
