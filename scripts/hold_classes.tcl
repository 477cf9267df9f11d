# hold buffers that one stage added, each classed by the hold path it serves
foreach name {INPUT_DB BEFORE_DB SPEF REPORT} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
set repository [file normalize [file join [file dirname [info script]] ..]]
if { ![info exists ::env(PLATFORM_DIR)] && [info exists ::env(FLOW_HOME)] } {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
foreach {name value} [list FLOW_DIR $repository/flow SDC $repository/constraints/flow.sdc STA_CORNERS "SS FF" \
                        LIB_DIR [file join [file dirname $::env(INPUT_DB)] lib]] {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}
foreach name {INPUT_DB BEFORE_DB} {
  if { ![file isfile $::env($name)] } {
    error "no database at $::env($name) ($name)"
  }
}
set spef $::env(SPEF)
if { $spef ni {placement global_routing} && ![file isfile $spef] } {
  error "no parasitics at $spef"
}
set corners [string toupper $::env(STA_CORNERS)]
set ::env(STA_CORNERS) $corners
if { "SS" ni $corners || "FF" ni $corners } {
  error "STA_CORNERS must name SS and FF"
}
set start_time [clock seconds]

# hold buffers already in the stage's input
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(BEFORE_DB)
set earlier {}
foreach inst [[[$before_db getChip] getBlock] getInsts] {
  if { [regexp {^hold\d+$} [$inst getName]] } {
    dict set earlier [$inst getName] 1
  }
}
odb::dbDatabase_destroy $before_db

set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set block [ord::get_db_block]
set buffers {}
set buffer_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^hold\d+$} $name] && ![dict exists $earlier $name] } {
    lappend buffers $name
    dict incr buffer_cells [[$inst getMaster] getName]
  }
}
if { [llength $buffers] == 0 } {
  error "$::env(INPUT_DB) has no hold buffer that $::env(BEFORE_DB) lacks"
}

# wires as the stage estimated them, or one extraction for every corner
proc annotate { spef } {
  if { $spef in {placement global_routing} } {
    estimate_parasitics -$spef
  } else {
    foreach corner $::env(STA_CORNERS) {
      read_spef -corner [string tolower $corner] $spef
    }
  }
}
if { $spef in {placement global_routing} } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
annotate $spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
annotate $spef
set scenes [string tolower $corners]

# rise arrival at a clock pin in each scene, midway between early and late, in ps
# the pin properties give the worst over all scenes, so the scene is read from each clock path's
# tag (index, scene, transition, clock, clock edge); a tag of another form leaves the pin without
# an arrival and stops the run
proc clock_arrival { pin } {
  global arrival_cache scenes
  set key [get_full_name $pin]
  if { [info exists arrival_cache($key)] } {
    return $arrival_cache($key)
  }
  set sides {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> scene] } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if { [dict exists $sides $scene $side] } {
        set time [expr { $side == "min" ? min($time, [dict get $sides $scene $side]) : max($time, [dict get $sides $scene $side]) }]
      }
      dict set sides $scene $side $time
    }
    $paths finish
  }
  set arrivals {}
  foreach scene $scenes {
    if { ![dict exists $sides $scene min] || ![dict exists $sides $scene max] } {
      error "no rising clock arrival at $key in scene $scene"
    }
    dict set arrivals $scene [expr { ([dict get $sides $scene min] + [dict get $sides $scene max]) / 2 }]
  }
  set arrival_cache($key) $arrivals
  return $arrivals
}

proc clock_pin_of { cell } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] in {CLK clk} } {
      return $pin
    }
  }
  error "[get_full_name $cell] has no clock pin"
}

# mean register arrival of each clock, where the port budgets count from
set totals {}
foreach pin [get_pins -hierarchical */CLK] {
  if { ![get_property $pin is_register_clock] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict for {scene arrival} [clock_arrival $pin] {
    dict lappend totals $clock $scene $arrival
  }
}
set register_mean {}
dict for {clock lists} $totals {
  dict for {scene arrivals} $lists {
    dict set register_mean $clock $scene [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
}

# leaf clock net and nearest clock gate above a clock pin
proc clock_source { pin } {
  global gate_cache
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [[$iterm getNet] getName]
  if { [info exists gate_cache($leaf)] } {
    return [list $leaf $gate_cache($leaf)]
  }
  set gate ""
  for { set depth 0 } { 1 } { incr depth } {
    if { $depth == 64 } {
      error "clock path above [get_full_name $pin] is deeper than 64 cells"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set gate [$inst getName]
      break
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      break
    }
  }
  set gate_cache($leaf) $gate
  return [list $leaf $gate]
}

# class of one hold path, with its launch and capture clock arrivals
proc classify { path } {
  global register_mean
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if { [get_property $start is_port] } {
    set launch [dict get $register_mean [get_name [get_property $path startpoint_clock]]]
  } else {
    set start_cell [get_cells -of_objects $start]
    set launch_pin [clock_pin_of $start_cell]
    set launch [clock_arrival $launch_pin]
  }
  if { [get_property $end is_port] } {
    set capture [dict get $register_mean [get_name [get_property $path endpoint_clock]]]
    return [list "port output, [regsub {\[\d+\]$} [get_full_name $end] {}]" $launch $capture]
  }
  set end_cell [get_cells -of_objects $end]
  set end_ref [get_property $end_cell ref_name]
  set capture_pin [clock_pin_of $end_cell]
  set capture [clock_arrival $capture_pin]
  if { [string match fakeram* $end_ref] } {
    return [list "SRAM input" $launch $capture]
  }
  if { [get_property $start is_port] } {
    return [list "port input, [regsub {\[\d+\]$} [get_full_name $start] {}]" $launch $capture]
  }
  if { [string match fakeram* [get_property $start_cell ref_name]] } {
    # the stream's last stage is named after its ports (ras_*) in the flattened netlist
    if { [string match u_raster_out.* [get_full_name $end_cell]] || [string match ras_* [get_full_name $end_cell]] } {
      return [list "SRAM output to raster output registers" $launch $capture]
    }
    if { [string match u_desc_table.* [get_full_name $start_cell]] } {
      return [list "SRAM output to descriptor path" $launch $capture]
    }
    return [list "SRAM output, other" $launch $capture]
  }
  if { [string match ICG* $end_ref] } {
    return [list "other, clock-gate enable" $launch $capture]
  }
  lassign [clock_source $launch_pin] launch_net launch_gate
  lassign [clock_source $capture_pin] capture_net capture_gate
  if { [get_property $end lib_pin_name] == "SI" } {
    set nets [expr { $launch_net == $capture_net ? "same clock net" : "different clock nets" }]
    return [list "scan hop, $nets" $launch $capture]
  }
  if { $launch_net == $capture_net } {
    set class "same clock net"
  } elseif { $launch_gate != "" && $capture_gate != "" } {
    set class "gated to gated"
  } elseif { $launch_gate != "" } {
    set class "gated branch to free tree"
  } elseif { $capture_gate != "" } {
    set class "free tree to gated branch"
  } else {
    set class "free tree, different nets"
  }
  return [list "register to register, $class" $launch $capture]
}

# every constrained hold path through each buffer, the worst of them deciding its class
set records {}
foreach name $buffers {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  # the buffer's own endpoints bound the search, since -through alone took twenty times as long
  set cone [get_fanout -from $output -endpoints_only -flat]
  set paths {}
  if { [llength $cone] > 0 } {
    set paths [find_timing_paths -through $output -to $cone -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
  }
  if { [llength $paths] == 0 } {
    dict set records $name [list "other, no hold path through it" "" "" "" "" {} ""]
    continue
  }
  set worst ""
  set reached {}
  foreach path $paths {
    set slack [get_property $path slack]
    lassign [classify $path] class launch capture
    dict set reached $class 1
    if { $worst == "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $class $launch $capture [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  lassign $worst slack class launch capture start end
  set differences {}
  foreach scene $scenes {
    dict set differences $scene [expr { [dict get $capture $scene] - [dict get $launch $scene] }]
  }
  dict set records $name [list $class $start $end $slack $differences [dict keys $reached]]
}

# per class
set order {"scan hop, same clock net" "scan hop, different clock nets" "port input" "SRAM input"
           "SRAM output to raster output registers" "SRAM output to descriptor path" "SRAM output, other"
           "register to register, same clock net" "register to register, gated branch to free tree"
           "register to register, free tree to gated branch" "register to register, gated to gated"
           "register to register, free tree, different nets" "port output" "other"}
proc rank { class } {
  global order
  foreach prefix $order {
    if { [string match "$prefix*" $class] } {
      return [lsearch $order $prefix]
    }
  }
  return [llength $order]
}
set classes {}
set endpoints {}
set mixed {}
set values {}
dict for {name record} $records {
  lassign $record class start end slack differences reached
  dict incr count $class
  if { ![dict exists $endpoints $class] } {
    dict set endpoints $class {}
  }
  if { $end != "" } {
    dict set endpoints $class $end 1
  }
  if { [llength $reached] > 1 } {
    dict incr mixed $class
  }
  if { $differences != {} } {
    foreach scene {ss ff} {
      dict lappend values "$class,$scene" [dict get $differences $scene]
    }
  }
  dict set classes $class [rank $class]
}
set sorted [lsort -command {apply {{a b} {
  set order [expr { [lindex $a 1] - [lindex $b 1] }]
  return [expr { $order != 0 ? $order : [string compare [lindex $a 0] [lindex $b 0]] }]
}}} [lmap class [dict keys $classes] { list $class [dict get $classes $class] }]]

set report [open $::env(REPORT) w]
puts $report "input      $::env(INPUT_DB)"
puts $report "before     $::env(BEFORE_DB)"
puts $report "parasitics $spef, scenes $scenes, constraints [file tail $::env(SDC)]"
set cells [lmap {cell number} $buffer_cells { string cat "$cell $number" }]
puts $report "new hold buffers [llength $buffers]: [join $cells {, }]"
puts $report "each buffer is counted once, in the class of the worst hold path through it; mixed counts the"
puts $report "buffers whose fanout also reaches endpoints of another class"
puts $report "difference: capture minus launch clock arrival, midway between early and late rise arrival;"
puts $report "a port launches or captures at the mean register arrival of its clock"
puts $report ""
puts $report [format "%-52s %7s %9s %5s   %-24s %-24s" class buffers endpoints mixed \
  "SS mean (min, max) ps" "FF mean (min, max) ps"]
foreach entry $sorted {
  set class [lindex $entry 0]
  set columns {}
  foreach scene {ss ff} {
    if { [dict exists $values "$class,$scene"] } {
      set list [dict get $values "$class,$scene"]
      set mean [expr { [tcl::mathop::+ {*}$list] / [llength $list] }]
      lappend columns [format "%7.1f (%6.1f, %6.1f)" $mean [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
    } else {
      lappend columns -
    }
  }
  puts $report [format "%-52s %7d %9d %5d   %-24s %-24s" $class [dict get $count $class] \
    [dict size [dict get $endpoints $class]] [expr { [dict exists $mixed $class] ? [dict get $mixed $class] : 0 }] {*}$columns]
}
puts $report [format "%-52s %7d" total [llength $buffers]]
close $report

if { [info exists ::env(DETAIL)] } {
  set detail [open $::env(DETAIL) w]
  puts $detail [join {buffer cell class startpoint endpoint hold_slack_ps ss_difference_ps ff_difference_ps classes_reached} \t]
  dict for {name record} $records {
    lassign $record class start end slack differences reached
    set cell [[[$block findInst $name] getMaster] getName]
    set columns [lmap scene {ss ff} { expr { $differences == {} ? "-" : [format %.1f [dict get $differences $scene]] } }]
    puts $detail [join [list $name $cell $class $start $end [expr { $slack == "" ? "-" : [format %.1f $slack] }] \
                          {*}$columns [join $reached {; }]] \t]
  }
  close $detail
}
puts "hold classes of [llength $buffers] buffers in [expr { [clock seconds] - $start_time }] s, see $::env(REPORT)"
