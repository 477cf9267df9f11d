set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 0
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# clock wires are estimated on M5, not at the platform's average of all layers
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)

# SRAM clock pins leave the net while the tree is built, so that the macros get no tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  {*}$::env(CTS_TREE_ARGS)

# the builder leaves the nets from a branch point to its leaf buffers unbuffered; routed, such a net
# of run p8 (409 um, eight sinks) reached 347 ps of slew where the estimate gave 125 ps, and put its
# branch 100 ps behind the rest, so long clock nets are cut before the tree is measured
if { $::env(CTS_MAX_WIRE_LENGTH) > 0 } {
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
}

# port delays now count from the mean clock arrival, so the constraints are read again, once
# the wires are estimated, since the reference register is chosen from the arrivals at that time
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC)
estimate_parasitics -placement

# registers on a path from or to a data port, which the port skew limit holds to the register mean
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

# the clock gate nearest above a register, or NULL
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

# the builder balances gated branches coarsely, and the write-port gates of run p8 came 30 to
# 42 ps ahead of the register mean at the tree stage; a gate whose port registers come more than
# CTS_PORT_EARLY_PS early gets a buffer ahead of its clock pin, once a pass, for up to four passes
set core_clock [get_clocks core_clk]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set total 0
  set count 0
  set gate_arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $pin is_register_clock] == 0 || [string match "ICG*" [get_property $cell ref_name]]
         || [lsearch -exact [get_property $pin clocks] $core_clock] < 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set total [expr { $total + $arrival }]
    incr count
    if { [dict exists $port_registers [get_full_name $cell]] } {
      set gate [clock_gate [sta::sta_to_db_inst $cell]]
      if { $gate != "NULL" } {
        dict lappend gate_arrivals [$gate getName] $arrival
      }
    }
  }
  set register_mean [expr { $total / $count }]
  set early {}
  dict for {name arrivals} $gate_arrivals {
    set gate_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    if { $gate_mean < $register_mean - $::env(CTS_PORT_EARLY_PS) } {
      lappend early $name
    }
  }
  puts [format "port balance pass %d: register mean %.1f ps, %d clock gates early" $pass $register_mean [llength $early]]
  if { [llength $early] == 0 } {
    break
  }
  foreach name $early {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)] "clkbuf_port_${pass}_[llength [$block getInsts]]"]
    lassign [$gate getLocation] x y
    $buffer setLocation [expr { $x - 1000 }] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_port_[$buffer getName]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
  }
  global_connect
  estimate_parasitics -placement
}

# each SRAM is clocked slightly ahead of the registers that drive its inputs, because its
# inputs need 50 ps of hold and a late macro clock costs several hold buffers per pin
proc launch_arrival { iterm } {
  set arrival ""
  set frontier [list $iterm]
  set seen {}
  for { set depth 0 } { $depth < 6 && [llength $frontier] > 0 && [llength $seen] < 300 } { incr depth } {
    set next {}
    foreach sink $frontier {
      set driver [[$sink getNet] getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      if { [$inst findITerm CLK] != "NULL" } {
        set launch [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
        if { $arrival == "" || $launch < $arrival } {
          set arrival $launch
        }
        continue
      }
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] && [$candidate getNet] != "NULL" } {
          lappend next $candidate
        }
      }
    }
    set frontier $next
  }
  return $arrival
}

# taps are outputs of the ungated core clock tree
set taps {}
foreach inst [$block getInsts] {
  if { ![string match "*buf_*" [$inst getName]] || ![[$inst getMaster] isCoreAutoPlaceable] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set net_name [[$output getNet] getName]
  # a tap's load comes late to the registers on its net, so no net that clocks a port register is a tap
  set clocks_port_register 0
  foreach sink [[$output getNet] getITerms] {
    if { [dict exists $port_registers [string map {"\\" ""} [[$sink getInst] getName]]] } {
      set clocks_port_register 1
      break
    }
  }
  if { $clocks_port_register } {
    continue
  }
  if { [regexp {^(clknet|delaynet)_[0-9_]*(leaf_[0-9_]*)?(core_clk|clk|clk_regs)$} $net_name] } {
    lassign [$inst getLocation] tap_x tap_y
    lappend taps [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_min_rise] $tap_x $tap_y]
  }
}
if { [llength $taps] == 0 } {
  error "no tap of the core clock tree found"
}
set leaf_arrival 0
foreach tap $taps {
  set leaf_arrival [expr {max($leaf_arrival, [lindex $tap 1])}]
}

set number 0
set tap_report [open $reports/cts_sram_taps.txt w]
foreach entry $sram_clocks {
  lassign $entry pin root
  set macro_inst [$pin getInst]
  set target ""
  foreach iterm [$macro_inst getITerms] {
    if { ![$iterm isInputSignal] || $iterm == $pin || [$iterm getNet] == "NULL" } {
      continue
    }
    set arrival [launch_arrival $iterm]
    if { $arrival != "" && ($target == "" || $arrival < $target) } {
      set target $arrival
    }
  }
  # inputs straight from ports are launched like the leaves of the register tree
  if { $target == "" } {
    set target $leaf_arrival
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # predicted arrival: tap, buffer and wire at about 0.5 ps per um
  # only taps within the tree's buffer distance: a run that took the best arrival anywhere
  # drew wires of up to 250 um from a tap to its SRAM
  set best ""
  set best_error 0
  set nearest ""
  set nearest_distance 0
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $tap
      set nearest_distance $distance
    }
    if { $distance > $::env(CTS_BUFFER_DISTANCE) } {
      continue
    }
    set predicted [expr {$arrival + $::env(CTS_SRAM_BUFFER_PS) + 0.5 * $distance}]
    set miss [expr {abs($predicted - ($target - $::env(CTS_SRAM_LEAD_PS)))}]
    if { $best == "" || $miss < $best_error } {
      set best $tap
      set best_error $miss
    }
  }
  if { $best == "" } {
    set best $nearest
  }
  lassign $best net arrival tap_x tap_y
  puts $tap_report [format "%-45s launch %6.1f ps  tap %-32s %6.1f ps" [$macro_inst getName] $target [$net getName] $arrival]

  # the buffer is made in the database, since insert_buffer refuses a netlist with estimated parasitics;
  # it stands beside the macro's clock pin, outside the macro, so that its input wire is at most
  # the tree's buffer distance long
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)] clkbuf_sram_$number]
  set side [expr {$x < ([[$macro_inst getBBox] xMin] + [[$macro_inst getBBox] xMax]) / 2 ? -3000 : 1000}]
  $buffer setLocation [expr {$x + $side}] $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$number]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  incr number
}
close $tap_report
global_connect
detailed_placement

# the reference register again, on the finished tree
estimate_parasitics -placement
read_constraints $::env(SDC)
estimate_parasitics -placement
tee -file $reports/cts_skew_before_repair.txt {report_clock_skew -setup}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
# the platform bars the hold buffers by their xp name
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)

# results
estimate_parasitics -placement
tee -file $reports/cts_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/cts_summary.txt {report_tns -max -digits 1}
tee -append -file $reports/cts_summary.txt {report_worst_slack -min -digits 1}
tee -append -file $reports/cts_summary.txt {report_tns -min -digits 1}
tee -append -file $reports/cts_summary.txt {report_design_area}
foreach corner [string tolower $::env(STA_CORNERS)] {
  tee -append -file $reports/cts_summary.txt [list report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1]
}
tee -file $reports/cts_timing.txt {report_checks -path_delay max -group_path_count 10 -digits 1}
tee -file $reports/cts_hold.txt {report_checks -path_delay min -group_path_count 10 -digits 1}
tee -file $reports/cts_skew.txt {report_clock_skew -setup}
tee -append -file $reports/cts_skew.txt {report_clock_skew -hold}
