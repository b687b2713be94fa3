# The top's constraints with clk's uncertainty raised to 330 ps for setup and
# 48 ps for hold
source constraints/cqe_top.sdc
set_clock_uncertainty -setup 330 [get_clocks clk]
set_clock_uncertainty -hold 48 [get_clocks clk]
