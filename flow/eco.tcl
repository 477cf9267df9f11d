# timing ECO on the routed database: repair with the parasitics extracted from its wires,
# legalise only new and resized cells, update the global route of the nets they touch, then
# route every net again in detail from its guides, and fill; no extraction in this session,
# since extract_parasitics drops the router's patches from the database in memory.
# Every wire is routed again, not only the changed nets: an incremental detailed route on the
# routed database stopped on a pin without access point (DRT-1231) on unchanged registers in
# each of three attempts (run p11), and its iterations took as long as a full route's
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# the SDC is read once the wires are annotated, so that the port budgets count from the mean
# clock arrival of the routed tree, as sign-off takes it; the SPEF is read again after the SDC,
# since a load that the SDC sets later is timed wrongly until then
proc read_wires {} {
  foreach corner $::env(STA_CORNERS) {
    read_spef -corner [string tolower $corner] $::env(SPEF)
  }
}
read_wires
read_constraints $::env(SDC)
read_wires
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

proc signal_net { net } {
  return [expr { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 }]
}

# an instance or net by a name that a report prints with or without escaped brackets, or NULL;
# the database keeps some names escaped (instances) and others plain (nets)
proc find_named { kind name } {
  set block [ord::get_db_block]
  set plain [string map {"\\" ""} $name]
  foreach candidate [list $name $plain [string map {"[" "\\[" "]" "\\]"} $plain]] {
    set found [$block find$kind $candidate]
    if { $found != "NULL" } {
      return $found
    }
  }
  return NULL
}

# every cell as it stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
# clock pins over the clock slew target first, since their new buffers move arrivals that the
# repairs below then see
source $::env(FLOW_DIR)/eco_clock_slew.tcl
clock_slew_repair $reports/eco_clock_slew.txt
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    continue
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# a site free on each side of every new or resized cell, since a cell that abuts a routed
# neighbour can leave one of the neighbour's pins without an access point (DRT-1231)
set moved {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![$inst isFixed] } {
    lappend moved $inst
  }
}
# (set_placement_padding -instances takes timing instances, so the placer's own call is used)
foreach inst $moved {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net on a new, resized or moved cell are routed again
set nets [dict create]
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [signal_net $net] } {
      dict set nets [$net getName] $net
    }
  }
}
# and the nets that the detailed route left in violation
set violations 0
if { [file exists $::env(ROUTE_DRC)] } {
  set handle [open $::env(ROUTE_DRC)]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^violation type:} $line] } {
      incr violations
    }
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [find_named Net $name]
      if { [signal_net $net] } {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
} else {
  error "no detailed route report at $::env(ROUTE_DRC)"
}
# every signal and clock net is routed again from its guides; the changed nets above get new
# guides from the incremental global route, the others keep the guides of the route stage
set routed_again 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr routed_again
  }
}
set summary [open $reports/eco_changes.txt w]
puts $summary "cells new, resized or moved: $touched"
puts $summary "router violations before the ECO: $violations"
puts $summary "nets changed or in violation: [dict size $nets]"
puts $summary "nets routed again: $routed_again"
close $summary
puts "eco: $touched cells new, resized or moved; $violations router violations; [dict size $nets] nets changed or in violation; $routed_again nets routed again"

global_route -end_incremental

# the detailed route; if it stops, the stage fails here and the Makefile writes the routed
# database, filled, as the result, and says so in reports/eco_changes.txt (the error that the
# route raises carries only the message's number, so the route's output is kept by tee, which
# still prints it, and the stop's line is read from there)
set route [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1]
if { [catch { tee -variable route_log $route } message] } {
  if { [info exists route_log] } {
    set lines [regexp -all -inline -line {^\[ERROR .*$} $route_log]
    if { [llength $lines] > 0 } {
      set message "$message: [lindex $lines 0]"
    }
  }
  set summary [open $reports/eco_changes.txt a]
  puts $summary "route stopped: $message"
  close $summary
  error "eco: route stopped: $message"
}
# the route's own count of what it left
set remaining 0
set handle [open $reports/eco_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^violation type:} $line] } {
    incr remaining
  }
}
close $handle
set summary [open $reports/eco_changes.txt a]
puts $summary "router violations after the ECO: $remaining"
close $summary

source $::env(FLOW_DIR)/fill_write.tcl
