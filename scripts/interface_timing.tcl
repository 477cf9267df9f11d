set corner [string tolower $::env(STA_CORNERS)]
set spef $::env(SPEF)
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
if { ![file exists $spef] } {
  error "no parasitics at $spef"
}

# the wires go in before the SDC, so that the port budgets count from the routed tree's mean
# clock arrival as sign-off takes it; the SPEF is read again after the SDC for the loads it sets
set ::clock_tree_built 1
read_spef $spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# port groups as the functional constraints give them, with the budget inside the block: the period
# less the external delay and 30 ps of setup uncertainty, or the set_max_delay bound of scan and resets
set groups {
  write   {wr_valid* wr_prim* wr_addr* wr_data* cpl_valid* cpl_desc* cpl_vcount* cpl_pcount*}
          {wr_ready* cpl_ready*}  620
  task    {task_valid task_data*}  {task_ready}  720
  launch  {launch_ready}  {launch_valid launch_data*}  660
  raster  {ras_vtx_ready ras_prim_ready}
          {ras_vtx_valid ras_vtx_data* ras_vtx_pos* ras_vtx_last ras_prim_valid ras_prim_data* ras_prim_last}  780
  apb     {psel penable pwrite paddr* pwdata*}  {prdata* pready pslverr}  5970
  scan    {scan_in*}  {scan_out*}  1250
  core_reset  {rst_n}  {}  1250
  apb_reset   {presetn}  {}  10000
}

proc worst { paths } {
  set slack ""
  set where ""
  foreach path $paths {
    set value [get_property $path slack]
    if { $slack == "" || $value < $slack } {
      set slack $value
      set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return [list $slack $where]
}

proc show { value } {
  if { $value == "" } {
    return "none"
  }
  return [format "%.1f" $value]
}

set report [open $::env(REPORT) w]
puts $report [format "%-7s %-11s %-4s %6s %9s %9s %9s %9s  %s" corner group dir ports budget setup used hold "worst setup path"]
set covered {}
set missing 0
foreach {name inputs outputs budget} $groups {
  foreach direction {in out} patterns [list $inputs $outputs] {
    if { $patterns == {} } {
      continue
    }
    set ports [get_ports $patterns]
    foreach port $ports {
      lappend covered [get_full_name $port]
    }
    set side [expr {$direction == "in" ? "-from" : "-to"}]
    set setup [worst [find_timing_paths $side $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]]
    set hold [worst [find_timing_paths $side $ports -path_delay min -group_path_count 1 -endpoint_path_count 1]]
    set setup_slack [lindex $setup 0]
    if { $setup_slack == "" } {
      incr missing
    }
    set used [expr {$setup_slack == "" ? "" : $budget - $setup_slack}]
    puts $report [format "%-7s %-11s %-4s %6d %9d %9s %9s %9s  %s" $corner $name $direction [llength $ports] $budget \
      [show $setup_slack] [show $used] [show [lindex $hold 0]] [lindex $setup 1]]
  }
}

# ports outside the groups, listed so that a new port is not left out unseen
set others {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if { [lsearch -exact $covered $port_name] < 0 && ![regexp {^(clk|pclk|scan_en|scan_mode|VDD|VSS)$} $port_name] } {
    lappend others $port_name
  }
}
puts $report "ports in no group: [expr {[llength $others] ? $others : "none"}]"

# insertion delay from the clock pin to the register and macro clock pins
puts $report [format "%-7s %-8s %7s %9s %9s %9s %9s" corner clock sinks "min ps" "mean ps" "max ps" "ref ps"]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    # clock gates are nodes of the tree, not its sinks
    if { [get_property $pin is_register_clock] == 0
         || [string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] > 0 && [get_name [lindex $clocks 0]] == [get_name $clock] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  # macro clock pins
  foreach pin [get_pins -hierarchical */clk] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] > 0 && [get_name [lindex $clocks 0]] == [get_name $clock] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if { [llength $arrivals] == 0 } {
    close $report
    error "[get_name $clock] reaches no register"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  # the mean that the port budgets count from, as the constraints take it
  if { [catch {format "%.1f" [mean_clock_arrival [get_name $clock]]} reference] } {
    set reference "n/a"
  }
  puts $report [format "%-7s %-8s %7d %9.1f %9.1f %9.1f %9s" $corner [get_name $clock] [llength $arrivals] \
    [lindex $sorted 0] $mean [lindex $sorted end] $reference]
}
close $report
if { $missing > 0 } {
  error "$missing port group directions have no timed path, see $::env(REPORT)"
}
