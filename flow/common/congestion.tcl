# QUICK GLOBAL ROUTE
# Routes every signal net once without detailed routing, to read the channels' overflow.
set_global_routing_layer_adjustment $min_layer-$max_layer $quick_route_adjustment
global_route -allow_congestion -congestion_iterations $quick_route_iterations -verbose \
  -congestion_report_file [file join $reports congestion.rpt]
