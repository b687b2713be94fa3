# DOCUMENT PICTURE
# The top's own long wires, without the slices' and strips' local routing.
set picture_layers {M6}
set picture_resolution 0.6
set picture_units {
  1 {g_core* u_park_crossbar*}
  0 {u_dispatch_crossbar*}
  4 {u_pass_through*}
  6 {u_response_steering*}
  2 {u_ready_queue* u_dispatcher* u_config_decoder*}
}
