# the core reset synchronizer's clock came 74 ps after the mean of the port registers at SS, at the
# end of an 87 um run of its clock tree along the top edge; its leaf buffer now takes the clock
# from the write bank gates' branch beside it, and the repeater of that run goes
set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set block [ord::get_db_block]

proc need { kind name } {
  set found [$::block find$kind $name]
  if { $found == "NULL" } {
    error "rev3 skew: no $kind $name in $::env(INPUT_DB)"
  }
  return $found
}

proc loads { net } {
  set names {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend names [[$iterm getInst] getName]
    }
  }
  return [lsort $names]
}

# the database must be the one that was measured
set leaf [need Inst clkbuf_leaf_232_clk_regs]
set repeater [need Inst wire11894]
set branch [need Net clknet_leaf_7_clk]
set leaf_input [[$leaf findITerm A] getNet]
set feed [[$repeater findITerm A] getNet]
if { [lsearch [loads [[$leaf findITerm Y] getNet]] {u_core_reset.stage2$_DFF_PN0_}] < 0 } {
  error "rev3 skew: [$leaf getName] does not clock the core reset synchronizer"
}
if { [[$repeater findITerm Y] getNet] != $leaf_input || [loads $leaf_input] != [list [$leaf getName]] } {
  error "rev3 skew: [$repeater getName] does not drive [$leaf getName] alone"
}
if { [$branch getSigType] != "CLOCK" || [[$branch getFirstOutput] getInst] != [need Inst clkbuf_leaf_7_clk] } {
  error "rev3 skew: [$branch getName] is not the branch of clkbuf_leaf_7_clk"
}

# fill comes out for the route and goes back after it, as in the flow's ECO, since the router
# takes filler cells for obstructions beside the routed pins
set fillers 0
foreach inst [$block getInsts] {
  if { [string match "FILLER*" [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "rev3 skew: $fillers filler cells removed for the route"

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

# new connection
[$leaf findITerm A] disconnect
[$leaf findITerm A] connect $branch
odb::dbInst_destroy $repeater
odb::dbNet_destroy $leaf_input
foreach net [list $branch $feed] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rev3 skew: [$leaf getName] on [$branch getName], [llength [loads $branch]] loads; [$feed getName] keeps [llength [loads $feed]]"

# the two nets routed again with every other wire kept
global_route -end_incremental
set reports $::env(REPORTS_DIR)
detailed_route -output_drc $reports/final_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

set remaining 0
set handle [open $reports/final_eco_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^violation type:} $line] } {
    incr remaining
  }
}
close $handle
if { $remaining > 0 } {
  error "rev3 skew: $remaining router violations left"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
