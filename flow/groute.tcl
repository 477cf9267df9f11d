set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUSTMENT_M3)
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/groute_congestion.rpt

estimate_parasitics -global_routing
tee -file $reports/groute_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/groute_summary.txt {report_tns -digits 1}
tee -file $reports/groute_timing.txt {report_checks -path_delay max -group_path_count 10 -digits 1}

write_db $::env(OUTPUT_DB)

# pictures need the router's data in this session
if { [gui::enabled] } {
  source $::env(FLOW_DIR)/pictures.tcl
}

exit
