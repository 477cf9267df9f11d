set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/route_congestion.rpt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# fill in the base flavour
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
tee -file $reports/route_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/route_summary.txt {report_worst_slack -min -digits 1}

# the database and DEF are written before any extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
