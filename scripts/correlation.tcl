set out $::env(OUT_DIR)
set stage $::env(STAGE)

proc unit_of { name } {
  set parts [split [regsub -all {\[\d+\]} $name {}] .]
  if { [llength $parts] == 1 } {
    return top
  }
  if { [string match g_* [lindex $parts 0]] && [llength $parts] > 2 } {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc cell_of { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc class_of { start end } {
  set start_cell [cell_of $start]
  set end_cell [cell_of $end]
  if { $end_cell == "" } {
    return [expr { $start_cell == "" ? "input to output" : "register to output" }]
  }
  set end_ref [get_property $end_cell ref_name]
  if { [string match fakeram* $end_ref] } {
    return "macro input"
  }
  if { [string match ICG* $end_ref] } {
    return "clock-gate enable"
  }
  if { $start_cell == "" } {
    return "input to register"
  }
  if { [string match fakeram* [get_property $start_cell ref_name]] } {
    return "macro output"
  }
  return "register to register"
}

proc clock_pin_of { cell } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] in {CLK clk} } {
      return $pin
    }
  }
  return ""
}

# worst path to every endpoint, with the clock arrivals on both sides
proc dump { name } {
  global out corner check
  set early [expr { $check == "max" ? "min" : "max" }]
  set worst {}
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set slack [get_property $path slack]
    if { [dict exists $worst $end_name] && [lindex [dict get $worst $end_name] 4] <= $slack } {
      continue
    }
    set start [get_property $path startpoint]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set required [expr { $check == "max" ? $arrival + $slack : $arrival - $slack }]
    set class [class_of $start $end]
    set unit [expr { $class == "register to register" ? [unit_of $end_name] : "-" }]
    dict set worst $end_name [list $class $unit $end_name [get_full_name $start] $slack $launch $arrival $required]
    dict set end_pins $end_name $end
  }

  # pin arrivals only after the paths are read, since a pin query can retime and free them
  dict for {end_name end} $end_pins {
    set capture -
    set end_cell [cell_of $end]
    if { $end_cell != "" } {
      set clock_pin [clock_pin_of $end_cell]
      if { $clock_pin != "" } {
        set capture [get_property $clock_pin arrival_${early}_rise]
      }
    }
    dict lappend worst $end_name $capture
  }
  set handle [open $out/${name}_$corner.tsv w]
  foreach row [dict values $worst] {
    puts $handle [join $row \t]
  }
  close $handle

  # mean sink arrival, counted as the clock tree report counts it
  set arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 || [get_name [lindex $clocks 0]] != "core_clk" || ![get_property $pin is_register_clock]
         || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set reference [lindex $::core 3]
  set handle [open $out/${name}_${corner}_clock.txt w]
  puts $handle [format "%s %s %d %.1f %.1f %s %.1f %.1f" $name $corner [dict size $worst] $::sdc_mean \
    [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
  close $handle
}

if { $stage in {grt routed} } {
  set input_db $::env(INPUT_DB)
  source $::env(FLOW_DIR)/common.tcl
  set ::clock_tree_built 1
  set corner [string tolower $::env(STA_CORNERS)]
  set check [expr { $corner == "ss" ? "max" : "min" }]
}

# tree-stage and global-route estimates
if { $stage == "grt" } {
  read_constraints $::env(SDC)
  set ::sdc_mean [mean_clock_arrival core_clk $corner]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

  estimate_parasitics -placement
  dump place

  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
  set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUSTMENT_M3)
  global_route
  estimate_parasitics -global_routing
  dump grt
}

# wires, then constraints, then wires again, as the sign-off session reads them
if { $stage == "routed" } {
  read_spef $::env(SPEF)
  read_constraints $::env(SDC)
  set ::sdc_mean [mean_clock_arrival core_clk $corner]
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  dump routed
}

proc percentile { sorted fraction } {
  set index [expr { max(0, int(ceil($fraction * [llength $sorted])) - 1) }]
  return [lindex $sorted $index]
}

proc read_table { path } {
  set rows {}
  set handle [open $path]
  foreach line [split [string trimright [read $handle]] \n] {
    set row [split $line \t]
    dict set rows [lindex $row 2] $row
  }
  close $handle
  return $rows
}

# loss is estimated slack minus routed slack, so a positive loss is a path that got worse
proc compare { estimate corner } {
  global out summary
  set check [expr { $corner == "ss" ? "setup" : "hold" }]
  set near [dict get {setup 100 hold 50} $check]
  set before [read_table $out/${estimate}_$corner.tsv]
  set after [read_table $out/routed_$corner.tsv]
  set joined [open $out/joined_${estimate}_$corner.tsv w]
  set groups {}
  set rows {}
  dict for {end row} $after {
    lassign [dict get $before $end] class unit - start slack0 launch0 arrival0 required0 capture0
    lassign $row - - - - slack1 launch1 arrival1 required1 capture1
    set loss [expr { $slack0 - $slack1 }]
    set data [expr { ($arrival1 - $launch1) - ($arrival0 - $launch0) }]
    set clock [expr { $launch1 - $launch0 - ($required1 - $required0) }]
    if { $check == "hold" } {
      set data [expr { -$data }]
      set clock [expr { -$clock }]
    }
    set capture [expr { $capture0 == "-" ? "-" : $capture1 - $capture0 }]
    set joined_row [list $class $unit $end $start $slack0 $slack1 $loss $clock $data [expr { $launch1 - $launch0 }] $capture]
    puts $joined [join $joined_row \t]
    lappend rows $joined_row
    set group [expr { $unit == "-" ? $class : "reg to reg, $unit" }]
    foreach key [list "all endpoints" $group] {
      dict lappend groups $key [list $loss $clock $data]
    }
    if { $slack0 < $near } {
      dict lappend groups "under $near ps at the estimate" [list $loss $clock $data]
    }
  }
  close $joined

  foreach key [dict keys $groups] {
    set entries [dict get $groups $key]
    set losses [lsort -real [lmap entry $entries { lindex $entry 0 }]]
    set count [llength $entries]
    set clock [expr { [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / $count }]
    set data [expr { [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / $count }]
    dict set summary $corner $key $estimate [list $count [percentile $losses 0.5] [percentile $losses 0.9] \
      [percentile $losses 0.99] [lindex $losses end] $clock $data]
  }

  # the 50 worst routed endpoints, and what the estimate said of them
  set worst [lrange [lsort -real -index 5 $rows] 0 49]
  set handle [open $out/worst_${estimate}_$corner.tsv w]
  puts $handle [join [lmap row $worst { join $row \t }] \n]
  close $handle
  set losses [lsort -real [lmap row $worst { lindex $row 6 }]]
  set estimates [lsort -real [lmap row $worst { lindex $row 4 }]]
  set failing 0
  foreach slack $estimates {
    if { $slack < 0 } {
      incr failing
    }
  }
  set lines [list [format "50 worst routed %s: routed %.1f to %.1f, %s %.1f to %.1f (%d below zero), loss p50 %.1f, max %.1f" \
    $check [lindex $worst 0 5] [lindex $worst end 5] $estimate [lindex $estimates 0] [lindex $estimates end] $failing \
    [percentile $losses 0.5] [lindex $losses end]]]

  # largest losses split into clock and data parts
  foreach row [lrange [lsort -real -decreasing -index 6 $rows] 0 1] {
    lassign $row - - end - slack0 slack1 loss clock data - capture
    if { $capture != "-" } {
      set capture [format %.1f $capture]
    }
    lappend lines [format "  %-52s %6.1f %6.1f %6.1f %6.1f %6.1f %6s" [string range $end end-51 end] $slack0 $slack1 $loss $clock $data $capture]
  }
  return $lines
}

proc margin { corner estimate } {
  global summary
  set key [lsearch -inline [dict keys [dict get $summary $corner]] under*]
  set cover [lindex [dict get $summary $corner $key $estimate] 3]
  return [list [expr { max(0, int(ceil($cover / 5.0)) * 5) }] $cover $key]
}

if { $stage == "compare" } {
  set report [open $::env(REPORT) w]
  puts $report "# STAGE=compare OUT_DIR=$out REPORT=$::env(REPORT) tclsh scripts/correlation.tcl"
  puts $report "clock reference (ps): SDC mean when read, mean sink arrival, reference pin and its late and early arrival"
  foreach corner {ss ff} {
    foreach name {place grt routed} {
      set handle [open $out/${name}_${corner}_clock.txt]
      lassign [read $handle] - - endpoints sdc_mean sink_mean pin late early
      close $handle
      puts $report [format "  %-2s %-6s %6d endpoints %6.1f %6.1f  %-48s %6.1f %6.1f" \
        [string toupper $corner] $name $endpoints $sdc_mean $sink_mean $pin $late $early]
    }
  }
  set summary {}
  foreach corner {ss ff} {
    set check [expr { $corner == "ss" ? "setup" : "hold" }]
    set details [concat [compare place $corner] [compare grt $corner]]
    puts $report "\n$check loss at [string toupper $corner] (estimate minus routed slack, ps)"
    puts $report [format "%-31s %5s | %-27s | %-27s | %-13s" class count "place p50 p90 p99 max" "grt p50 p90 p99 max" "grt clock data"]
    set keys [dict keys [dict get $summary $corner]]
    set first [lsearch -all -inline -regexp $keys {^(all|under)}]
    foreach key [concat $first [lsort [lsearch -all -inline -not -regexp $keys {^(all|under)}]]] {
      set line [format "%-31s" $key]
      foreach estimate {place grt} {
        if { ![dict exists $summary $corner $key $estimate] } {
          append line [format " %5s | %27s" "" -]
          continue
        }
        lassign [dict get $summary $corner $key $estimate] count p50 p90 p99 max clock data
        if { $estimate == "place" } {
          append line [format " %5d |" $count]
        }
        append line [format " %6.1f %6.1f %6.1f %6.1f |" $p50 $p90 $p99 $max]
      }
      puts $report [format "%s %6.1f %6.1f" $line $clock $data]
    }
    puts $report "50 worst routed, then largest losses: endpoint, estimate, routed, loss, clock, data, capture clock shift"
    puts $report [join $details \n]
  }
  foreach {corner estimate label} {ss place "setup margin, tree stage" ss grt "setup margin, global route" ff grt "hold margin"} {
    lassign [margin $corner $estimate] value cover key
    puts $report [format "%-27s %3d ps, p99 loss of endpoints %s (%.1f ps)" $label $value $key $cover]
  }
  close $report
}
