# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
suppress_message STA 1212

# DESIGN
if {[info exists ::env(PREVIOUS_DB)]} {
  read_db $::env(PREVIOUS_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC)

# WIRES
source [file join $platform_dir setRC.tcl]
# Clock wires are estimated on M5, where the tree is routed, not at the platform average.
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use
