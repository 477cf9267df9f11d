# insertion delay and skew of each clock on the routed block, at one corner, from the
# extracted parasitics; exits with an error when any of them is missing
set corner [string tolower $::env(STA_CORNERS)]
set spef $::env(SPEF)
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl

# SPEF=placement or SPEF=global_routing measures a stage on the flow's own wire estimate,
# the second from the guides that the database keeps
if { $spef == "placement" || $spef == "global_routing" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$spef
} elseif { [file exists $spef] } {
  read_spef $spef
} else {
  error "no parasitics at $spef"
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# registers that a data port reaches or that drive one
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if { ![regexp {^(clk|pclk|rst_n|presetn|scan_)} [get_name $port]] } {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [get_ports -filter "direction == output"] {
  if { ![regexp {^scan_} [get_name $port]] } {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 8] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
if { [dict size $port_registers] == 0 } {
  error "no register on a port path"
}

set report [open $::env(REPORT) w]
puts $report [format "%-8s %-8s %7s %9s %9s %9s %9s %12s %11s" corner clock sinks "min ps" "mean ps" "max ps" "skew ps" "port dev ps" "slew ps"]
set failed 0
foreach clock [all_clocks] {
  set arrivals {}
  set port_arrivals {}
  set register_arrivals {}
  set worst_slew 0
  foreach pin [get_pins -hierarchical */CLK] {
    # clock gates are nodes of the tree, not its sinks
    if { [get_property $pin is_register_clock] == 0
         || [string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 || [get_name [lindex $clocks 0]] != [get_name $clock] } {
      continue
    }
    # midway between early and late, as the port skew limit reads
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    lappend arrivals $arrival
    lappend register_arrivals $arrival
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    if { [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] } {
      lappend port_arrivals $arrival
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] > 0 && [get_name [lindex $clocks 0]] == [get_name $clock] } {
      lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
  }
  if { [llength $arrivals] == 0 } {
    puts $report "$corner [get_name $clock] no clock sinks found"
    set failed 1
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set deviation 0
  # port registers against the mean of the registers alone, as the port skew limit reads
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  foreach arrival $port_arrivals {
    set deviation [expr {max($deviation, abs($arrival - $register_mean))}]
  }
  puts $report [format "%-8s %-8s %7d %9.1f %9.1f %9.1f %9.1f %12.1f %11.1f" $corner [get_name $clock] [llength $arrivals] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $deviation $worst_slew]
}
close $report
if { $failed } {
  error "a clock has no sinks, see $::env(REPORT)"
}
