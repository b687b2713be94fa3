s/^dict set eco_ports {merge_request} sinks \[list /dict set eco_ports {merge_request} sinks [list {{u_arbiter._0036_} A} /
