s/set reset         \[sink_net rst_n\]/set reset         [port_net rst_n]/
