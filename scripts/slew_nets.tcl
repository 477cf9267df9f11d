set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set out $::env(OUT_DIR)
file mkdir $out
set block [ord::get_db_block]

proc wire_cap { net_name } {
  tee -quiet -variable text [list report_net -digits 2 $net_name]
  regexp {Wire capacitance: ([0-9.]+)} $text -> cap
  regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> total
  return [list $cap $total]
}

proc layer_lengths { net_name option } {
  tee -quiet -variable text [list report_wire_length -net $net_name $option -verbose]
  regexp {wire length: ([0-9.]+)um} $text -> length
  set layers {}
  foreach {-> layer microns} [regexp -all -inline {Layer (M\d+)\s*:\s*([0-9.]+)um} $text] {
    if { $microns > 0 } {
      lappend layers "$layer:[format %.0f $microns]"
    }
  }
  return [list $length [join $layers ,]]
}

proc net_shape { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  set microns {}
  foreach value $box {
    lappend microns [format %.1f [ord::dbu_to_microns $value]]
  }
  set hpwl [expr {[ord::dbu_to_microns [expr {[lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]]}]
  return [list [join $microns ,] [format %.1f $hpwl]]
}

proc guide_extent { net } {
  set box ""
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    if { $box == "" } {
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
        [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
    }
  }
  if { $box == "" } {
    return -
  }
  set microns {}
  foreach value $box {
    lappend microns [format %.1f [ord::dbu_to_microns $value]]
  }
  return [join $microns ,]
}

# origin of a driver, from the resizer's naming
proc origin { inst_name } {
  switch -regexp -- $inst_name {
    {^hold\d+$} { return hold }
    {^(place|wire|load_slew|max_length|max_cap|rebuffer|split)\d+$} { return resizer }
    {^(clkbuf|clkload|delaybuf)} { return cts }
    {^(input|output)\d+$} { return port_buffer }
    default { return synthesis }
  }
}

proc describe { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set driver_name -
    set cell -
  } else {
    set driver_name [[$driver getInst] getName]
    set cell [[[$driver getInst] getMaster] getName]
  }
  set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  return [list $driver_name $cell [origin $driver_name] $fanout]
}

if { [info exists ::env(SPEF)] } {
  # routed: parasitics before the constraints, so that port budgets count from the routed clock
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]

  tee -quiet -variable slews {report_check_types -max_slew -violators -max_count 100000 -digits 3}
  tee -quiet -variable caps {report_check_types -max_capacitance -violators -max_count 100000 -digits 2}
  set handle [open $out/checks_routed.txt w]
  puts $handle "$slews\n$caps"
  close $handle
  set pin_file [open $out/pins_routed.tsv w]
  puts $pin_file "check\tpin\tnet\tlimit\tvalue"
  set worst {}
  foreach {check text} [list slew $slews cap $caps] {
    set seen {}
    foreach {-> pin limit value} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
      if { [dict exists $seen $pin] } {
        continue
      }
      dict set seen $pin 1
      # the database keeps the netlist's escaped brackets
      set db_name [string map {[ \\[ ] \\]} $pin]
      if { [string first / $pin] >= 0 } {
        set net [[$block findITerm $db_name] getNet]
      } else {
        set net [[$block findBTerm $db_name] getNet]
      }
      set net_name [$net getName]
      puts $pin_file "$check\t$pin\t$net_name\t$limit\t$value"
      dict lappend pins $net_name $pin
      if { ![dict exists $worst $net_name] || $value > [dict get $worst $net_name] } {
        dict set worst $net_name $value
      }
    }
  }
  close $pin_file

  set net_file [open $out/nets_routed.tsv w]
  puts $net_file "net\tdriver\tcell\torigin\tfanout\tpins_over\tworst\trouted_um\trouted_layers\twire_ff\ttotal_ff\tpin_box_um\thpwl_um\tguide_box_um"
  foreach net_name [dict keys $worst] {
    set net [$block findNet $net_name]
    lassign [layer_lengths $net_name -detailed_route] length layers
    lassign [wire_cap $net_name] cap total
    lassign [net_shape $net] box hpwl
    puts $net_file [join [list $net_name {*}[describe $net] [llength [dict get $pins $net_name]] \
      [dict get $worst $net_name] $length $layers $cap $total $box $hpwl [guide_extent $net]] \t]
  }
  close $net_file
} else {
  # global route as the grt stage sets it up
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
  set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUSTMENT_M3)
  # with STORED_GUIDES set no route is run, and the estimate takes the guides that the
  # grt stage left in the database, which are the ones the detailed route followed
  if { ![info exists ::env(STORED_GUIDES)] } {
    global_route
  }
  estimate_parasitics -global_routing

  tee -file $out/checks_estimate.txt {report_check_types -max_slew -max_capacitance -violators -max_count 1000 -digits 3}
  set net_file [open $out/nets_estimate.tsv w]
  puts $net_file "net\tdriver\tcell\torigin\tfanout\tgrt_um\tgrt_layers\twire_ff\ttotal_ff\tpin_box_um\thpwl_um"
  set handle [open $::env(NETS)]
  foreach net_name [split [string trim [read $handle]] \n] {
    set net [$block findNet $net_name]
    lassign [layer_lengths $net_name -global_route] length layers
    lassign [wire_cap $net_name] cap total
    lassign [net_shape $net] box hpwl
    puts $net_file [join [list $net_name {*}[describe $net] $length $layers $cap $total $box $hpwl] \t]
  }
  close $handle
  close $net_file
}
