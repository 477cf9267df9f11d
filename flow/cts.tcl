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
  -sink_clustering_enable -repair_clock_nets

# each SRAM clock pin gets a buffer of its own beside the pin, on the net that drives the nearest leaf
# buffer of the register tree, because the pin loads as much as fifty flops (25 fF) and would slow a shared leaf
set number 0
foreach entry $sram_clocks {
  lassign $entry pin root
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf ""
  set best 0
  foreach inst [$block getInsts] {
    if { [string match "clkbuf_leaf_*_${root}_regs" [$inst getName]] } {
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if { $leaf == "" || $distance < $best } {
        set leaf $inst
        set best $distance
      }
    }
  }
  if { $leaf == "" } {
    error "no leaf buffer of $root near [[$pin getInst] getName]"
  }
  set parent [[$leaf findITerm A] getNet]
  $pin connect $parent
  set macro [[$pin getInst] getBBox]
  set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1.5 : 1.5}]
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -net [$parent getName] \
    -load_pins [list [[$pin getInst] getName]/clk] \
    -location [list [expr {[ord::dbu_to_microns $x] + $side}] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sram_$number -net_name clknet_sram_$number
  incr number
}
global_connect
detailed_placement

# port delays now count from the mean clock arrival, so the constraints are read again
set ::clock_tree_built 1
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
