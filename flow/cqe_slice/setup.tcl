set design cqe_slice

# MACROS
set macro_lefs [list \
  [file join $lef_dir fakeram_256x128.lef] \
  [file join $lef_dir fakeram_256x64.lef]]
set macro_libs [list \
  [file join $lib_dir fakeram_256x128.lib] \
  [file join $lib_dir fakeram_256x64.lib]]

# FLOORPLAN TARGETS
set target_utilization 0.53
# Clock tree, hold and repair buffers still to come, as a share of the scan netlist's cell area.
set placed_growth 0.12
set macro_halo 2.0
# Rows under both bank columns for the port registers.
set south_pocket_rows 48
# The core width is frozen with the RTL, so that the slice's outline, and
# with it the top's and every pin position, stays as chip integration has
# it. The floorplan fails if the cells no longer fit it within 2 points of
# the target utilization.
set frozen_core_width 100.224
set utilization_tolerance 0.02
set min_layer M2
set max_layer M5

# SCAN
set scan_chains {clk 8}
set async_inputs {}
set scan_ports {clk {0 7}}

# PLACEMENT
# At 0.60 the channel's cells gathered in two heaps joined by a neck that
# overflowed in the quick global route; 0.45 fills the channel evenly.
set place_density 0.45
set place_keep_resize 1

# SPARE CELLS
# Label, instance pattern and islands of each unit. Late changes are most
# likely in the bank arbiter and the merge pipeline, which also hold the
# densest logic of the channel.
set spare_islands {
  arbiter     {^u_arbiter\.}         3
  merge       {^u_merge\.}           3
  park        {^u_park\.}            1
  dispatch    {^u_dispatch\.}        1
  tag_table   {^u_tag_table\.}       1
  free_list   {^u_free_list\.}       1
}
set spare_keepouts {fakeram_256x128 1.0 fakeram_256x64 1.0}
set spare_clock clk
