# worst slack of every endpoint of one database, one corner and one delay type, as a table
# that scripts/slack_correlation.py joins with another
foreach name {INPUT_DB SPEF STA_CORNERS DELAY OUTPUT} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
set repository [file normalize [file join [file dirname [info script]] ..]]
if { ![info exists ::env(PLATFORM_DIR)] && [info exists ::env(FLOW_HOME)] } {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
foreach {name value} [list FLOW_DIR $repository/flow SDC $repository/constraints/flow.sdc \
                        LIB_DIR [file join [file dirname $::env(INPUT_DB)] lib]] {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}
if { ![file isfile $::env(INPUT_DB)] } {
  error "no database at $::env(INPUT_DB)"
}
set spef $::env(SPEF)
if { $spef ni {placement global_routing} && ![file isfile $spef] } {
  error "no parasitics at $spef"
}
if { [llength $::env(STA_CORNERS)] != 1 } {
  error "STA_CORNERS must name exactly one corner, not '$::env(STA_CORNERS)'"
}
set delay $::env(DELAY)
if { $delay ni {min max} } {
  error "DELAY must be min or max, not '$delay'"
}
set start_time [clock seconds]

set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set scene [string tolower $::env(STA_CORNERS)]

# wires as the stage estimated them, or the extraction; the global-route estimate reads the
# guides that the database keeps, so no route runs here
proc annotate { spef } {
  global scene
  if { $spef in {placement global_routing} } {
    estimate_parasitics -$spef
  } else {
    read_spef -corner $scene $spef
  }
}
if { $spef in {placement global_routing} } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# the port budgets count from the mean clock arrival at the time the SDC is read, so the SDC comes
# after the wires, and the wires are read again for the loads that it sets
annotate $spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
annotate $spef
set loaded [clock seconds]

# worst path to each endpoint over all path groups
proc ps { seconds } {
  return [format %.2f [sta::time_sta_ui $seconds]]
}
proc clock_pin_of { cell } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] in {CLK clk} } {
      return $pin
    }
  }
  return ""
}

set rows {}
set launch_pins {}
set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if { [dict exists $rows $end] && [lindex [dict get $rows $end] 1] <= $slack } {
    continue
  }

  # cells of the data path with their masters and the pin count of each net they drive, to tell
  # a path that another stage changed
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    lappend cells "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]\
      [expr { [$net getITermCount] + [$net getBTermCount] }]"
  }
  set signature [format %08x [zlib crc32 [join $cells ,]]]

  # a register launches at its clock pin, a port at its input delay
  set start [get_property $path startpoint]
  set launch [format %.2f [get_property [lindex [get_property $path points] 0] arrival]]
  if { ![get_property $start is_port] } {
    set clock_pin [clock_pin_of [get_cells -of_objects $start]]
    if { $clock_pin == "" } {
      error "startpoint [get_full_name $start] has no clock pin"
    }
    dict set launch_pins $end $clock_pin
  }
  dict set rows $end [list [get_full_name $start] [format %.2f $slack] [ps [$path data_arrival_time]] \
    [ps [$path data_required_time]] $launch [ps [$path target_clk_delay]] [llength $cells] $signature]
}

# clock pin arrivals only once every path is read, since a pin query can retime and free them;
# the session has one corner, so the pin's early or late arrival is that corner's
dict for {end clock_pin} $launch_pins {
  dict set rows $end [lreplace [dict get $rows $end] 4 4 [format %.2f [get_property $clock_pin arrival_${delay}_rise]]]
}
if { [dict size $rows] == 0 } {
  error "no constrained $delay path in $::env(INPUT_DB)"
}

set handle [open $::env(OUTPUT).new w]
puts $handle "# database $::env(INPUT_DB)"
puts $handle "# parasitics $spef"
puts $handle "# corner $scene"
puts $handle "# delay $delay"
puts $handle "# constraints $::env(SDC)"
puts $handle [join {endpoint startpoint slack arrival required launch_clock capture_clock cells signature} \t]
dict for {end row} $rows {
  puts $handle [join [concat [list $end] $row] \t]
}
close $handle
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
puts "slack_correlation: [dict size $rows] endpoints, $delay at $scene, [expr { $loaded - $start_time }] s to load,\
  [expr { [clock seconds] - $loaded }] s for the paths, see $::env(OUTPUT)"
