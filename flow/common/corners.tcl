# SLOW AND FAST CORNERS
# The same files as load.tcl, with the kit's FF Liberty as a second corner, so
# that repair sees setup at SS and hold at FF in one session. The slice has a
# view for each corner, the SRAMs a typical one for both.
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}
set fast_macro_libs {}
foreach lib $macro_libs {
  set fast [string map {_ss.lib _ff.lib} $lib]
  if {![file exists $fast]} {
    set fast $lib
  }
  lappend fast_macro_libs $fast
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $fast_macro_libs] {
  read_liberty -corner ff $lib
}
suppress_message STA 1212

# DESIGN
read_db $::env(PREVIOUS_DB)
read_sdc $::env(SDC)

# WIRES
# The kit has one set of wire values, taken for both corners.
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use
