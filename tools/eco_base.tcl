# The base slice's synthesis once more, to name the nets at its units' ports.
# The same inputs give the same netlist, which the make rule compares with the
# base netlist, and the hierarchical copy keeps each unit's port names.
source [file join [file dirname [info script]] synth.tcl]
write_netlist [file join $out hier.v]
