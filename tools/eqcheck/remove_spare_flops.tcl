# ARGUMENTS: PREFIX NETLIST COPY
# The copy lacks the spare flops, instances named PREFIX* of a scan flop
# cell: their D is tied, so they have no partner in the reference. The chain
# input that one drove is left open, and is not read with scan_en at 0.
lassign $argv prefix netlist copy

set input [open $netlist r]
set text [read $input]
close $input

set pattern "\\n\\s*SDF\\w+\\s+\\\\?${prefix}\\S*\\s*\\(\[^;\]*\\);"
set count [regsub -all $pattern $text "" text]

set output [open $copy w]
puts -nonewline $output $text
close $output
puts "remove_spare_flops: $count spare flops taken out of $netlist"
