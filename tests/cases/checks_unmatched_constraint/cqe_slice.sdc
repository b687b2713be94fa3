source constraints/cqe_slice.sdc

# A port that the slice does not have
set_output_delay -clock clk -max 100 [get_ports scan_output]
