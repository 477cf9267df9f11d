set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set reports $::env(REPORTS_DIR)

# M2 and M3 carry most pin access, so the global router leaves them more room
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUSTMENT_M3)
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
# clock pins over GRT_CLOCK_SLEW_PS at TT on these parasitics move to a copy of their buffer
# driver (flow/grt_clock_slew.tcl), ahead of the repairs, which then see their arrivals
source $::env(FLOW_DIR)/eco_clock_slew.tcl
source $::env(FLOW_DIR)/grt_clock_slew.tcl
set clock_slew_report [open $reports/route_clock_slew.txt w]
for { set pass 0 } { $pass < 2 } { incr pass } {
  global_route -start_incremental
  set inserted [grt_clock_slew_step $::env(GRT_CLOCK_SLEW_PS) $::env(GRT_SLEW_BUFFER) $pass $clock_slew_report 1]
  detailed_placement
  global_route -end_incremental
  # the estimator keeps the nets that the copies changed as invalid through a global-route
  # estimate, and repair_design then stops on EST-0104; a placement estimate clears them
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if { $inserted == 0 } {
    break
  }
}

# repair with global-route parasitics, and the port budgets' reference register chosen on them
read_constraints $::env(SDC)
estimate_parasitics -global_routing
tee -file $reports/route_before_repair.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/route_before_repair.txt {report_worst_slack -min -digits 1}
# the extracted wires of run p7 gave load pins up to 0.35 ns of slew where the drivers met 0.32 ns
# on global-route parasitics, so the drivers are held 20% under the limit
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# the nets that the repairs above made or moved are rerouted last, around the vertex macro
# columns, at up to 8 times their span (run p8: 123 pins over 320 ps after the detailed
# route, which kept to the guides), so slew and capacitance are repaired on the final guides
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

# the hold buffers that repair_design sizes up to BUFx2 lose delay at FF
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_final.rpt

estimate_parasitics -global_routing
# the clock pins once more after the repairs, for the record only
grt_clock_slew_step $::env(GRT_CLOCK_SLEW_PS) $::env(GRT_SLEW_BUFFER) final $clock_slew_report 0
close $clock_slew_report
tee -file $reports/route_electrical.txt {report_check_types -max_slew -max_capacitance -violators}
tee -file $reports/route_groute_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/route_groute_summary.txt {report_tns -max -digits 1}
tee -append -file $reports/route_groute_summary.txt {report_worst_slack -min -digits 1}
tee -append -file $reports/route_groute_summary.txt {report_design_area}
write_db $::env(OUTPUT_DB)

