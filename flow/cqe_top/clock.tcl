# SLICE TREE LATENCY
set slice_latency [view_clock_latency [lindex $macro_libs [lsearch -glob $macro_libs *cqe_slice_ss.lib]]]
puts "CLOCK slice tree latency $slice_latency ps at SS"

# SRAMS OFF THE CLOCK
set queue_banks [detach_clock_pins {fakeram7_256x32} clk]

# CLOCK TREES
# clk reaches the strips, the east column and the four slices, pb_clk only the
# pass-through stages in the north and south strips. Skew is bounded for the
# port registers of both clocks, by the make include's options.
# Leaves of up to 50 sinks within 70 um took the tree from 773 buffers to
# 531; the slices' feeds then need repeaters only every 100 um to reach the
# early branches that the shallower tree leaves them.
size_clock_gates $clock_gate_sizes
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size 50 -sink_clustering_max_diameter 70 \
  {*}[tool_options CTS_OPTIONS]
set ::feed_segment 100.0

# ROOT DELAY
# A slice's own tree takes about 280 ps at SS, so its pin must lead the top's
# registers by that. The far slices' pins lie about 210 um from the root, and
# their feeds reached them 37 to 98 ps behind that aim once the spares made
# the tree shallower (498 to 503 buffers in place of 738). Buffers ahead of
# the root move the registers later, and the slices feed from the port.
delay_tree_root clk $root_delay_buffers BUFx12f_ASAP7_75t_R

# SLICES ON THE REGISTER TREE
# The tree builder clocks the slices ahead of the top's registers by a
# latency of its own reading. Each slice's clock pin is hung again so that it
# leads them by the slice's own tree latency from its timing view, and the
# registers of both levels see the clock together.
set slices [detach_clock_pins {cqe_slice} clk]
hang_clock_pins $slices clk $slice_latency BUFx8_ASAP7_75t_R

# READY-QUEUE SRAMS ON AN EARLY BRANCH
hang_clock_pins $queue_banks clk 40.0 BUFx4_ASAP7_75t_R

# SLOW LEAVES
# Leaf clusters that span a strip end in slow edges, as the north strip's at
# its east end; 60 ps here read about 50 ps on extracted wires at TT.
split_slow_leaves clk 60.0
split_slow_leaves pb_clk 60.0

# PORT REGISTERS
# A port register on a slow leaf came 69 ps after the mean at SS on extracted
# wires, where the limit is 50 ps. The estimates here read about twice the
# extracted latency, so the bounds are 90 and 70 ps.
balance_port_registers clk 90.0
balance_port_registers pb_clk 70.0

# SLICES AGAINST THE FINAL MEAN
# Hanging the slices and SRAMs loads the tree and moves the registers' mean
# later, by 36 ps at SS, which would leave the slices that far early.
trim_clock_pins $slices clk $slice_latency
report_block_alignment cqe_slice clk $slice_latency
