# DOCUMENT PICTURE
# The SRAM pins' M4 wires into the channel; M5 would cover it.
set picture_layers {M4}
set picture_resolution 0.3
set picture_units {
  1 {u_park*}
  4 {u_merge*}
  7 {u_arbiter*}
  3 {u_tag_table* u_free_list*}
  2 {u_dispatch*}
  6 {u_completion_queue*}
}
