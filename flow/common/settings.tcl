# PLACEMENT
# One site of padding on either side of each cell leaves pin access for the
# router in the dense parts of the channels.
set place_padding 1

# SPARE CELLS
# No RTL or synthesized instance name contains the prefix, so a pattern on it
# finds the spares alone (the crossbars and response queues hold spare_*
# registers of their own). An island holds 23 gates, two scan flops of the
# kind that the flops are swapped to, and a low and a high tie. The library
# has no multiplexer: an AO22 with an inverter on the select makes one, and
# an island has eight, since the configuration-field change took one AO22
# for each core and mask bit on trial (96 of its 226 gates). The gates are
# low threshold, since a metal-only change can't swap a threshold
# later and its paths may be long.
set spare_prefix eco_spare_
set spare_island_mix {
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L  4
  INVx1_ASAP7_75t_L   4
  AO21x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L  8
  OA21x2_ASAP7_75t_L  1
  OA22x2_ASAP7_75t_L  1
  SDFHx1_ASAP7_75t_R  2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_island_width 3.6
set spare_bin 2.0
set spare_search_radius 10.0

# QUICK GLOBAL ROUTE AFTER PLACEMENT
# A flat derating on every layer, to compare floorplans by their overflow.
set quick_route_adjustment 0.25
set quick_route_iterations 30

# CLOCK TREE
# Gates are sized by the registers that they drive and the trees are built
# from low threshold buffers, which took the slice's tree from 809 cells and
# 320 ps at SS to about 430 and 260 ps. The slice keeps to buffers of x8 and
# below: with x4 to x16f its tree had 296 cells and 245 ps, but 15% more
# clock power than release 1.0's against 6% more.
set clock_gate_sizes {4 ICGx1_ASAP7_75t_L 6 ICGx2_ASAP7_75t_L 10 ICGx3_ASAP7_75t_L 1000 ICGx4_ASAP7_75t_L}
set clock_buffers [dict get {
  cqe_slice {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  cqe_top {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
} $::env(BLOCK)]

# TIMING REPAIR, FROM THE TREE ON
# Flat timing across the levels reads hold inside the slice a few ps worse
# than the slice alone, so the slice keeps 8 ps of hold in hand. The top's
# hold read within 1.8 ps of sign-off's on the same layout, but with 3 ps in
# hand flat timing read the core input ports at +0.1 ps at FF, and the ECO
# revision's flat hold ran 1 ps below the base's in release 1.0, so the top
# keeps 6.
set setup_margin 10
set hold_margin [dict get {cqe_slice 8 cqe_top 6} $::env(BLOCK)]

# The ECO sizes its new gates on extracted wires for 30 ps of setup, so that
# sign-off's extraction, which read the base slice within 12 ps of the flow's,
# leaves them slack.
set eco_setup_margin 30

# Hold repair may use the kit's delay cells, which the platform's dont-use
# list bars along with every *xp* cell. One gives the delay of several
# buffers: the top's hold cells at the tree fell from 8,084 to 4,019.
set hold_masters {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}

# Options that only the make include knows, for the tree builder and hold
# repair, come in by the environment.
proc tool_options {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# GLOBAL ROUTE
# The lower layers lose more of their capacity to pin access and rails.
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set route_iterations 50

# FILL
# Each threshold voltage needs fill of its own implant beside its cells.
# Decap cells take the wide gaps, so the rows hold far fewer instances.
set fill_masters {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$vt
  }
}
