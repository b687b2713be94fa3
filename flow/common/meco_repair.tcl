set flow_dir [file dirname [file dirname [info script]]]
source [file join $flow_dir common platform.tcl]
source [file join $flow_dir $::env(BLOCK) setup.tcl]
source [file join $flow_dir common settings.tcl]
set out $::env(MECO_OUT)

# SPLICED LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(MECO_DEF)
set block [ord::get_db_block]

# NETS TO ROUTE AGAIN
# The change's own new nets that the router's check of the spliced layout
# names are routed again whole, every other net held. Faults on nets of the
# base, branches included, are left to sign-off.
set file [open $::env(MECO_DRC)]
set named [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
close $file
set file [open $::env(MECO_NEW_NETS)]
set new_nets [split [string trim [read $file]] \n]
close $file
set routed_nets {}
foreach item $named {
  set name [string range $item 4 end]
  if {[lsearch -exact $new_nets $name] >= 0} {
    lappend routed_nets $name
  }
}
set list_file [open [file join $out repair.txt] w]
puts $list_file [join $routed_nets \n]
close $list_file
puts "MECO [llength $routed_nets] new nets routed again: $routed_nets"
if {[llength $routed_nets] > 0} {
  foreach name $routed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set tapped_wires [dict create]
  source [file join $flow_dir common meco_hold.tcl]
  set_routing_layers -signal $meco_layers
  global_route
  # A pin that the router can't reach stops the round; the spliced layout
  # then goes on as it is, and the check of the finished level names what is
  # left.
  if {[catch {detailed_route -output_drc [file join $out repair_drc.rpt]} message]} {
    puts "MECO the repair round stopped: $message"
  } else {
    write_def [file join $out repair_scratch.def]
  }
}
