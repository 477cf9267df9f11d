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

# each SRAM is clocked CTS_SRAM_LEAD_PS ahead of the earliest register that launches its inputs,
# because an SRAM input needs 50 ps of hold and a late macro clock costs several hold buffers per
# pin; arrivals are the slow corner's
# the latest register that the macro's read data reaches within six cells, or ""
proc capture_arrival { macro_inst } {
  set arrival ""
  set frontier {}
  foreach iterm [$macro_inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for { set depth 0 } { $depth < 6 && [llength $frontier] > 0 && [llength $seen] < 3000 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach sink [$net getITerms] {
        if { ![$sink isInputSignal] } {
          continue
        }
        set inst [$sink getInst]
        if { [dict exists $seen [$inst getName]] } {
          continue
        }
        dict set seen [$inst getName] 1
        if { [$inst findITerm CLK] != "NULL" } {
          set capture [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
          if { $arrival == "" || $capture > $arrival } {
            set arrival $capture
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $arrival
}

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
        set launch [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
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

# taps are nets of the ungated core clock tree; each chain starts with a buffer beside the tap
# net's nearest pin, so a tap carries one more buffer input and no long wire
set taps {}
foreach inst [$block getInsts] {
  if { ![string match "*buf_*" [$inst getName]] || ![[$inst getMaster] isCoreAutoPlaceable] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set net [$output getNet]
  if { ![regexp {^(clknet|delaynet)_[0-9_]*(leaf_[0-9_]*)?(core_clk|clk|clk_regs)$} [$net getName]] } {
    continue
  }
  set points {}
  foreach sink [$net getITerms] {
    lappend points [[$sink getInst] getLocation]
  }
  lappend taps [list $net [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $points]
}
if { [llength $taps] == 0 } {
  error "no tap of the core clock tree found"
}

set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set chain_count 0

# the tap net's pin nearest to the macro, and the fewest buffers that keep every wire of the
# chain within CTS_BUFFER_DISTANCE
proc chain_start { tap x y } {
  set best ""
  foreach point [lindex $tap 2] {
    lassign $point px py
    set distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $px $py]
    }
  }
  lassign $best distance px py
  return [list $distance [expr {1 + int(ceil($distance / $::env(CTS_BUFFER_DISTANCE)))}] $px $py]
}

proc build_chain { macro_inst pin tap stages px py x y } {
  global block sram_buffer chain_count
  set side [expr {$x < ([[$macro_inst getBBox] xMin] + [[$macro_inst getBBox] xMax]) / 2 ? -3000 : 1000}]
  set source [lindex $tap 0]
  set buffers {}
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set fraction [expr {$stages == 1 ? 1.0 : $stage / double($stages - 1)}]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_${chain_count}_$stage]
    $buffer setLocation [expr {int($px + ($x + $side - $px) * $fraction)}] [expr {int($py + ($y - $py) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_${chain_count}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
    set source $net
  }
  $pin connect $source
  incr chain_count
  return $buffers
}

proc remove_chain { pin buffers } {
  $pin disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set macros {}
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
  if { $target == "" } {
    error "no register launches the inputs of [$macro_inst getName]"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # read data must not reach a register more than CTS_SRAM_READ_LEAD_PS after the macro's clock
  set target [expr {$target - $::env(CTS_SRAM_LEAD_PS)}]
  set capture [capture_arrival $macro_inst]
  if { $capture != "" && $capture - $target > $::env(CTS_SRAM_READ_LEAD_PS) } {
    set target [expr {$capture - $::env(CTS_SRAM_READ_LEAD_PS)}]
  }
  dict set macros [$macro_inst getName] [list $pin $target $x $y {} {}]
}

# a chain's arrival is predicted as the tap's plus a delay for each buffer and for each um of
# wire; both are fitted to the chains measured so far, and a macro that misses its target by
# more than CTS_SRAM_TOLERANCE_PS gets another chain; buffers beyond the fewest add delay, and
# lateness counts twice, since a late clock costs hold buffers
set stage_delay $::env(CTS_SRAM_BUFFER_PS)
set wire_delay 0.5
set samples {}
set measured {}
set tap_report [open $reports/cts_sram_taps.txt w]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set rebuilt {}
  dict for {name entry} $macros {
    lassign $entry pin target x y buffers tried
    if { [llength $buffers] > 0 } {
      continue
    }
    set best ""
    if { $pass == 3 } {
      set best [lindex [lsort -real -index 0 [dict get $measured $name]] 0]
    }
    foreach tap [expr {$best == "" ? $taps : {}}] {
      lassign [chain_start $tap $x $y] distance fewest px py
      for { set stages $fewest } { $stages <= $fewest + 6 } { incr stages } {
        set key "[[lindex $tap 0] getName] $stages"
        if { [lsearch -exact $tried $key] >= 0 } {
          continue
        }
        set predicted [expr {[lindex $tap 1] + $stages * $stage_delay + $wire_delay * $distance}]
        set miss [expr {$predicted - $target}]
        set cost [expr {($miss > 0 ? 2 * $miss : -$miss) + 2 * $stages}]
        if { $best == "" || $cost < [lindex $best 0] } {
          set best [list $cost $tap $stages $px $py $distance $key]
        }
      }
    }
    lassign $best cost tap stages px py distance key
    set buffers [build_chain [$pin getInst] $pin $tap $stages $px $py $x $y]
    dict set macros $name [list $pin $target $x $y $buffers [concat $tried [list $key]] $tap $distance]
    lappend rebuilt $name
  }
  if { [llength $rebuilt] == 0 } {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  set missed 0
  foreach name $rebuilt {
    lassign [dict get $macros $name] pin target x y buffers tried tap distance
    set arrival [get_property [get_pins [$pin getName]] arrival_max_rise]
    lappend samples [list [expr {$arrival - [lindex $tap 1]}] [llength $buffers] $distance]
    set miss [expr {$arrival - $target}]
    lassign [chain_start $tap $x $y] distance fewest px py
    dict lappend measured $name [list [expr {$miss > 0 ? 2 * $miss : -$miss}] $tap [llength $buffers] $px $py $distance [lindex $tried end]]
    puts $tap_report [format "pass %d %-44s target %6.1f ps  clock %6.1f ps  miss %6.1f ps  tap %-28s %6.1f ps  %d buffers  %5.1f um" \
      $pass $name $target $arrival $miss [[lindex $tap 0] getName] [lindex $tap 1] [llength $buffers] $distance]
    if { abs($miss) > $::env(CTS_SRAM_TOLERANCE_PS) && $pass < 3 } {
      remove_chain $pin $buffers
      dict set macros $name [list $pin $target $x $y {} $tried]
      incr missed
    }
  }

  # least squares of the chain delay on buffers and wire length
  set sbb 0.0; set sbw 0.0; set sww 0.0; set sdb 0.0; set sdw 0.0
  foreach sample $samples {
    lassign $sample delay stages distance
    set sbb [expr {$sbb + $stages * $stages}]
    set sbw [expr {$sbw + $stages * $distance}]
    set sww [expr {$sww + $distance * $distance}]
    set sdb [expr {$sdb + $delay * $stages}]
    set sdw [expr {$sdw + $delay * $distance}]
  }
  set determinant [expr {$sbb * $sww - $sbw * $sbw}]
  if { abs($determinant) > 1e-6 } {
    set stage_delay [expr {($sdb * $sww - $sdw * $sbw) / $determinant}]
    set wire_delay [expr {max(0.0, ($sbb * $sdw - $sbw * $sdb) / $determinant)}]
  }
  puts [format "sram clocks pass %d: %d of %d chains outside %s ps; %.1f ps a buffer, %.2f ps per um" \
    $pass $missed [llength $rebuilt] $::env(CTS_SRAM_TOLERANCE_PS) $stage_delay $wire_delay]
  puts $tap_report [format "pass %d: %d of %d chains outside %s ps; fitted %.1f ps a buffer, %.2f ps per um" \
    $pass $missed [llength $rebuilt] $::env(CTS_SRAM_TOLERANCE_PS) $stage_delay $wire_delay]
}
close $tap_report
global_connect
detailed_placement

# the routed wires of runs p11 to p14 gave clock pins up to 1.75 times the slew that the tree
# stage estimated (bank 6's write gate), so register and macro clock pins over CTS_CLOCK_SLEW_PS
# at TT get a buffer of their own at their centre, and the check is repeated
source $::env(FLOW_DIR)/eco_clock_slew.tcl
set slew_buffer [[ord::get_db] findMaster $::env(CTS_SLEW_BUFFER)]
set slew_report [open $reports/cts_clock_slew.txt w]
for { set pass 0 } { $pass < 3 } { incr pass } {
  estimate_parasitics -placement
  set checked 0
  set inserted 0
  set worst 0
  set worst_pin none
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set slow {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if { $pin == "" || !([get_property $pin is_register_clock] || [[[$iterm getInst] getMaster] isBlock]) } {
        continue
      }
      incr checked
      if { [get_property $pin slew_max] <= $::env(CTS_CLOCK_SLEW_PS) } {
        continue
      }
      set slew [corner_slew $pin tt]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [$iterm getName]
      }
      if { $slew > $::env(CTS_CLOCK_SLEW_PS) } {
        lappend slow $iterm
      }
    }
    if { [llength $slow] == 0 || $pass == 2 } {
      continue
    }
    set x 0
    set y 0
    foreach iterm $slow {
      lassign [$iterm getAvgXY] found ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    # a copy of a buffer driver, fed from the driver's own input, keeps the slow pins' arrival;
    # behind a clock gate the new buffer is one more stage
    set source $net
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set name clkbuf_slew_${pass}_$inserted
    set buffer [odb::dbInst_create $block $slew_buffer $name]
    $buffer setLocation [expr {int($x / [llength $slow])}] [expr {int($y / [llength $slow])}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block clknet_slew_${pass}_$inserted]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $new_net
    foreach iterm $slow {
      $iterm connect $new_net
    }
    puts $slew_report "pass $pass: [$net getName], [llength $slow] pins -> $name"
    if { $source != $net && [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    incr inserted
  }
  puts $slew_report [format "pass %d: %d clock pins checked, worst %.1f ps at tt (%s), %d buffers inserted" $pass $checked $worst $worst_pin $inserted]
  if { $checked == 0 } {
    error "no register or macro clock pin found on a clock net"
  }
  if { $inserted == 0 } {
    break
  }
  global_connect
  detailed_placement
}
close $slew_report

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
