# core_clk arrivals by branch of the tree at one corner: the free tree, each clock gate family,
# the port registers, and each SRAM against the registers that launch its inputs and capture its
# read data; exits with an error when the database has no such branch
set corner [string tolower $::env(STA_CORNERS)]
set spef $::env(SPEF)
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl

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
set core_clock [get_clocks core_clk]

# midway between early and late, as the port skew limit reads
proc arrival { pin } {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc clock_gate { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set parent [$driver getInst]
    if { [string match "ICG*" [[$parent getMaster] getName]] } {
      return $parent
    }
    set iterm [$parent findITerm A]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      return NULL
    }
  }
  return NULL
}

proc gate_family { name } {
  foreach {pattern family} {
    {*u_write_port*} "write buffer entries"
    {*u_write_xbar*} "bank write registers"
    {*u_raster_out*} "east output registers"
    {*u_dispatcher*} "dispatcher launch entries"
  } {
    if { [string match $pattern $name] } {
      return $family
    }
  }
  return "other gates"
}

# registers on a path from or to a data port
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

# every core_clk register by branch
set branches {}
set gates {}
set register_arrival {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $pin is_register_clock] == 0 || [string match "ICG*" [get_property $cell ref_name]]
       || [lsearch -exact [get_property $pin clocks] $core_clock] < 0 } {
    continue
  }
  set value [arrival $pin]
  set name [get_full_name $cell]
  dict set register_arrival $name $value
  set gate [clock_gate [sta::sta_to_db_inst $cell]]
  if { $gate == "NULL" } {
    set branch "free tree"
  } else {
    set branch [gate_family [$gate getName]]
    dict lappend gates [$gate getName] $value
  }
  dict lappend branches $branch $value
  dict lappend branches "all registers" $value
  if { [dict exists $port_registers $name] } {
    dict lappend branches "port registers" $value
    dict lappend branches "port registers, $branch" $value
  }
}
if { ![dict exists $branches "all registers"] } {
  error "no core_clk register found"
}
set macros {}
foreach pin [get_pins -hierarchical */clk] {
  if { [lsearch -exact [get_property $pin clocks] $core_clock] >= 0 } {
    lappend macros $pin
    dict lappend branches "SRAMs" [arrival $pin]
    dict lappend branches "registers and SRAMs" [arrival $pin]
  }
}
foreach value [dict get $branches "all registers"] {
  dict lappend branches "registers and SRAMs" $value
}

proc summary { values } {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

set report [open $::env(REPORT) w]
set mean [lindex [summary [dict get $branches "all registers"]] 1]
puts $report "core_clk arrivals at $corner (midway between early and late), parasitics: $spef"
puts $report [format "%-48s %6s %8s %8s %8s %8s %12s" branch sinks "mean" "min" "max" "spread" "mean - reg"]
foreach branch [lsort [dict keys $branches]] {
  lassign [summary [dict get $branches $branch]] count branch_mean low high spread
  puts $report [format "%-48s %6d %8.1f %8.1f %8.1f %8.1f %12.1f" $branch $count $branch_mean $low $high $spread [expr {$branch_mean - $mean}]]
}

puts $report ""
puts $report [format "%-64s %6s %8s %8s %8s %8s" "clock gate" sinks "mean" "min" "max" "spread"]
foreach gate [lsort [dict keys $gates]] {
  lassign [summary [dict get $gates $gate]] count gate_mean low high spread
  puts $report [format "%-64s %6d %8.1f %8.1f %8.1f %8.1f" $gate $count $gate_mean $low $high $spread]
}

# each SRAM against its launch and capture registers, from the shortest paths into and out of it
puts $report ""
puts $report [format "%-44s %8s %24s %24s" SRAM "clock" "launch min/mean/max" "capture min/mean/max"]
foreach pin $macros {
  set macro [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set launch {}
  foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
    set start [get_cells -of_objects [get_property $path startpoint]]
    if { [dict exists $register_arrival [get_full_name $start]] } {
      lappend launch [dict get $register_arrival [get_full_name $start]]
    }
  }
  set capture {}
  foreach path [find_timing_paths -from $macro -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
    set end [get_cells -of_objects [get_property $path endpoint]]
    if { [dict exists $register_arrival [get_full_name $end]] } {
      lappend capture [dict get $register_arrival [get_full_name $end]]
    }
  }
  set columns {}
  foreach values [list $launch $capture] {
    if { [llength $values] == 0 } {
      lappend columns "none"
    } else {
      lassign [summary $values] count side_mean low high
      lappend columns [format "%d: %.1f/%.1f/%.1f" $count $low $side_mean $high]
    }
  }
  puts $report [format "%-44s %8.1f %24s %24s" [get_full_name $macro] [arrival $pin] {*}$columns]
}
close $report
