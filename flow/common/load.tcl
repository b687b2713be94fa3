# CORNERS
# Every stage times at SS. The stages that repair hold also load FF, and a
# timing view loads only the corner that it describes, since a second corner
# in the session would lend the view its clock-to-output.
if {![info exists corners]} {
  set corners ss
}

proc corner_cell_lib {lib corner} {
  return [string map [list _SS_ _[string toupper $corner]_] $lib]
}

# SRAMs have one typical view for all corners; a hardened block has a view per
# corner, named after it.
proc corner_macro_lib {lib corner} {
  if {![regexp {_ss\.lib$} $lib]} {
    return $lib
  }
  set view [regsub {_ss\.lib$} $lib _$corner.lib]
  if {![file exists $view]} {
    error "LOAD no $corner view $view"
  }
  return $view
}

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $slow_libs {
    read_liberty -corner $corner [corner_cell_lib $lib $corner]
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner [corner_macro_lib $lib $corner]
  }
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

# TOOL SETTINGS
# Commands of the place-and-route tool's own come from the make include.
if {[info exists ::env(PNR_COMMANDS)]} {
  eval $::env(PNR_COMMANDS)
}

# WIRES
# The kit has one set of wire values, taken for every corner. Clock wires are
# estimated on M5, where the tree is routed, not at the platform average.
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use
