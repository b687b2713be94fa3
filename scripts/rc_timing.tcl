source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

puts [format "RC_TIMING setup_ss %.1f tns_ss %.1f hold_ff %.1f hold_ss %.1f" [worst_slack -max -corner ss] \
  [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
