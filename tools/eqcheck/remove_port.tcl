# ARGUMENTS: PORT NETLIST COPY
# The copy has the output PORT as an inner wire, for scan outputs that the RTL
# ties low and layout drives from the chains.
lassign $argv port netlist copy

set input [open $netlist r]
set text [read $input]
close $input

# PORT LIST OF THE MODULE HEADER
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set header [regsub "\\m$port\\M\\s*,\\s*" $header ""]
set header [regsub ",\\s*\\m$port\\M\\s*\\)" $header ")"]

# DECLARATION
set body [string range $text $header_end+1 end]
set found [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]
if {$found != 1} {
  puts stderr "remove_port: no output $port in $netlist"
  exit 1
}

set output [open $copy w]
puts -nonewline $output "$header$body"
close $output
