# ARGUMENTS: PREFIX NETLIST COPY
# The copy lacks the spare flops, instances named PREFIX* of a scan flop
# cell: their D is tied, so they have no partner in the reference. The chain
# input that one drove is tied low, and is not read with scan_en at 0.
lassign $argv prefix netlist copy

set input [open $netlist r]
set text [read $input]
close $input

set pattern "\\n\\s*SDF\\w+\\s+\\\\?${prefix}\\S*\\s*\\(\[^;\]*\\);"
set outputs {}
foreach instance [regexp -all -inline $pattern $text] {
  if {[regexp {\.QN\(\s*(\\?\S+?)\s*\)} $instance -> net]} {
    lappend outputs $net
  }
}
set count [regsub -all $pattern $text "" text]
if {[llength $outputs] != $count} {
  puts stderr "remove_spare_flops: $count spare flops, [llength $outputs] with an output net"
  exit 1
}

set ties ""
foreach net $outputs {
  append ties "  assign $net = 1'b0;\n"
}
set end [string last "endmodule" $text]
set text "[string range $text 0 [expr {$end - 1}]]$ties[string range $text $end end]"

set output [open $copy w]
puts -nonewline $output $text
close $output
puts "remove_spare_flops: $count spare flops taken out of $netlist, their outputs tied low"
