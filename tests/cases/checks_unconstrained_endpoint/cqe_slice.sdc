source constraints/cqe_slice.sdc

# park_ready loses its output delay
unset_output_delay -clock clk [get_ports park_ready]
