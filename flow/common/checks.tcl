# FLOW CHECKS
# A failed check stops the stage before its database is written.
set check_block [ord::get_db_block]
set check_failures {}

proc check_fail {message} {
  lappend ::check_failures $message
  puts "CHECK FAIL $message"
}

proc check_names {names} {
  set shown [lrange $names 0 9]
  if {[llength $names] > 10} {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  return [join $shown ", "]
}

# SUPPLY
# Every supply pin sits on a net of its own kind, and every supply net is
# one connected grid.
set loose_pins {}
foreach inst [$check_block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose_pins "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $loose_pins] > 0} {
  check_fail "[llength $loose_pins] supply pins are not on a supply net of their kind: [check_names $loose_pins]"
}
foreach net [$check_block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
    check_fail "supply net [$net getName] fails check_power_grid"
  }
}

# MACROS
# Placed and fixed, on the manufacturing grid, inside the core, and clear of
# one another.
set tech [[ord::get_db] getTech]
set manufacturing_grid 1
if {[$tech hasManufacturingGrid]} {
  set manufacturing_grid [$tech getManufacturingGrid]
}
set core [$check_block getCoreArea]
set macros {}
foreach inst [$check_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    check_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getOrigin] x y
  if {$x % $manufacturing_grid != 0 || $y % $manufacturing_grid != 0} {
    check_fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Placement and timing are judged once every cell is placed and the scan
# chains are stitched, the supply and the macros from the floorplan on.
set unplaced {}
foreach inst [$check_block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
set placed_stage [expr {[llength $unplaced] == 0}]

if {$placed_stage} {
  # PLACEMENT
  if {[catch {check_placement -verbose} message]} {
    check_fail "check_placement: $message"
  }

  # CONSTRAINTS THAT MATCH NOTHING
  # The SDC is read again and every object that it names and the timer does
  # not find counts as an error.
  tee -quiet -variable sdc_messages [list read_sdc $::env(SDC)]
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|is empty} $line]} {
      check_fail "constraints: [string trim $line]"
    }
  }

  # UNCONSTRAINED ENDPOINTS
  # A port or endpoint without a clocked delay passes only when a
  # set_max_delay bounds its paths, as at the asynchronous resets.
  tee -quiet -variable setup_messages {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops
  }
  set heading ""
  foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $heading eq ""} {
      continue
    }
    set bounded 0
    if {[regexp {missing set_input_delay} $heading]} {
      set bounded [llength [find_timing_paths -from [get_ports $name] -path_delay max]]
    } elseif {[regexp {missing set_output_delay|unconstrained endpoints} $heading]} {
      if {[string first / $name] >= 0} {
        set bounded [llength [find_timing_paths -to [get_pins $name] -path_delay max]]
      } else {
        set bounded [llength [find_timing_paths -to [get_ports $name] -path_delay max]]
      }
    }
    if {!$bounded} {
      check_fail "$heading $name"
    }
  }
}

if {[llength $check_failures] > 0} {
  error "CHECK [llength $check_failures] flow checks failed"
}
puts "CHECK supply, macros[expr {$placed_stage ? ", placement and constraints" : ""}] pass"
