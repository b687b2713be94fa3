# SRAMS OFF THE CLOCK
set detached [detach_clock_pins {fakeram_256x128 fakeram_256x64} clk]

# CLOCK GATES
size_clock_gates $clock_gate_sizes

# REGISTER TREE
# The make include bounds skew: every port register must stay close to the
# mean arrival that the port budgets count from.
clock_tree_synthesis -buf_list $clock_buffers {*}[tool_options CTS_OPTIONS]

# SRAMS ON AN EARLY BRANCH
# The SRAM inputs need about 25 ps more hold than a scan flop's clock-to-output
# gives at FF, so their clock pins lead the registers by 40 ps at SS.
hang_clock_pins $detached clk 40.0 BUFx4_ASAP7_75t_R
