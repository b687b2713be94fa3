set design cqe_top

# MACROS
# The ECO revision's views of the top are written with the ECO slice's views.
set slice_views build/cqe_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set macro_lefs [list \
  [file join $lef_dir fakeram7_256x32.lef] \
  [file join $slice_views cqe_slice.lef]]
set macro_libs [list \
  [file join $lib_dir fakeram7_256x32.lib] \
  [file join $slice_views cqe_slice_ss.lib]]

# FLOORPLAN TARGETS
set macro_halo 2.0
set min_layer M2
set max_layer M7

# SCAN
set scan_chains {clk 8 pb_clk 2}
set async_inputs {rst_n pb_rst_n}
set scan_ports {clk {32 39} pb_clk {40 41}}

# PLACEMENT
# Two-pin nets whose ends lie this far apart north to south cross a slice,
# and get a repeater half way (flow/common/place.tcl).
set repeat_span 150.0
set repeat_master BUFx8_ASAP7_75t_R
# At 0.60 the crossbars gathered in the middle of the south strip and left its
# ends empty; 0.45 spreads them under all four slices.
set place_density 0.45
# Share of the buffers from timing-driven placement that stay. With the slice
# ports registered on the top side and a reset synchroniser per pass-through
# strip, none are needed: keeping them all added 5,700 cells for the same slack
# after routing.
set place_keep_resize 0

# FLOORPLAN SIZES
set slice_channel 12.0
set east_column 28.0
# Sized by global routes: about 1,500 crossbar nets cross the middle of the
# strip. At 48 um the quick route at placement leaves a few hundred tracks
# over its derated capacity and the top routes clean; 44, 40 and 36 um left
# 4,300 to 16,500 tracks over and missed setup by 90 to 460 ps, and at 28 um
# global routing failed.
set south_strip 48.0
# Rows of the north strip, of which the macro halo takes the lowest eight
# beside the slices. With the pass-through drivers, 12 rows left the first
# stage at 47% of its free area, over the placement density of 0.45, and
# global placement did not converge (overflow 0.40).
set north_rows 16

# ECO RESERVE
# Placement and repair hold the paths from the park ports' registers to the
# configuration decoder's mask registers to 550 ps, so that its field inputs
# reach the decoder in the east column early enough for a change of its rule
# in spares: on a top without the reserve they arrived about 640 ps after the
# clock, and the configuration-field change missed setup by 616 ps.
set eco_reserve [list {g_core*.u_park_port.main_*} {u_config_decoder.*_enable*/D} 550]

# PORT HOLD GUARD
# Flat timing of the release 1.2 base read the core input ports' hold at FF
# 12.6 ps worse than the level's sign-off run, since the slices' registers
# pull the mean clock arrival, from which the ports' budgets count, earlier
# (flat FF hold -6.3 ps on core_disp_ready and core_park_data, level +6.3 ps
# on the same path). Hold repair keeps 12 ps more on the inputs of clk.
set port_hold_guard [list clk {core_* resp_*} 12]

# CLOCK TREE
# Buffers ahead of the register tree's root (flow/cqe_top/clock.tcl). Three
# were the fewest that let the far slices' feeds reach their aim on the tree
# of 503 buffers; the fourth leaves them a buffer's delay to spare.
set root_delay_buffers 4

# SPARE CELLS
# Label, instance pattern and islands of each unit; a group in the pattern
# makes one unit of each value. The configuration-field change, mapped on
# trial onto the spares of a routed top, took 226 gates within 12 um of the
# decoder (96 AO22, 48 NOR2, 44 NAND2, 30 inverters, 8 OA21), so the decoder
# has 14 islands, which leave a sixth of them after that change. The slices,
# widened by half a channel, keep islands off themselves and out of the
# channels between them.
set spare_islands {
  config_decoder    {^u_config_decoder\.}                          14
  park_port         {^g_core\\?\[([0-9]+)\\?\]\.u_park_port\.}     1
  dispatcher        {^u_dispatcher\.}                              2
  ready_queue       {^u_ready_queue\.}                             1
  response_steering {^u_response_steering\.}                       2
  dispatch_crossbar {^u_dispatch_crossbar\.}                       2
  park_crossbar     {^u_park_crossbar\.}                           1
}
set spare_keepouts {cqe_slice 6.0 fakeram7_256x32 1.0}
set spare_clock clk

# METAL-ONLY ECO
# The configuration-field change is routed on M2 to M5, so that M6 and M7
# stay as in the base.
set meco_layers M2-M5
