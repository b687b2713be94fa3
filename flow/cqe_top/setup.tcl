set design cqe_top

# MACROS
set macro_lefs [list \
  [file join $lef_dir fakeram7_256x32.lef] \
  build/cqe_slice/views/cqe_slice.lef]
set macro_libs [list \
  [file join $lib_dir fakeram7_256x32.lib] \
  build/cqe_slice/views/cqe_slice_ss.lib]

# FLOORPLAN TARGETS
set macro_halo 2.0
set min_layer M2
set max_layer M7

# SCAN
set scan_chains {clk 8 pb_clk 2}
set async_inputs {rst_n pb_rst_n}
set scan_ports {clk {32 39} pb_clk {40 41}}

# PLACEMENT
# At 0.60 the crossbars gathered in the middle of the south strip and left its
# ends empty; 0.45 spreads them under all four slices.
set place_density 0.45
# Share of the buffers from timing-driven placement that stay. Keeping them
# takes the top from 26,000 to 35,800 cells, near its limit of 36,000; without
# them the pb_clk reset fan-out and the response queues miss by 370 to 580 ps.
set place_keep_resize 1

# FLOORPLAN SIZES
set slice_channel 12.0
set east_column 28.0
# Sized by the quick global route at placement: 20, 30, 40 and 48 um left
# 229,000, 42,000, 5,000 and 1,600 tracks of overflow.
set south_strip 48.0
set north_rows 12
