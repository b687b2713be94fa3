set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]

# SPLICED LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(MECO_DEF)

# ROUTER'S CHECK
# The rules as the router reads them, on the whole layout; sign-off's own
# checks follow on the finished level.
drt::check_drc -output_file $::env(OUTPUT)_drc.rpt
set file [open $::env(OUTPUT)_drc.rpt]
puts "MECO router violations in the spliced layout: [regexp -all -line {^\s*violation type:} [read $file]]"
close $file
write_db $::env(OUTPUT).odb
