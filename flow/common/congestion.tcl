# QUICK GLOBAL ROUTE
# Routes every signal net once without detailed routing, to read the channels' overflow.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file [file join $reports congestion.rpt]
