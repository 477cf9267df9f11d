# timing ECO on the routed database: repair with the parasitics extracted from its wires,
# legalise only new and resized cells, route again only the nets that they touch and the few
# kept wires that would stop the router, then fill; no extraction in this session, since
# extract_parasitics drops the router's patches from the database in memory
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

proc record { line } {
  set handle [open $::reports/eco_changes.txt a]
  puts $handle $line
  close $handle
}

proc count_cells {} {
  return [llength [[ord::get_db_block] getInsts]]
}

proc count_resized {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $::before $name] && [lindex [dict get $::before $name] 0] != [[$inst getMaster] getName] } {
      incr count
    }
  }
  return $count
}

# every cell as it stands before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
close [open $reports/eco_changes.txt w]

# cells added and resized by each repair, for the record
set repairs {}
global_route -start_incremental
# clock pins over the clock slew target first, since their new buffers move arrivals that the
# repairs below then see
source $::env(FLOW_DIR)/eco_clock_slew.tcl
foreach {step command} [list \
    clock {clock_slew_repair $reports/eco_clock_slew.txt} \
    slew {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} \
    setup {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100} \
    hold {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)}] {
  set cells [count_cells]
  set resized [count_resized]
  eval $command
  lappend repairs "$step [expr { [count_cells] - $cells }] new [expr { [count_resized] - $resized }] resized"
}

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
# a site free on each side of every new or resized cell, so that its pins keep clear of the
# routed pins beside it (set_placement_padding -instances takes timing instances, so the placer's
# own call is used)
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the slack that the repair left, on the extracted wires and with no wire on the nets that it
# made, to be compared with the result's own extraction (eco_after.txt)
source $::env(FLOW_DIR)/eco_slack.tcl
close [open $reports/eco_estimate.txt w]
corner_slack_report $reports/eco_estimate.txt $reports/eco_estimate_endpoints.tsv 50

# the wires of every net on a new, resized or moved cell are routed again
set nets [dict create]
set new 0
set resized 0
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr new
  } else {
    lassign [dict get $before $name] master location
    if { $master != [[$inst getMaster] getName] } {
      incr resized
    } elseif { $location != [$inst getLocation] } {
      incr shifted
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [signal_net $net] } {
      dict set nets [$net getName] $net
    }
  }
}
set touched [expr { $new + $resized + $shifted }]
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

# unchanged nets whose wire meets one of their own pins across a gcell line; the router cuts its
# workers on gcell lines, and a worker that holds a kept wire's end on such a pin but none of the
# pin's access points stops the route (DRT-1231), so these wires are routed again as well
proc grid_lines { lines } {
  set step [expr { [lindex $lines 1] - [lindex $lines 0] }]
  foreach low [lrange $lines 0 end-1] high [lrange $lines 1 end] {
    if { $high - $low != $step } {
      error "eco: the gcell grid is not uniform"
    }
  }
  return [list [lindex $lines 0] $step]
}

proc crosses_line { grid low high } {
  lassign $grid origin step
  set line [expr { $origin + int(ceil(($low - $origin) / double($step))) * $step }]
  return [expr { $line <= $high }]
}

proc meets_pin_on_line { net xs ys } {
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      dict lappend pins [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $step] } {
      set shape [$step cget -shape]
      if { [$shape isVia] || ![dict exists $pins [[$shape getTechLayer] getName]] } {
        continue
      }
      foreach pin [dict get $pins [[$shape getTechLayer] getName]] {
        lassign $pin x0 y0 x1 y1
        set x0 [expr { max($x0, [$shape xMin]) }]
        set x1 [expr { min($x1, [$shape xMax]) }]
        set y0 [expr { max($y0, [$shape yMin]) }]
        set y1 [expr { min($y1, [$shape yMax]) }]
        if { $x0 <= $x1 && $y0 <= $y1 && ([crosses_line $xs $x0 $x1] || [crosses_line $ys $y0 $y1]) } {
          return 1
        }
      }
    }
  }
  return 0
}

set gcells [$block getGCellGrid]
set xs [grid_lines [$gcells getGridX]]
set ys [grid_lines [$gcells getGridY]]
set on_lines 0
foreach net [$block getNets] {
  if { [dict exists $nets [$net getName]] || ![signal_net $net] || [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  if { [meets_pin_on_line $net $xs $ys] } {
    dict set nets [$net getName] $net
    incr on_lines
  }
}

set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

record "cells new: $new"
record "cells resized: $resized"
record "cells moved: $shifted"
record "cells new, resized or moved: $touched"
record "cells by repair: [join $repairs {, }]"
record "router violations before the ECO: $violations"
record "nets changed or in violation: [expr { [dict size $nets] - $on_lines }]"
record "unchanged nets meeting a pin on a gcell line: $on_lines"
record "nets with wires destroyed: $destroyed"
puts "eco: $new new, $resized resized and $shifted moved cells; $violations router violations;\
  [expr { [dict size $nets] - $on_lines }] nets changed or in violation and $on_lines on gcell lines, $destroyed of them\
  with wires"

global_route -end_incremental

# the cell of the pin that a stopped route names as having no access point (DRT-1231), or NULL
proc stop_inst { text } {
  if { ![regexp {Pin (\S+) does not have access point} $text -> pin] } {
    return NULL
  }
  return [find_named Inst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
}

# the route of the changed nets; a stop on a pin without access point is retried up to
# ECO_ROUTE_RETRIES times, each after the wires of every net on that pin's cell are destroyed,
# and then once more with every net routed again
# (the error that the route raises carries only the message's number, so the route's output is
# kept by tee, which still prints it, and the pin is read from there)
set route [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1]
set attempt 1
set full 0
while { [catch { tee -variable route_log $route } message] } {
  if { ![info exists route_log] } {
    set route_log ""
  }
  set inst [stop_inst $route_log]
  set lines [regexp -all -inline -line {^.*Pin \S+ does not have access point.*$} $route_log]
  if { [llength $lines] > 0 } {
    set message "$message: [lindex $lines 0]"
  }
  unset route_log
  record "route attempt $attempt stopped: $message"
  if { $inst == "NULL" || $full } {
    error "eco: route attempt $attempt stopped: $message"
  }
  incr attempt
  if { $attempt > $::env(ECO_ROUTE_RETRIES) + 1 } {
    set again 0
    foreach net [$block getNets] {
      if { [signal_net $net] && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
    set full 1
    record "route attempt $attempt: full reroute, wires of $again more nets destroyed"
    puts "eco: route attempt [expr { $attempt - 1 }] stopped at [$inst getName]; every net routed again"
    continue
  }
  set again {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [signal_net $net] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend again [$net getName]
      dict set nets [$net getName] $net
    }
  }
  record "route attempt $attempt: wires of [llength $again] more nets, on [$inst getName], destroyed: [join $again { }]"
  puts "eco: route attempt [expr { $attempt - 1 }] stopped at [$inst getName]; [llength $again] more nets routed again"
}
set routed_again [dict size $nets]
if { $full } {
  set routed_again 0
  foreach net [$block getNets] {
    if { [signal_net $net] && ![$net isSpecial] } {
      incr routed_again
    }
  }
}
record "route retries: [expr { $attempt - 1 }]"
record "full reroute of every net: [expr { $full ? "yes" : "no" }]"
record "nets routed again: $routed_again"

# the route's own count of what it left
set remaining 0
set handle [open $reports/eco_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^violation type:} $line] } {
    incr remaining
  }
}
close $handle
record "router violations after the ECO: $remaining"

source $::env(FLOW_DIR)/fill_write.tcl
